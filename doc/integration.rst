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

The block is a rectangle of 259.0 x 406.1 um (1.57:1), taller than
wide.
The fill and write-back ports sit on the south edge, toward the encryption and
decryption engines. The lookup port and the AHB-Lite slave sit on the north
edge, toward the ORAM front end and the configuration fabric. The ``clk`` pin
sits at the south end of the spine, in the middle of the south edge. The scan
and BIST pins sit at both ends of the spine. Signal routing inside the block
uses layers up to M7. M8 and M9 carry the block's power mesh, and the chip
connects to it through bump pads.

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

The clock tree inside the block is built and balanced to its own port
registers. The insertion delay from the ``clk`` pin to the registers is planned
at about 560 ps and is at most 595 ps at every corner, and the skew is at most
100 ps. Through the hierarchy, with parasitics, the registers lie between 478
and 556 ps at SS, 314 and 382 ps at FF and 374 and 445 ps at TT, with at most
77.8 ps of skew. The mean at the top's registers is 525 ps at SS. The port budgets of the
interface document count from the mean clock arrival at these port registers.
The logic on the other side of each port (the front end and the two engines)
must therefore get its clock with a matching latency at each corner, or the
chip's timing must account for the difference. The same applies to ``hclk``
and the fabric, with the ``hclk`` insertion delay set at the first clock tree.

Resets
------

``rst_n`` and ``hresetn`` are active low and may be asserted and released
asynchronously, in any order, alone or together. ``rst_n`` must stay low for
at least 16 ``clk`` cycles and ``hresetn`` for at least 8 ``hclk`` cycles,
with the clocks running. A core reset empties the stash. A fabric reset alone
keeps the stash and only pauses traffic until the configuration has been sent
again, which the block does by itself. No port accepts a transfer while the
logic behind it is in reset, and a request presented early simply waits for
ready. After a core reset the banks rewrite their indexes, so ready returns
some cycles after the reset ends (72 in the four-state simulation, with both
resets released together).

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
normal use, since it is what keeps idle power under 15% of full load (idle
power measures 10.3% of full load with them). ``ahb_hreadyout`` is low while the slave's
synchronized reset is active, so the first transfer after ``hresetn`` rises
can see wait states, and the bus must not expect it high during reset.

Memory BIST
-----------

BIST runs March C- with two backgrounds on all 16 SRAM macros at once, at the
core clock, in 1,303 cycles from the ``mbist_en`` pin in the testbench (at
most 2,000). The test controller raises
``mbist_en``, waits for ``mbist_done`` and reads ``mbist_fail``, then drops
``mbist_en``. The per-macro result is kept in the BIST register. BIST destroys
the stash contents, so it belongs to power-up or to a test program, not to
traffic. Raising ``mbist_en`` in mid-traffic is legal and abandons the traffic.

Scan
----

The block has 40 scan chains of at most 1,100 flops each, and every chain
stays in one clock domain. Each bank has four (chains 0 to 31), and the spine
has seven on ``clk`` (32 to 38) and one on ``hclk`` (39). ``scan_en`` also drives the test enable of
every clock gate. Shift runs at 100 MHz on both clocks. The reset synchronizer
flops are not on the chains. The scan map delivered with the block lists the
flops of every chain in order.

Power
-----

Static IR drop is limited to 3% per rail through the hierarchy, shared as
0.75% in the banks and 2.25% in the top. The top's share assumes a source
point on every M9 strap under bump pads of at least 16 um, at most 50 um
apart for each rail. The chip's bump plan must provide these pads over the
block. Sign-off assumes 40 VDD and 35 VSS pads of 16 um, each centred on an M9
strap of its rail, every second strap and every 50 um up the strap, with the VSS
pads half a pitch from the VDD pads in both directions (``make bumps`` writes
the map from the top's power grid). The power figures assume 8 mW per 64x256 macro and 1.5 mW per 64x28
macro (estimates from the abstract SRAM model), and the plan was about 126 mW
for the block at full load. One bank measures 16.89 mW on the workload at TT
(bank sign-off run 4, an estimate, since 12.65 mW of it is the macros'), so the
eight banks alone come to about 135 mW. The whole block draws 142.8 mW in its
first sign-off run (an estimate, since the SRAMs' figures are), and its drop is
over the top's share (2.94% on VDD, 3.24% on VSS). With a denser grid over the SRAMs the bank's drop is 0.329% on VDD and
0.361% on VSS (bank sign-off run 3), inside its 0.75% share.

Hand-off views
--------------

The Makefile builds these views of the top and partition. Only the partition is
signed off at this revision.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Layout of the top with the eight partitions and the macros.
   * - LEF
     - Abstract of the top for chip placement and routing, with pins, blockages
       and the M8 and M9 power pins.
   * - Liberty
     - Timing model of the top at the SS and FF corners, written from the
       port-to-register paths.
   * - Netlist
     - Verilog netlists of the top and of the partition, with scan inserted.
   * - SPEF
     - Extracted parasitics of the top and of the partition at each corner.
   * - SDC
     - Constraints of the top for the ``func``, ``bist`` and ``shift`` modes,
       with the port budgets against the mean clock arrival.

The BIST map (bit order of the BIST register) is given in the interface
document, and the scan map comes with the netlists. Figures resting on the
abstract SRAM model are estimates until a characterized model replaces it.
