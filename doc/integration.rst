Helene-STM integration notes
============================

Helene-STM is the stash of the Path ORAM controller of one protected DDR5-4000
channel. A server processor with eight such channels instantiates it eight
times, one instance beside each channel's ORAM front end, encryption engine and
decryption engine. It is delivered as a hardened top (``helene_stm``) that
contains eight hardened bank partitions (``stash_bank``). These notes give what
chip integration must provide and what it may rely on. The ports and their
behaviour are specified in the interface document.

Placement and pins
------------------

The block is a rectangle of 258.984 x 406.08 um (1.57:1), taller than wide,
with its core 2.16 um inside the edge. The specification, section "Floorplan",
derives the sizes. Pins sit on the north and south edges only, in a 120 um
window centred on the spine, alternating between M5 and M7:

* North, toward the ORAM front end and the configuration fabric: the lookup
  port west of the spine, ``hclk``, ``hresetn``, ``scan_out``, ``mbist_done``
  and ``mbist_fail`` over the spine, and the AHB-Lite slave east of it.
* South, toward the decryption and encryption engines: the fill port west of
  the spine, ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and ``mbist_en`` over
  the spine, and the write-back port east of it.

Signal routing inside the block uses layers up to M7. M8 and M9 carry the
block's power mesh, and the chip connects to it through bump pads.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 1.0 GHz
     - Core clock, the clock of the fill, write-back and lookup ports. In BIST
       mode it runs at the same frequency.
   * - ``hclk``
     - 500 MHz
     - Fabric clock of the AHB-Lite slave. Asynchronous to ``clk``, with no
       phase relation required.
   * - both
     - 100 MHz
     - Scan shift.

The clock trees inside the block are built and balanced to its own registers,
with at most 595 ps of insertion delay from the ``clk`` pin and 100 ps of skew
through both levels. The specification, section "Clock tree", gives their
structure and the measured insertion, skew and mean arrival of each clock at
each corner.

The SDC counts every port budget from the mean clock arrival at the block's
registers (``at_mean_arrival``), not from the clock pin. The budgets of the
interface document, section "Port timing", are therefore what the logic on the
other side of a port (the front end, the two engines and the fabric) may use
only if its own registers are clocked at that mean arrival. The chip's clock
tree must take the block's ``clk`` and ``hclk`` pins as sinks whose insertion
delay is that of the block, which the Liberty views carry as their clock tree
path, and balance the neighbouring registers to the block's registers at each
corner, or the chip's timing must account for the difference.

Resets
------

``rst_n`` (core) and ``hresetn`` (fabric) are active low and may be asserted
and released asynchronously, alone or together, each for at least its minimum
length (interface document, section "Resets"). The block needs no order
between them. Both clocks must run while a reset is applied, because the
resets act through synchronizers on flops with synchronous resets.

At power-up both resets are applied. Traffic can start only once both have
ended, since after a core reset the banks rewrite their indexes and the core
waits for its configuration, which the fabric side sends by itself once
``hresetn`` is high. Later, each reset may also be applied alone. A core reset
empties the stash, and a fabric reset alone keeps it and only pauses traffic
until the configuration has been sent again. No port accepts a transfer while
the logic behind it is in reset, and a request presented early waits for
ready. ``ahb_hreadyout`` is low during the fabric reset, where AHB-Lite expects
it high, so the bus must not rely on it then.

Because a core reset or BIST loses the stash, the tree in DRAM no longer holds
every block afterwards. The front end must restart its ORAM state (position
map and tree) after either.

Obligations of the front end
----------------------------

The front end's ORAM controller must meet these rules, which the interface
document states in full:

* A bucket's DRAM read for a path is issued only after the DRAM writes of that
  bucket by every earlier path (the memory-order rule). A prefetched read
  counts from its issue, not from its delivery. Read-after-write order per
  address in the memory controller provides this when the read is issued after
  the write.
* Buckets are delivered leaf to root with the root last, so that the next path
  overlaps the current write-back and the channel carries one access every
  400 cycles.
* Every path gets one evict lookup, background evictions included.
* A path access has at most one remap hit, and a path whose first fill beat was
  accepted while ``lookup_overflow`` was high has no remap lookup at all. A
  second remap hit sets error REMAP.
* While ``lookup_overflow`` is high the front end issues background evictions
  (dummy accesses on random leaves) until the flag falls.

The overflow threshold may be set lower than its reset value to start
background evictions earlier. It is clamped to ``8 * SLOTS - 102`` (154 at
32 slots), and error OCCUPANCY reports a persistent occupancy above
``8 * SLOTS - 100``, a state in which no path can be admitted.

Registers and software
----------------------

Software reads ID to find ``SLOTS``, may write CTRL and THRESHOLD at any time,
and reads STATUS, ERROR and BIST. Writes reach the core a few cycles later, and
STATUS bit ``config_synced`` shows when they have. ERROR bits are sticky and
cleared by writing 1. Clock gating of the banks (CTRL bit 1) stays enabled in
normal use, since it is what keeps idle power under 15% of full load (10.3%
in the own checks).

Memory BIST
-----------

BIST runs March C- with two backgrounds on all 16 SRAM macros at once, at the
core clock of 1.0 GHz, and ends within 2,000 cycles (interface document,
section "Memory BIST and scan"). The test controller raises ``mbist_en``, waits
for ``mbist_done`` and reads ``mbist_fail``, then drops ``mbist_en``. The SDC of
the ``bist`` mode times the run.

* ``mbist_en`` is a level, asynchronous to both clocks, and is synchronized to
  ``clk`` inside. It needs no timing relation to any clock.
* ``mbist_done`` and ``mbist_fail`` are ``clk`` outputs with the lookup ports'
  budget of 500 ps.
* The BIST register keeps the result of each macro. The run record "BIST map"
  gives the macro behind every bit.

BIST destroys the stash contents, so it belongs to power-up or to a test
program, not to traffic. Raising ``mbist_en`` in mid-traffic is legal and
abandons the traffic. A BIST that ``mbist_en`` cuts short still holds the
stash for at least six cycles, so that every bank, clock-gated or not, clears
before traffic resumes.

Scan
----

The block has 40 scan chains of at most 1,100 flops each, and every chain
stays in one clock domain. Bank ``b`` chain ``c`` is top chain ``4b + c`` (0 to
31), and the spine has seven chains on ``clk`` (32 to 38) and one on ``hclk``
(39). Each bank chain passes one stage register in the spine at each end, so
it is two flops longer at the top's ports than in the bank. Chain 0 of every
bank also passes that bank's status register, chain 1 of every west bank
(``u_bank0``, 2, 4 and 6) its pair's BIST enable register, chains 1 to 3
of ``u_bank7`` one bit each of the BIST length counter, and chains 1 and 2 of
``u_bank1`` one bit each of the fill's carried-block count, one flop more each.
These come after the bank's last flop, ahead of the chain's stage register
at ``scan_out``.
The ``scan_in``
pins sit at the south end of the spine and the ``scan_out`` pins at the north
end.

* The block has no test-mode pin. ``scan_en`` selects shift and also drives
  the test enable of every clock gate, so every gate is open while it is high.
  The SDC holds it at 0 in the ``func`` and ``bist`` modes and times it in the
  ``shift`` mode.
* Shift runs at 100 MHz on both clocks. ``scan_in`` and ``scan_out`` take the
  lookup ports' budget of 500 ps against their chain's clock (``hclk`` for
  chain 39, ``clk`` for the others). In the ``shift`` mode ``scan_en`` takes
  the same 500 ps against the clock of each chain that it serves, that is
  against both clocks, with an early delay of 0.
* The reset synchronizer flops are not on the chains, and the bank chains'
  stage registers have no reset, so they shift while a reset is applied.
* Every scan flop inverts, so a chain of odd length inverts its data. The run
  record "Scan map" lists every chain with its clock, ports, length, polarity
  and first and last flop, and the order of every flop is generated with it.

Power
-----

The block has one supply domain, VDD and VSS, at the kit's 0.7 V (0.63 V at
the slow corner). Its supply pins are the M9 straps of the top's mesh, and the chip
feeds them through bump pads over the block, placed as the specification's
bump map gives them: a 16 um pad on every second M9 strap of each rail, the
pads of one rail 50 um apart in both directions, and the VSS pads half a pitch
from the VDD pads. ``make bumps`` writes the pad positions from the top's final
power grid into ``signoff/helene_stm.bumps.toml``, and the chip's bump plan
must provide a pad at each of them.

Static IR drop is limited to 3% per rail through the hierarchy, shared as
2.25% in the top and 0.75% in each bank, since the drops of the two levels add.
Sign-off feeds the top at the bump pads, so the 3% runs from the pads to the
cells. The specification, section "Power and IR drop", gives the measured
power and drop. The SRAMs' part of both rests on the assumed 8 mW per 64x256
macro and 1.5 mW per 64x28 macro and is an estimate.

Hand-off views
--------------

``make views`` builds the views of both levels from their final databases into
``build/views/helene_stm/`` and ``build/views/stash_bank/``. Each text view
names the commit it was built from, and a manifest lists every view with its
checksum.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - Layout of the level. The top's holds the eight banks. The kit has no
       layout for the fakeram SRAM macros, so their cells are empty.
   * - LEF
     - Abstract for chip placement and routing, with the pins, the
       obstructions of every layer that the level uses, and for the top the
       M9 supply pins.
   * - Liberty
     - Timing models at SS, FF and TT, written from the final layout and its
       parasitics, one corner at a time. They carry the level's clock tree
       path and no driving cell.
   * - Netlist
     - Verilog of the final layout with scan inserted, once with and once
       without supply pins.
   * - SPEF
     - Parasitics at SS, FF and TT. The kit has one set of extraction rules,
       so the three files hold the same parasitics.
   * - SDC
     - Constraints of the ``func``, ``bist`` and ``shift`` modes, with the
       port budgets against the mean clock arrival.

With the views come the run records "Partition budget" (the spine's timing at
every bank pin against the bank's own budget, for all eight instances in both
orientations), "Scan map" and "BIST map", and the bump map above. Timing and
power that rest on the typical-only fakeram SRAM model are estimates until a
characterized model replaces it.

At this revision the design is not signed off; the release notes give the
state of each release, and views written from this revision's layouts are
not signed-off views. Release 1.2's views are the signed-off ones.
