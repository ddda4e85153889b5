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

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz. Every port below except ``ahb_*`` and ``mbist_en``
       is timed on it.
   * - ``hclk``
     - in
     - 1
     - Fabric clock, 500 MHz, asynchronous to ``clk``. The ``ahb_*`` ports are
       timed on it.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion and release, at least
       16 ``clk`` cycles long.
   * - ``hresetn``
     - in
     - 1
     - Fabric reset, active low, asynchronous assertion and release, at least
       8 ``hclk`` cycles long.

Lookup port (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``lookup_req_valid``
     - in
     - 1
     - Request valid.
   * - ``lookup_req_ready``
     - out
     - 1
     - Request accepted at this edge if valid is high.
   * - ``lookup_req_addr``
     - in
     - 32
     - Block address.
   * - ``lookup_req_remap``
     - in
     - 1
     - On a hit, replace the block's leaf by ``lookup_req_leaf``.
   * - ``lookup_req_leaf``
     - in
     - 24
     - New leaf for a remap.
   * - ``lookup_req_evict``
     - in
     - 1
     - This lookup closes the oldest filled path that has not been evicted.
   * - ``lookup_rsp_valid``
     - out
     - 1
     - Response beat valid.
   * - ``lookup_rsp_ready``
     - in
     - 1
     - Response beat taken at this edge if valid is high.
   * - ``lookup_rsp_hit``
     - out
     - 1
     - The block was found.
   * - ``lookup_rsp_last``
     - out
     - 1
     - Last beat of the answer.
   * - ``lookup_rsp_data``
     - out
     - 256
     - Beat 0, then beat 1 of the block on a hit, zero on a miss.
   * - ``lookup_overflow``
     - out
     - 1
     - Persistent occupancy above the threshold, with overflow enabled.

Fill port (south edge)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fill_valid``
     - in
     - 1
     - Beat valid.
   * - ``fill_ready``
     - out
     - 1
     - Beat accepted at this edge if valid is high.
   * - ``fill_data``
     - in
     - 256
     - Beat data.
   * - ``fill_hdr_real``
     - in
     - 1
     - The block is real, on its first beat. Ignored on second beats.
   * - ``fill_hdr_addr``
     - in
     - 32
     - Address of the block, on its first beat.
   * - ``fill_hdr_leaf``
     - in
     - 24
     - Leaf of the block, on its first beat.
   * - ``fill_path_leaf``
     - in
     - 24
     - Leaf of the path, sampled on the first beat of the path.
   * - ``fill_last``
     - in
     - 1
     - Last beat of the path (beat 199).

Write-back port (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``wb_valid``
     - out
     - 1
     - Beat valid.
   * - ``wb_ready``
     - in
     - 1
     - Beat taken at this edge if valid is high.
   * - ``wb_data``
     - out
     - 256
     - Beat data, zero on dummy blocks.
   * - ``wb_hdr_real``
     - out
     - 1
     - High on the first beat of a real block, low on dummies and on second
       beats.
   * - ``wb_hdr_addr``
     - out
     - 32
     - Address on the first beat of a real block, else zero.
   * - ``wb_hdr_leaf``
     - out
     - 24
     - Leaf on the first beat of a real block, else zero.
   * - ``wb_last``
     - out
     - 1
     - Beat 199 of the write-back.

Register port (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``ahb_*`` ports form an AHB-Lite slave on ``hclk``: ``ahb_hsel``,
``ahb_haddr[11:0]`` (byte address), ``ahb_htrans[1:0]``, ``ahb_hwrite``,
``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready`` in, and
``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp`` out. Only word accesses
(``hsize`` 2) at word-aligned addresses of the register map are served, with no
wait state once the slave is out of reset. While its synchronized reset is
active ``ahb_hreadyout`` is low, so the first transfer after ``hresetn`` rises
can see wait states (see "Requests that meet"). Any other size, or an address
outside the map, gets the two-cycle ERROR response and has no effect. IDLE and
BUSY transfers have no effect. A write to a read-only register is accepted and
ignored.

Test ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the clock gates' test enable.
   * - ``scan_in``
     - in
     - 40
     - Chain inputs. Bank ``b`` chain ``c`` is chain ``4b + c`` (0 to 31),
       chains 32 to 38 are the spine's ``clk`` chains and chain 39 the spine's
       ``hclk`` chain. Each bank chain has one stage register in the spine at
       each end, so at these ports it is two flops longer than in the bank.
   * - ``scan_out``
     - out
     - 40
     - Chain outputs, same numbering.
   * - ``mbist_en``
     - in
     - 1
     - Level, asynchronous, synchronized to ``clk``. High runs memory BIST.
   * - ``mbist_done``
     - out
     - 1
     - BIST finished. Stays high while ``mbist_en`` is high.
   * - ``mbist_fail``
     - out
     - 1
     - Valid with ``mbist_done``. Some macro failed.

The data outputs ``lookup_rsp_data``, ``wb_data``, ``wb_hdr_addr`` and
``wb_hdr_leaf`` are defined only while their valid is high. Their registers
have no reset, so after a reset they are unknown until the first transfer.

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
  beat until its write-back has ended.
* A path ends at the beat with ``fill_last`` or at its 200th beat, whichever
  comes first. If ``fill_last`` comes with the first beat of a block, the next
  beat still belongs to that block and ends the path. If ``fill_last`` is not on
  beat 199, or beat 199 comes without it, error FILL_LENGTH is set and the path
  still ends as stated. The next beat is the first beat of a new path.
* Dummy blocks are dropped. Every real block is stored and can be looked up
  from the rules below. Which bank stores it is not visible at the ports.
* A block that arrives while an earlier path is open is held. It is not a
  candidate of that earlier path's write-back, and it becomes ordinary when
  that write-back ends.
* ``fill_ready`` is low on the first beat of a path until admission allows it,
  in reset, until the configuration has arrived, while a bank is not ready,
  during BIST, and after a fabric reset until the resent configuration has
  arrived. Within a path ``fill_ready`` can also fall when no bank has a free
  slot, which the admission rule prevents in a legal stream.

Lookup
------

* One lookup is served at a time. ``lookup_req_ready`` is low from the request
  handshake until the handshake of the answer's last beat.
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
  performed and answered as usual and sets error REMAP.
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
  write-back has been granted).
* An uncontended lookup has its first answer beat valid at most 9 cycles after
  the request handshake, also when the banks' clocks were gated off. The
  testbench measured at most 7 cycles (figure ``lookup_cycles``), after idle
  gaps with gating allowed included. Contention with a fill write in the same
  bank can add cycles.

Write-back
----------

* The candidates of a write-back are the blocks that were stored, complete and
  not held when its evict lookup was answered.
* The write-back emits 200 beats from leaf to root, ``wb_last`` on beat 199.
  Each bucket holds its real blocks first, two beats each, and dummies after
  (zero data, ``real`` low, zero address and leaf) up to eight beats.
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
     - A second remap hit comes within one path access.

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
   background evictions while the flag is high.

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
       edge the order is free (hit with the block's data, or miss).
   * - Lookup of a candidate during its write-back
     - The order is free. The lookup hits with the block's data if it is
       answered before the block is granted, and misses after. A lookup whose request handshake comes after the
       first beat of the block has been taken on the write-back port always
       misses.
   * - Lookup of a block granted for write-back
     - Miss. The block is found again only after a later fill brings it back.
   * - Remap lookup while a select loop runs
     - Not accepted until every level of that write-back has been granted. It
       then acts on the blocks left in the stash.
   * - Remap of a held block
     - Performed. The block is a candidate of its own path's write-back with
       the new leaf.
   * - Two remap hits in one path access
     - Both performed, error REMAP set.
   * - Evict lookup before any path has been filled
     - Not accepted until a path has had its last fill beat accepted.
   * - Evict lookup while the fill of the path to be closed still runs
     - Not accepted until that path's last fill beat has been accepted.
   * - Second evict lookup for one path
     - Treated as the evict lookup of the next path, so it waits for that
       path's fill to end.
   * - Evict lookup while the previous write-back runs
     - Not accepted until that write-back has ended.
   * - Fill that ends early (``fill_last`` before beat 199)
     - The path ends there (after the block's second beat if ``fill_last`` came
       on a first beat). FILL_LENGTH is set. The path is written back as a full
       200-beat path. The next beat starts a new path and needs admission.
   * - Fill that runs long (no ``fill_last`` on beat 199)
     - The path ends at beat 199. FILL_LENGTH is set. The next beat starts a
       new path and needs admission.
   * - First beat of a path with fewer than 100 free slots or two open paths
     - ``fill_ready`` stays low until a write-back frees enough slots or ends.
   * - Fill write, lookup read and write-back read on one bank's SRAM
     - Fill wins, then write-back, then lookup. The data at every port stays
       correct. A lookup can then exceed 9 cycles.
   * - Fill of a bucket read against the memory-order rule
     - Not detected by the stash. Blocks are duplicated or lost.
   * - ``mbist_en`` rises in mid-traffic
     - Within 4 cycles (synchronizer and one register) ``fill_ready`` and
       ``lookup_req_ready`` fall,
       ``wb_valid`` and ``lookup_rsp_valid`` fall even within a path or an
       answer, and every path, lookup and write-back is abandoned. The stash is
       emptied. The configuration and the registers are kept.
   * - ``mbist_en`` falls
     - If the run had finished, the result is in the BIST register. If it had
       not, ``mbist_done`` falls and the BIST register keeps its old value. In
       both cases each bank rewrites its index, then ``fill_ready`` and
       ``lookup_req_ready`` return with an empty stash.
   * - ``rst_n`` in mid-transfer
     - Every transfer in progress is dropped, on every port. ``wb_valid`` and
       ``lookup_rsp_valid`` fall and stay low until new traffic. The stash is
       emptied and the error flags and occupancy clear.
   * - ``hresetn`` in mid-transfer
     - An AHB transfer in progress is dropped and the registers take their
       reset values. On ``clk`` the ports go not ready, transfers already
       accepted complete normally and the stash is kept. Traffic resumes when
       the resent configuration has arrived.
   * - Both resets together
     - As ``rst_n``, with the registers at their reset values.
   * - Request in the first cycle after a reset ends
     - Not accepted (ready is low). It is accepted unchanged once ready rises.
   * - Ready after a reset starts
     - ``fill_ready`` and ``lookup_req_ready`` are low from the fourth ``clk``
       edge after ``rst_n`` falls (two synchronizer stages and the ready
       register), and at most 12 ``clk`` cycles after ``hresetn`` falls.
   * - AHB transfer in the first cycles after ``hresetn`` rises
     - ``ahb_hreadyout`` is low while the slave's synchronized reset is still
       active (about two ``hclk`` cycles after the pin rises), so the transfer
       waits and is then performed normally. Note that ``ahb_hreadyout`` is
       therefore low during reset, where AHB-Lite expects it high. A bus whose
       reset controller needs it high must take that into account.
   * - Register write and its effect at the core
     - Order free. The new configuration reaches the core some cycles later
       (plan at most 4 ``hclk`` plus 4 ``clk`` cycles). Until then the core
       works with the previous values, and STATUS bit ``config_synced`` reads
       0.
   * - Register read of STATUS or ERROR
     - Order free. The values are a few cycles old (plan at most 4 ``hclk``
       plus 4 ``clk`` cycles).
   * - Write of THRESHOLD above the bound
     - The clamped value is stored and read back.
   * - Write of CTRL or THRESHOLD while an earlier write is still crossing
     - The whole configuration is sent again after the crossing in flight, so
       the core ends with the last values written.

Registers
---------

The registers sit on ``hclk`` at word offsets of the AHB-Lite slave.

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 70

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - [31:8] 0x53544D ("STM"), [7:0] ``SLOTS``.
   * - 0x004
     - CTRL
     - RW
     - [0] overflow enable (reset 1), [1] bank clock gating allowed (reset 1).
   * - 0x008
     - THRESHOLD
     - RW
     - [8:0] overflow threshold, clamped to ``8 * SLOTS - 102`` on write
       (reset ``8 * SLOTS - 102``).
   * - 0x00C
     - STATUS
     - RO
     - [8:0] persistent occupancy, [16] overflow, [17] ``config_synced`` (the
       core holds the current configuration), [18] BIST done, [19] BIST fail.
   * - 0x010
     - ERROR
     - RW1C
     - [0] OCCUPANCY, [1] FILL_LENGTH, [2] REMAP. Sticky, cleared by writing 1.
   * - 0x014
     - BIST
     - RO
     - [15:0] fail bits of the last finished BIST run. Bit ``2b`` is bank
       ``b``'s data macro and bit ``2b + 1`` its index macro.

Unlisted bits read as zero. The configuration (CTRL and THRESHOLD) crosses to
``clk`` by a four-phase request and acknowledge with held data. It is sent
whole after either reset and after every write of CTRL or THRESHOLD, and the
fabric side starts a request only once its synchronized acknowledge reads low.
The status crosses back the same way. Error events are kept in the core until
they have been sent, so none is lost.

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
logic's clock with the same latency at every corner. The expected insertion
delay is about 560 ps and at most 595 ps (see the integration notes).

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

Every port is registered at the edge of the block, inputs and outputs.
``mbist_en``, ``rst_n`` and ``hresetn`` are asynchronous and synchronized
inside. ``scan_in`` and ``scan_out`` take the lookup ports' 500 ps in every mode
and ``scan_en`` is timed in shift mode.
