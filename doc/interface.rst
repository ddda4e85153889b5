Helene-STM interface
====================

This document specifies what is seen at the ports and registers of
``helene_stm``. It is complete enough to verify the block from its ports. Every
rule the testbench checks is stated here once, and wherever two requests can
meet on one address or resource it gives the outcome, or says that the order is
free and which outcomes are legal.

Every data port uses a valid and ready handshake on ``clk``. A transfer takes
place at a rising edge at which valid and ready are both high. Once valid is
high it stays high, with its fields stable, until the transfer. This holds for
the front end on the input ports and for the stash on its output ports. Ready
may depend on valid and on the fields of the request. Edges and cycles in this
document are ``clk`` edges unless ``hclk`` is named.

Ports
-----

The Clock column names the clock that a port is timed on. The Reset column
gives an output's value while the reset of its clock domain is applied
(``rst_n`` for ``clk``, ``hresetn`` for ``hclk``). "None" marks an output
whose register has no reset and is unknown until its first transfer.

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 9 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 1.0 GHz, also in BIST mode.
   * - ``hclk``
     - in
     - 1
     -
     -
     - Fabric clock, 500 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - Core reset, active low (see "Resets").
   * - ``hresetn``
     - in
     - 1
     - async
     -
     - Fabric reset, active low (see "Resets").

Lookup port (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 6 8 51

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``lookup_req_valid``
     - in
     - 1
     - clk
     -
     - Request valid.
   * - ``lookup_req_ready``
     - out
     - 1
     - clk
     - 0
     - Request accepted at this edge if valid is high.
   * - ``lookup_req_addr``
     - in
     - 32
     - clk
     -
     - Block address.
   * - ``lookup_req_remap``
     - in
     - 1
     - clk
     -
     - On a hit, replace the block's leaf by ``lookup_req_leaf``.
   * - ``lookup_req_leaf``
     - in
     - 24
     - clk
     -
     - New leaf for a remap.
   * - ``lookup_req_evict``
     - in
     - 1
     - clk
     -
     - This lookup closes the oldest filled path that has not been evicted.
   * - ``lookup_rsp_valid``
     - out
     - 1
     - clk
     - 0
     - Response beat valid.
   * - ``lookup_rsp_ready``
     - in
     - 1
     - clk
     -
     - Response beat taken at this edge if valid is high.
   * - ``lookup_rsp_hit``
     - out
     - 1
     - clk
     - 0
     - The block was found.
   * - ``lookup_rsp_last``
     - out
     - 1
     - clk
     - 0
     - Last beat of the answer.
   * - ``lookup_rsp_data``
     - out
     - 256
     - clk
     - none
     - Beat 0, then beat 1 of the block on a hit, zero on a miss.
   * - ``lookup_overflow``
     - out
     - 1
     - clk
     - 0
     - Persistent occupancy above the threshold, with overflow enabled.

Fill port (south edge)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 6 8 51

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``fill_valid``
     - in
     - 1
     - clk
     -
     - Beat valid.
   * - ``fill_ready``
     - out
     - 1
     - clk
     - 0
     - Beat accepted at this edge if valid is high.
   * - ``fill_data``
     - in
     - 256
     - clk
     -
     - Beat data.
   * - ``fill_hdr_real``
     - in
     - 1
     - clk
     -
     - The block is real, on its first beat. Ignored on second beats.
   * - ``fill_hdr_addr``
     - in
     - 32
     - clk
     -
     - Address of the block, on its first beat.
   * - ``fill_hdr_leaf``
     - in
     - 24
     - clk
     -
     - Leaf of the block, on its first beat.
   * - ``fill_path_leaf``
     - in
     - 24
     - clk
     -
     - Leaf of the path, sampled on the first beat of the path.
   * - ``fill_last``
     - in
     - 1
     - clk
     -
     - Last beat of the path (beat 199).

Write-back port (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 6 8 51

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``wb_valid``
     - out
     - 1
     - clk
     - 0
     - Beat valid.
   * - ``wb_ready``
     - in
     - 1
     - clk
     -
     - Beat taken at this edge if valid is high.
   * - ``wb_data``
     - out
     - 256
     - clk
     - none
     - Beat data, zero on dummy blocks.
   * - ``wb_hdr_real``
     - out
     - 1
     - clk
     - 0
     - High on the first beat of a real block, low on dummies and on second
       beats.
   * - ``wb_hdr_addr``
     - out
     - 32
     - clk
     - none
     - Address on the first beat of a real block, else zero.
   * - ``wb_hdr_leaf``
     - out
     - 24
     - clk
     - none
     - Leaf on the first beat of a real block, else zero.
   * - ``wb_last``
     - out
     - 1
     - clk
     - 0
     - Beat 199 of the write-back.

Register port (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``ahb_*`` ports form an AHB-Lite slave.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 6 8 51

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     -
     - Slave selected.
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     -
     - Byte address.
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     -
     - Transfer type. NONSEQ and SEQ are served, IDLE and BUSY have no
       effect.
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     -
     - Write.
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     -
     - Transfer size. Only 2 (word) is served.
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     -
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     -
     - The bus's ready. An address phase is taken only while it is high.
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - 0
     - Read data, zero outside the data phase of a read.
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - 0
     - Transfer done. Low while the slave's synchronized reset is applied.
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 0
     - ERROR response.

Word accesses at word-aligned addresses of the register map are served with no
wait state once the slave is out of reset. The first transfer after
``hresetn`` rises can see wait states (see "Resets"). Any other size, or an
address outside the map, gets the two-cycle ERROR response and has no effect.
A write to a read-only register is accepted and ignored.

Test ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 9 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - clk, hclk
     -
     - Scan shift enable, also the clock gates' test enable. Low outside the
       shift mode.
   * - ``scan_in``
     - in
     - 40
     - clk, hclk
     -
     - Chain inputs. Bank ``b`` chain ``c`` is chain ``4b + c`` (0 to 31),
       chains 32 to 38 are the spine's ``clk`` chains and chain 39 the spine's
       ``hclk`` chain. Each bank chain has one stage register in the spine at
       each end, so at these ports it is two flops longer than in the bank.
       Chain 39 shifts on ``hclk``, the others on ``clk``.
   * - ``scan_out``
     - out
     - 40
     - clk, hclk
     - none
     - Chain outputs, same numbering.
   * - ``mbist_en``
     - in
     - 1
     - async
     -
     - Level, asynchronous, synchronized to ``clk``. High runs memory BIST. It
       must stay high for at least two ``clk`` cycles, and a shorter pulse may
       be missed.
   * - ``mbist_done``
     - out
     - 1
     - clk
     - 0
     - BIST finished. Stays high while ``mbist_en`` is high.
   * - ``mbist_fail``
     - out
     - 1
     - clk
     - 0
     - Valid with ``mbist_done``. Some macro failed.

The data outputs ``lookup_rsp_data``, ``wb_data``, ``wb_hdr_addr`` and
``wb_hdr_leaf`` are defined only while their valid is high.

Block and path format
---------------------

A block is two beats. Its header (``real``, address, leaf) goes with the first
beat. A path is 25 buckets of four blocks, 200 beats, in this order on both the
fill and the write-back port:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Beats
     - Level
     - Bucket
   * - 0 to 7
     - 24
     - leaf bucket
   * - 8 ``k`` to 8 ``k`` + 7
     - 24 - ``k``
     - one bucket per level
   * - 192 to 199
     - 0
     - root

The bucket at level ``l`` of the path to leaf ``x`` is named by the top ``l``
bits of ``x``. A block with leaf ``y`` may sit at level ``l`` of path ``x``
only if the top ``l`` bits of ``x`` and ``y`` are equal (the prefix rule). The
depth of a block on a path is the number of equal leading bits of the two
leaves (0 to 24). Within a fill bucket the order of blocks is free.

Fill
----

* The first beat of a path is accepted only when at least 100 slots are free in
  total and at most one earlier path is open. A path is open from its last fill
  beat until its write-back has ended. A write-back has ended after the edge at
  which its last beat is taken, so a request that waits for that end is
  accepted at a later edge. The one exception follows a path that ends early,
  as stated below.
* A path ends at the beat with ``fill_last`` or at its 200th beat, whichever
  comes first. If ``fill_last`` comes with the first beat of a block, the next
  beat still belongs to that block and ends the path. If ``fill_last`` is not on
  beat 199, or beat 199 comes without it, error FILL_LENGTH is set and the path
  still ends as stated. The next beat is the first beat of a new path.
* The stash registers every fill input at the port and decides on ``fill_ready``
  before it has seen the beat taken at the same edge. When ``fill_last`` comes
  on the second beat of a block before beat 199, the beat taken at the next edge
  can therefore be the first beat of a path that is not yet admitted. The stash
  keeps that beat, holds ``fill_ready`` low until admission allows its path, and
  then treats the path as if its first beat had been taken at that point, held
  if an earlier path is still open.
* Dummy blocks are dropped. Every real block is stored and can be looked up
  from the rules below. Which bank stores it is not visible at the ports.
* A block that arrives while an earlier path is open is held. It is not a
  candidate of that earlier path's write-back, and it becomes ordinary when
  that write-back ends.
* ``fill_ready`` is low on the first beat of a path until admission allows it,
  in reset, until the configuration has arrived, while a bank is not ready,
  during BIST, and after a fabric reset until the resent configuration has
  arrived. Within a path ``fill_ready`` can also be low for a cycle before the
  path's last beat while the next path could not yet be admitted, and it falls
  when no bank has a free slot, which the admission rule prevents in a legal
  stream.
* Once admission allows a waiting first beat, ``fill_ready`` rises at the next
  edge. When the end of a write-back allows it, this is the second edge after
  the one at which that write-back's last beat is taken.

Lookup
------

* One lookup is served at a time. ``lookup_req_ready`` is low from the request
  handshake until the handshake of the answer's last beat.
* The stash registers the request at the port and decides on it in the next
  cycle, so ``lookup_req_ready`` is never high in two cycles in a row. With
  nothing else holding it low, a waiting request sees ready within two cycles,
  counted from the edge at which the condition that held it low ends.
* A hit answers with two beats, ``hit`` high on both, ``last`` on the second,
  and the block's two beats as data. A miss answers with one beat, ``hit`` low,
  ``last`` high and zero data.
* A lookup sees every block whose second fill beat was accepted at an earlier
  edge than the lookup's request handshake, and that has not been granted for
  write-back.
* With ``remap`` set, a hit replaces the block's leaf by ``lookup_req_leaf``.
  The block leaves in a later write-back under its new leaf. A remap on a miss
  has no effect.
* At most one remap hit is allowed per path access, that is between two evict
  lookups, counting the remap of the evict lookup itself. A second remap hit is
  performed and answered as usual. Every remap hit after the first in one path
  access sets error REMAP. A core reset or BIST starts a new path access for
  this count, and a fabric reset does not.
* With ``evict`` set, the lookup is performed and answered like any other, and
  it closes the oldest path that has been filled and not yet evicted. The
  write-back of that path starts once the first beat of the answer has been
  taken. The front end sends one evict lookup for every path, background
  evictions included.
* ``lookup_req_ready`` is low in reset, until the configuration has arrived,
  while a bank is not ready, during BIST, and after a fabric reset until the
  resent configuration has arrived. For an evict lookup it is also low until
  the path to be closed has had its last fill beat accepted and the previous
  write-back has ended. For a remap lookup it is also low while a select loop
  is running (from the answer of an evict lookup until every level of that
  write-back has been granted). The loop is paced by the write-back port, so
  the hold-off lasts about 205 cycles with ``wb_ready`` high, and longer while
  it is low.
* An uncontended lookup has its first answer beat valid at most 9 cycles after
  the request handshake, also when the banks' clocks were gated off. The
  testbench measured at most 9 cycles (figure ``lookup_cycles`` of the
  ``lookup`` run), after idle gaps with gating allowed included. Under
  contention a bank's answer can wait one cycle for every fill beat written to
  its SRAM and every row read from it for write-back meanwhile, and one cycle
  for an index write. The first answer beat is then valid at most
  ``4 * SLOTS + 10`` cycles (138 at 32 slots) after the request handshake
  (see the specification, section "Lookup latency").

Write-back
----------

* The candidates of a write-back are the blocks that were stored, complete and
  not held when its evict lookup was answered.
* The write-back emits 200 beats from leaf to root, ``wb_last`` on beat 199.
  Each bucket holds its real blocks first, two beats each, and dummies after
  (zero data, ``real`` low, zero address and leaf) up to eight beats.
* ``wb_valid`` rises at most 32 cycles after the edge at which the first beat
  of the evict answer is taken, plus one cycle for every fill beat that the bank
  of a waiting read takes meanwhile. Only one path can fill meanwhile, so the
  bound is 232 cycles.
* Every block in the bucket of level ``l`` is a candidate that meets the prefix
  rule at ``l``, and no block is written twice. A bucket holds at most four
  blocks, and it holds fewer than four only if no candidate with depth at least
  ``l`` remained after the deeper buckets had been chosen. Which of several
  eligible blocks a bucket takes is free.
* A block's slot is freed once its data has been read for write-back. The
  block is then found only in the tree.
* The goal is no idle cycle inside a write-back while ``wb_ready`` is high
  (figure ``wb_bubbles``, goal 0), and one access every 400 cycles in the
  workload run (figure ``cycles_per_access``).

Occupancy, overflow and errors
------------------------------

* The persistent occupancy is the number of stored blocks that belong to no
  open path, sampled at the end of each write-back. Blocks of a path whose fill
  runs meanwhile are not counted. STATUS shows the last sample.
* ``lookup_overflow`` is high when overflow is enabled and the persistent
  occupancy is above the threshold. It takes the value of a finished
  write-back at most 8 cycles after the handshake of that write-back's last
  beat, and it follows a new configuration when it arrives. It is low in
  reset.
* The threshold is clamped to ``8 * SLOTS - 102`` (154 at 32 slots), the
  largest value at which the flag protects admission (see the specification,
  section "Overflow threshold").

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Error
     - Set when
   * - OCCUPANCY
     - A sampled persistent occupancy is above ``8 * SLOTS - 100`` (156 at 32
       slots). No path could then be admitted with no write-back pending.
   * - FILL_LENGTH
     - A path's ``fill_last`` is not on beat 199, or beat 199 comes without it.
   * - REMAP
     - Every remap hit after the first in one path access.

Errors are flags only. The stash goes on with the traffic as specified above.

Obligations of the front end
----------------------------

The stash relies on the following rules and cannot detect a breach of the first
two. A breach duplicates or loses blocks, or slows every access.

Memory order
   A bucket's DRAM read for a path is issued only after the DRAM writes of that
   bucket by every earlier path. A bucket that no earlier path still has to
   write may be read at any time. Prefetched reads count from their issue, not from their
   delivery at the fill port. For example, paths 10 and 12 share levels 0 to 5
   and path 11 shares only the root with either. A read of level 5 for path 12
   issued before the write-back of path 10 has written level 5 returns the old
   bucket, and a block that write-back 10 placed there is lost.

Fill order
   Fill delivers buckets leaf to root with the root last. The root is shared by
   every two consecutive paths and is the last bucket of a write-back, so with
   another order the next path cannot overlap the write-back and an access
   takes about 407 cycles instead of 400.

Evict and remap
   The front end sends one evict lookup for every path and at most one remap
   hit in every path access. It sends no remap lookup in a path whose first
   fill beat was accepted while ``lookup_overflow`` was high, and it sends
   background evictions while the flag is high. With overflow disabled
   (CTRL bit 0 low) the flag stays low, so the front end must schedule
   background evictions itself and keep the persistent occupancy at most
   ``8 * SLOTS - 100``. Above that no path is admitted again.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Lookup of a block whose fill beats are still arriving
     - Miss until the block's second fill beat has been accepted. A lookup whose
       request handshake is at a later edge than that beat hits. At the same
       edge the order is free (hit with the block's data, or miss). Tested by
       ``lookup`` (the second beat one edge before, at and one edge after the
       handshake, each at least once) and by ``stalls``.
   * - Lookup of a candidate during its write-back
     - The order is free. The lookup hits with the block's data if it is
       answered before the block is granted, and misses after. A lookup whose request handshake comes after the
       first beat of the block has been taken on the write-back port always
       misses. Tested by ``stalls`` and ``directed``.
   * - Lookup of a block granted for write-back
     - Miss. The block is found again only after a later fill brings it back.
       Tested by ``stalls``.
   * - Remap lookup while a select loop runs
     - Not accepted until every level of that write-back has been granted. It
       then acts on the blocks left in the stash. Tested by ``lookup``, with a
       remap lookup of a candidate offered right behind the evict lookup: taken
       inside the loop, it would change the candidate's leaf before the block is
       written back, which the header check sees. Separate remap lookups in
       ``stalls`` meet a loop at random.
   * - Remap of a held block
     - Performed. The block is a candidate of its own path's write-back with
       the new leaf. No run aims at this case, and it can occur at random in
       ``stalls``.
   * - Two remap hits in one path access
     - Both performed, error REMAP set. Tested by ``directed`` and
       ``conflict``.
   * - Lookup with both ``remap`` and ``evict``
     - The leaf is replaced before the candidates are fixed, so a block that is
       not held is a candidate of the write-back that this lookup starts, under
       its new leaf. A held block stays held. It takes the new leaf and is
       written back with its own path. Tested by ``workload``, ``stalls`` and
       the other runs of traffic.
   * - Two lookups
     - One is served at a time. The second request is not accepted until the
       last beat of the first answer has been taken, so answers come in
       request order. Checked in every run.
   * - Evict lookup before any path has been filled
     - Not accepted until a path has had its last fill beat accepted. Tested
       by ``directed``.
   * - Evict lookup while the fill of the path to be closed still runs
     - Not accepted until that path's last fill beat has been accepted.
       Tested by ``directed`` and ``lookup`` (offered in the last beats of the
       fill) and checked in every run.
   * - Second evict lookup for one path
     - Treated as the evict lookup of the next path, so it waits for that
       path's fill to end. Tested by ``directed``.
   * - Evict lookup while the previous write-back runs
     - Not accepted until that write-back has ended. Checked in every run of
       traffic.
   * - Fill that ends early (``fill_last`` before beat 199)
     - The path ends there (after the block's second beat if ``fill_last`` came
       on a first beat). FILL_LENGTH is set. The path is written back as a full
       200-beat path. The next beat starts a new path and needs admission. After
       an end on a second beat that beat can be taken before admission and
       waits in the stash (see "Fill"). Tested by ``directed``, also with the
       next path's first beat right behind the end while two paths are open,
       and by ``occupancy`` (part of ``directed``), where that path's blocks
       must stay out of the persistent occupancy while it fills.
   * - Fill that runs long (no ``fill_last`` on beat 199)
     - The path ends at beat 199. FILL_LENGTH is set. The next beat starts a
       new path and needs admission. Tested by ``directed``.
   * - First beat of a path with fewer than 100 free slots or two open paths
     - ``fill_ready`` stays low until a write-back frees enough slots or ends.
       Tested by ``conflict`` and ``directed``.
   * - Fill write, lookup read and write-back read on one bank's SRAM
     - Fill wins, then write-back, then lookup. The data at every port stays
       correct. A lookup can then exceed 9 cycles. Tested by ``directed``.
   * - Fill of a bucket read against the memory-order rule
     - Not detected by the stash. Blocks are duplicated or lost. Not tested,
       since the stash cannot see it. The bench's channel keeps the rule.
   * - ``mbist_en`` rises in mid-traffic
     - Within 4 cycles (synchronizer and one register) ``fill_ready`` and
       ``lookup_req_ready`` fall,
       ``wb_valid`` and ``lookup_rsp_valid`` fall even within a path or an
       answer, and every path, lookup and write-back is abandoned. The stash is
       emptied. The configuration and the registers are kept. Tested by
       ``bist_traffic``.
   * - ``mbist_en`` falls
     - If the run had finished, the result is in the BIST register. If it had
       not, ``mbist_done`` falls and the BIST register keeps its old value. In
       both cases each bank rewrites its index, then ``fill_ready`` and
       ``lookup_req_ready`` return with an empty stash. STATUS occupancy reads 0
       until the next write-back ends. Tested by ``bist``,
       after a finished run and in mid-run, and by ``bist_fault`` in mid-run
       after a macro has failed, where the next run must pass.
   * - ``mbist_en`` high for only a few cycles
     - The stash is held for at least six cycles from the synchronized rise,
       so every bank clears, a clock-gated one included, and ``fill_ready``
       stays low until each has rewritten its index. Tested by ``short_bist``
       (one cycle with the banks' clocks gated off; three cycles with a path
       offered as BIST ends) and by ``bist_frees`` (BIST raised at each of the
       first eight cycles of a write-back of a full stash).
   * - ``rst_n`` while BIST runs
     - The run is abandoned. ``mbist_done`` and ``mbist_fail`` are low, and the
       BIST register reads 0 once the status has crossed. If ``mbist_en`` is
       still high when the reset ends, a new run starts from the beginning.
       Tested by ``bist_fault`` (16 cycles at a random point of a run).
   * - ``hresetn`` while BIST runs
     - The run goes on and ends as usual. The registers take their reset
       values, and the BIST register reads 0 until the next status word brings
       the core's last result. Tested by ``bist_fault`` (8 ``hclk`` cycles at
       a random point of a run).
   * - AHB write while BIST runs
     - Performed. The configuration crosses to the core as usual and holds
       when traffic resumes. STATUS reads occupancy 0 and overflow low during
       the run. Not tested by the bench.
   * - ``rst_n`` in mid-transfer
     - See "Resets".
   * - ``hresetn`` in mid-transfer
     - See "Resets".
   * - Both resets together
     - See "Resets".
   * - Request in the first cycle after a reset ends
     - Not accepted (ready is low). It is accepted unchanged once ready rises.
       Tested by ``resets`` and ``fabric_reset``.
   * - Ready after a reset starts
     - See "Resets". Tested by ``resets`` and ``fabric_reset``.
   * - AHB transfer in the first cycles after ``hresetn`` rises
     - The transfer waits while ``ahb_hreadyout`` is low (see "Resets") and is
       then performed normally. Note that ``ahb_hreadyout`` is therefore low
       during reset, where AHB-Lite expects it high. A bus whose reset
       controller needs it high must take that into account. Tested by
       ``resets`` and ``fabric_reset``.
   * - Register write and its effect at the core
     - Order free. The new configuration reaches the core at most 4 ``hclk``
       plus 4 ``clk`` cycles after the write's data phase when no crossing is
       in flight. A write that meets a crossing in flight waits for that
       handshake and is then sent, so it can take 6 ``hclk`` plus 9 ``clk``
       cycles (21 ns). Until then the core works with the previous values, and
       STATUS bit ``config_synced`` reads 0. Tested by ``resets``,
       ``fabric_reset`` and ``overflow``.
   * - Register read of STATUS or ERROR
     - Order free. A STATUS or BIST value can be up to 9 ``hclk`` plus 6
       ``clk`` cycles old (24 ns) at the read's address phase, and an ERROR
       bit one ``hclk`` cycle more, because the core takes a new sample only
       after the previous handshake has finished. The first status word after
       ``hresetn`` can hold a sample taken before the release. The bound above
       holds from 12 ``hclk`` plus 8 ``clk`` cycles after ``hresetn`` rises.
       Tested by ``stalls`` and read in every run.
   * - Write of THRESHOLD above the bound
     - The clamped value is stored and read back. Tested by ``directed`` and
       ``overflow``.
   * - Write of CTRL or THRESHOLD while an earlier write is still crossing
     - The whole configuration is sent again after the crossing in flight, so
       the core ends with the last values written. It can occur at random in
       ``resets``, where writes come 1 to 20 ``hclk`` cycles apart, and no run
       aims at it.
   * - AHB read in the data phase of a write to the same register
     - The read returns the value after the write (the clamped THRESHOLD, the
       cleared ERROR bits). Not tested by the bench, whose master leaves an
       idle cycle after every transfer.
   * - Write of 1 to an ERROR bit in the cycle its event arrives
     - The event wins and the bit stays set, so no event is lost. Not tested by
       the bench.

Registers
---------

The registers sit on ``hclk`` at word offsets of the AHB-Lite slave. The Reset
column gives the value after ``hresetn``, with ``SLOTS`` at 32.

.. list-table::
   :header-rows: 1
   :widths: 9 12 8 8 12 51

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Field
   * - 0x000
     - ID
     - [31:8]
     - RO
     - 0x53544D
     - "STM" in ASCII.
   * -
     -
     - [7:0]
     - RO
     - 32
     - ``SLOTS``.
   * - 0x004
     - CTRL
     - [0]
     - RW
     - 1
     - Overflow enable. While it is low ``lookup_overflow`` stays low, and the
       front end must schedule background evictions itself (see "Obligations
       of the front end").
   * -
     -
     - [1]
     - RW
     - 1
     - Bank clock gating allowed.
   * - 0x008
     - THRESHOLD
     - [8:0]
     - RW
     - 154
     - Overflow threshold. A write of a word above ``8 * SLOTS - 102`` (154)
       stores that bound, and the bound reads back.
   * - 0x00C
     - STATUS
     - [8:0]
     - RO
     - 0
     - Persistent occupancy.
   * -
     -
     - [16]
     - RO
     - 0
     - ``lookup_overflow``.
   * -
     -
     - [17]
     - RO
     - 0
     - ``config_synced``, set while the core holds the values of CTRL and
       THRESHOLD.
   * -
     -
     - [18]
     - RO
     - 0
     - BIST done (``mbist_done``).
   * -
     -
     - [19]
     - RO
     - 0
     - BIST fail (``mbist_fail``).
   * - 0x010
     - ERROR
     - [0]
     - RW1C
     - 0
     - OCCUPANCY, sticky.
   * -
     -
     - [1]
     - RW1C
     - 0
     - FILL_LENGTH, sticky.
   * -
     -
     - [2]
     - RW1C
     - 0
     - REMAP, sticky.
   * - 0x014
     - BIST
     - [15:0]
     - RO
     - 0
     - Fail bits of the last finished BIST run. Bit ``2b`` is bank ``b``'s
       data macro and bit ``2b + 1`` its index macro. The run record "BIST
       map" gives the instance behind every bit.

Unlisted bits read as zero, and offsets 0x018 to 0xFFC are outside the map.
STATUS and BIST show the core's state as the status crossing last brought it,
so after ``hresetn`` they read 0 until the first status word has arrived. The
first status word after ``hresetn`` can hold a sample taken before the
release; the next one, at most 12 ``hclk`` plus 8 ``clk`` cycles after
``hresetn`` rises, is current.

The configuration (CTRL and THRESHOLD) crosses to
``clk`` by a four-phase request and acknowledge with held data. It is sent
whole after either reset and after every write of CTRL or THRESHOLD, and the
fabric side starts a request only once its synchronized acknowledge reads low.
The status crosses back the same way. Error events are kept in the core until
they have been sent, so none is lost.

Resets
------

``rst_n`` and ``hresetn`` are active low and may be asserted and released at
any time, alone or together, in either order. Each enters a two-flop
synchronizer in its own domain, and the flops behind it have synchronous
resets, so a reset acts only while its clock runs. ``hresetn`` also reaches
the ``clk`` domain through a synchronizer of its own. The minimum lengths are
derived in the specification, section "Resets".

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Reset
     - Minimum length
     - Effect at the ports
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - By the fourth ``clk`` edge after ``rst_n`` falls every ``clk`` output
       with a reset value has taken it (see "Ports"). Every transfer in progress on the
       fill, lookup and write-back ports is dropped, a BIST run is abandoned
       and the stash is emptied. The core's occupancy, error events and BIST
       result clear, so STATUS and BIST read 0 once the next status word has
       crossed. The registers keep their values, ERROR included, and the
       fabric side sends the configuration to the core again. After the
       release every bank rewrites its index, and ``fill_ready`` and
       ``lookup_req_ready`` rise once that is done and the configuration has
       arrived. ``wb_valid`` and ``lookup_rsp_valid`` stay low until new
       traffic.
   * - ``hresetn`` alone
     - 8 ``hclk`` cycles
     - The registers take their reset values and an AHB transfer in progress
       is dropped. ``ahb_hreadyout`` is low from at most the fourth ``hclk``
       edge after ``hresetn`` falls until at most the fourth edge after it
       rises, so a transfer started then waits. ``fill_ready`` and
       ``lookup_req_ready`` are low at most 12 ``clk`` cycles after
       ``hresetn`` falls. Transfers already accepted complete normally, the
       stash is kept and a BIST run goes on. ``lookup_overflow`` follows the
       core's copy of the configuration until the new one arrives, and
       traffic resumes once the fabric side has sent the whole configuration
       after the release (bound below).
   * - both
     - 16 ``clk`` and 8 ``hclk`` cycles, each its own
     - As ``rst_n`` alone, and the registers take their reset values, which
       the core then receives as its configuration. Traffic resumes only once
       both resets have ended.

After ``rst_n`` alone, a waiting fill beat, or a lookup that nothing else
holds back, is accepted at most 73 cycles after ``rst_n`` rises. After BIST the
same bound counts from the fall of ``mbist_en``, if it was high for at least
six cycles. The index rewrite of 64 rows takes most of that time, and the
configuration that the fabric side sends again after a core reset arrives
within it (see the specification, section "Resets").

After ``hresetn`` alone, a waiting fill beat, or a lookup that nothing else
holds back, is accepted at most 4 ``hclk`` plus 6 ``clk`` cycles (14 ``clk``
cycles with ``hclk`` at 500 MHz) after ``hresetn`` rises, if ``hresetn`` was
low for its minimum length. The configuration that ``lookup_overflow`` then
follows has arrived by then (see the specification, section "Resets").

The bench applies ``rst_n`` alone for 16 cycles three times in mid-traffic and
swept over the 16 cycles after a THRESHOLD write (run ``resets``), ``hresetn``
alone for 8 ``hclk`` cycles twice in mid-traffic and swept over the 24 cycles
after a THRESHOLD write (run ``fabric_reset``), and both together, with a
random overlap in run ``resets`` and after a BIST run in run ``bist``. Each
time a fill beat and a
lookup are offered during the reset and from the first cycle after it, and an
AHB read in the first ``hclk`` cycle after ``hresetn``. When both are applied
the bench always releases ``rst_n`` first. In run ``resets`` ``rst_n`` also comes
twice in a row, the second time while the banks rewrite their index after the
first. After the power-on reset and after every ``rst_n`` alone, the bench
requires ``fill_ready`` to rise so that the first transfer would be taken at
the 72nd or 73rd edge after the first edge that samples ``rst_n`` high, the
count of the specification's section "Resets". The four-state simulation of the
own checks starts from unknown registers and releases both resets together at
their minimum lengths.

Memory BIST and scan
--------------------

While ``mbist_en`` is high the stash belongs to BIST, as the table above
states. The controller runs March C- with a solid and a checkerboard
background on all 16 macros at once. ``mbist_done`` rises within 2,000 cycles
of ``mbist_en``. The testbench measured 1,303 cycles from the pin (figure
``mbist_cycles``), 1,300 of them from the synchronized ``mbist_en``.

In shift mode every clock runs at 100 MHz and ``scan_en`` is high. Each chain
holds flops of one clock domain only and at most 1,100 flops.

Port timing
-----------

Each port's budget is the part of the cycle that the logic outside may use. It
counts from the mean clock arrival at the port registers of ``helene_stm``,
which sign-off measures that way, so the chip must deliver the neighbouring
logic's clock with the same latency at every corner. The specification,
section "Clock tree", gives the measured mean arrival at each corner, and the
integration notes say what the chip's clock tree must do with it.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Input and output delay
   * - ``fill_*``, ``wb_*``
     - ``clk``
     - 400 ps
   * - ``lookup_*``
     - ``clk``
     - 500 ps
   * - ``ahb_*``
     - ``hclk``
     - 900 ps

Every input goes straight into a register and every output comes straight
from one, through buffers and inverters at most, with the exceptions below.
The own check ``make check-port-registers`` holds the synthesized netlist to
this rule.
``mbist_en``, ``rst_n`` and ``hresetn`` are asynchronous and go straight into
their synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Why it meets logic at the edge
   * - ``clk``, ``hclk``
     - Clocks.
   * - ``scan_en``
     - It is the clock gates' test enable and the scan flops' select. It is
       held low in the functional and BIST modes and timed in the shift mode
       only, with the budget below.
   * - ``lookup_rsp_ready``, ``wb_ready``
     - At the edge of a handshake the output registers take the next beat, and
       otherwise they hold, so ready decides their load in its own cycle. It
       reaches the data registers only through the enable of their clock gate,
       and the valid and control registers through a few gates.
   * - ``ahb_*`` inputs
     - The AHB-Lite slave answers without wait states, so it decodes the
       address phase at the edge that ends it and writes ``ahb_hwdata`` at the
       end of the data phase. The outside takes 900 ps of the 2,000 ps cycle.

``scan_in`` and ``scan_out`` take the lookup ports' 500 ps in every mode.
``scan_en`` takes the same 500 ps in the shift mode, against the clock of each
chain that it serves (``clk`` for chains 0 to 38, ``hclk`` for chain 39), with
an early delay of 0.
