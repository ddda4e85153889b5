Release run 1.3
===============

Release 1.2 signed off both levels, and flat timing across them passed, but the spine missed the bank's
partition budget on five pin groups (run record "Partition budget", review entries R48 to R52). Release
1.3 closes that budget at its cause and rebuilds and signs off both levels. This record covers the
changes, the trials that judged them at placement and after the clock tree, a review of the changed
design, and the runs.

Changes
-------

================================== ==================================================================
commit                             change
================================== ==================================================================
``4d07a61``                        RTL: ``stat_freed`` registered beside each pair ahead of the credit
                                   adders (credits return a cycle later; occupancy sampled five cycles
                                   after the write-back ends); a copy of ``bist_active``'s register
                                   beside each pair drives the banks' ``bist_en``. Flow: registers
                                   held in floorplan boxes during global placement
                                   (``placement_anchors``), the insertion registers between pair
                                   rows 1 and 2; named flops stitched into a bank chain ahead of its
                                   scan input (``scan_block_stages``). Bank SDC: the split per port
                                   name of the partition split record's first trial
``644e751``                        RTL: ``bist_active`` held for at least six cycles once raised
                                   (review entry R54); bench: short BIST cases in the ``bist`` run
``1e03ca0``                        scan: the BIST length counter's flops join bank chains
================================== ==================================================================

No cycle was added to the fill, the lookup (9 cycles) or the select loop (6 of 8 cycles). The bench
passes 16 of 16 items at each commit (``signoff run --only design,bench``): 400 cycles per path access
with no write-back bubble, lookup 9 cycles, BIST 1,303 cycles.

Trials
------

Placement. The top was placed in a clone of its own on the placed bank's abstract views (3 threads).
The insertion registers landed in their box, and with ideal clocks and placement parasitics their
latest arrival at the bank pins was 336 to 340 ps at the outer pairs and 236 to 259 ps at the middle
pairs (``ins_data``). Global routing of that placement with the route stage's adjustments converged to 0
overflow after 7 extra iterations. Setup was +1.2 ps at SS after the stage's repair; the path from a
status stage to the credit total had +32.4 ps.

Clock tree. The partition budget check was read on the clock-tree database of the end-to-end run at
``4d07a61`` (netlist, DEF and a SPEF estimated from placement, written from that database; the bank's
final netlist and SPEF). The estimate has no parasitics on the clock nets, which the check refuses, so
a scratch copy of the check that skips that test was used; its figures are estimates. Every group
passed at every instance in both orientations:

========= ========= ============ ============ ============
group     direction setup SS     hold SS      hold FF
========= ========= ============ ============ ============
``ins_``  input     +288.1       +55.4        +19.8
``sel_``  input     +249.7       +41.7        +16.4
``req_``  input     +124.5       +34.9        +8.3
``bist_`` input     +190.4       +52.2        +22.3
``rd_``   output    +143.2       +56.6        +45.2
``stat_`` output    +285.7       +102.6       +67.7
========= ========= ============ ============ ============

The insertion trunk's arrival rose by about 82 ps from the middle pairs to the outer ones, one pair
pitch (95 um), that is about 86 ps per 100 um at this stage, against about 130 ps per 100 um of routed
trunk from the south end in release run 1.2. The flow's repeater spacing of 80 um at most
(``repair_design -max_wire_length``) was kept.

Review of the changed design
----------------------------

One review hunted faults across fill, lookup, select, write-back, overflow, reset, BIST and scan shift
in the changed RTL, with a probe that checked every cycle that no bank's credit exceeded its free slots
and that no free was still on its way at an occupancy sample, over all twelve bench runs and two new
directed cases. It found no fault in the changes. It found one serious fault present since release
1.0 (review entry R54): a BIST of one to three cycles left a clock-gated bank uncleared or let the fill
in while the banks rewrote their index. ``644e751`` holds ``bist_active`` for at least six cycles; the
``bist`` run now holds the short cases and fails on the RTL before the fix. A related case, a path
started while ``fill_ready`` is still high after a very short pulse, loses its first beat; the interface
already abandons such handshakes, and the bench waits for ``fill_ready`` to fall (R55). Minor points:
``lookup_overflow`` now changes seven edges after the last write-back handshake (the interface allows
eight), and the scan chains through the new registers are one flop longer.

``make signoff`` at ``4d07a61``
-------------------------------

``make signoff`` ran in a fresh clone at ``4d07a61`` with an empty ``build/`` (bank stages on 6 threads,
the top's on 8).

====================== ========================================================================
step                   result
====================== ========================================================================
bank, synthesis to     route 1,736 s, ECO 653 s; the flow's final report: setup +15.3 ps at SS,
views                  hold +5.5 ps at FF
bank sign-off          SIGNOFF PASS, 28 checks: setup +13.8 ps at SS, hold +6.6 ps at FF (the
                       figures of the partition split record's first trial), 16.85 mW; power
                       windows 17.6 and 9.8 mW; with ``--release`` (own output folder, same
                       ``build/``) SIGNOFF PASS, 29 checks
top, synthesis to the  placement 473 s, clock tree 415 s: setup +31.2 ps at SS, hold +9.6 ps at
clock tree             FF in the flow, register latencies 431.9 to 476.9 ps at SS
top, route stage       global route 0 overflow after 34 extra iterations; setup -1,566.0 ps at SS
                       before repair (a write-back chain net of 130 fF); repair buffered 2,612
                       nets (4,911 buffers) and sized 2,188 cells, leaving -160.0 ps at SS
                       (``u_fill.credit_total[7]_reg``); hold repair then stopped on routing
                       congestion (GRT-0232), before detailed routing
top sign-off and own   no layout to judge: the top's sign-off failed on every layout check, the
checks                 own checks that read layouts or sign-off reports failed for want of them
                       (the port register check on the netlist passed, 1,072 bits); ``make
                       signoff`` exited with 2 after 4 h 22 min
====================== ========================================================================

The failed top run's ``--record`` left only its synthesis cell count, so ``runs/signoff.csv`` keeps
release run 1.2's top rows and takes this run's bank rows.

Where the cells went. The placed top of this run, against the boxes (lowest to highest y in um, and
the median):

======================================== ===================== =========================
group                                    y range               median
======================================== ===================== =========================
insertion registers (box)                198.2 to 208.7        203.3
fill port registers                      2.7 to 210.3          172.0
``fill_ready``, ``ready_sampled``        209.2 to 219.2
credit registers                         205.5 to 229.5        220.9
write-back return registers              79.1 to 162.5         127.2
lookup beat registers                    221.9 to 278.9        251.4
======================================== ===================== =========================

Global placement had drawn the fill port's registers, ``fill_ready`` and the credit adders toward the
insertion registers, since each port register has one load and one driver and the timing-driven
placement saw no reason to keep it at the pin. The fill port's paths from the south pins then ran half
the die height, and the middle of the spine carried the insertion trunk, both read chains and the fill
logic together. The fill port's registers and ``fill_ready`` are now held in the south band beside the
fill pins too (R57).

Trial: fill port registers held in the south band
-------------------------------------------------

The top was then rebuilt in the working checkout from synthesis to the route stage, on the same bank,
with the fill port's registers, ``ready_sampled`` and ``fill_ready`` held in a box of the south band
beside the fill pins (8 threads).

=============================== ======================================= =============================
figure                          ``make signoff`` at ``4d07a61``         trial
=============================== ======================================= =============================
fill port registers, median y   172.0 um                                8.4 um
``fill_ready``                  219.2 um                                3.2 um
credit registers, median y      220.9 um                                215.2 um
placement, setup at SS          not recorded                            -7.1 ps (ideal clocks)
clock tree, setup / hold        +31.2 / +9.6 ps                         +24.9 / +10.2 ps
global route                    0 overflow after 34 extra iterations    0 overflow after 34 extra
                                                                        iterations
setup at SS before repair       -1,566.0 ps                             -1,142.5 ps
worst path before repair        write-back chain net of 130.2 fF        ``ins_data[155]`` behind a
                                                                        clock trunk stage of 81.8 fF
                                                                        (384.9 ps)
after repair                    -160.0 ps (``credit_total``)            not reached: repair_design on
                                                                        global routes was stopped at
                                                                        06:38 after about 50 minutes
=============================== ======================================= =============================

The port registers stayed at the pins, and the trial's setup before repair improved, but global routing
needed as many extra iterations as before and now detoured the clock trunk at the south end of the
spine, where the fill's 339 port registers and their trunk turn up into the spine beside it. The cause
common to both runs is the wire count: the south half of the spine carries the fill twice, from the port
registers up to the insertion registers and from them down to pairs 0 and 1, about 320 vertical wires
more than in release 1.2, in a spine of 45 um that the die area limit (105,500 um2, 105,168 um2 used)
does not let grow. Global routing resolves the overflow only by long detours, which repair then has to
buffer.

Trial: insertion registers back at the south end
------------------------------------------------

A second trial took the insertion registers' box out and kept every other change of the current
commit (fill port registers in the south band, status stages and BIST copies beside their pairs, the
bank of ``4d07a61``), through the clock tree on 8 threads in a checkout of its own. Placement put the
insertion registers at the south end (median 11 um up the die, 90% below 53 um), as in release 1.2.

================================ ====================== ======================
figure                           insertion registers    insertion registers
                                 in the middle          at the south end
================================ ====================== ======================
clock tree, setup / hold (flow)  +24.9 / +10.2 ps       +29.3 / +9.3 ps
global route of the clock-tree   34 extra iterations,   5 extra iterations,
database                         1,184,066 um,          951,684 um,
                                 usage 34.3%            usage 27.9%
partition budget on the clock-   (``4d07a61``)
tree database (estimates)
``ins_`` setup at SS             +288.1 ps              +193.2 ps
``ins_`` hold at FF              +19.8 ps               +3.7 ps
``rd_`` setup at SS              +143.2 ps              +86.7 ps
``scan_`` inputs setup at SS     passes                 -86.5 ps at
                                                        ``u_bank1/scan_in[1]``
route stage, setup at SS on      -1,142.5 ps            -1.5 ps
global routes before repair      (trial at the current
                                 commit)
================================ ====================== ======================

With the split budget the bank now signs off with, the south end leaves the insertion trunk +193.2 ps
at this stage, and global routing converges as it did in release 1.2. Its route stage then read -1.5 ps
of setup at SS on global routes before any repair, and its repair there ended at +30.1 ps of setup
(against its 30 ps margin) and +12.0 ps of hold, by repair's own figures. The run was stopped at the end
of the session, before its incremental global route and detailed routing. The one miss is the BIST length
counter of R54, which ``1e03ca0`` stitched into chain 1 of banks 1, 3 and 5: its flops sit beside the
BIST controller at the north end, so their wires to the south banks' scan inputs cross the die. The
current commit stitches them into chains 1 to 3 of ``u_bank7`` instead (not yet run). The trial's
global route ran without the route stage's repair, and the partition figures rest on placement
parasitics with none on the clock nets.

Top at ``a8a7d8a``: insertion registers at the south end
--------------------------------------------------------

``a8a7d8a`` takes the insertion registers' box out of the committed flow and keeps the fill port's box.
The top ran from its floorplan on the bank of ``4d07a61`` (whose inputs are unchanged), 8 threads:

* Scan stage: chains 0 to 39 within 1,100 flops; the BIST counter's three flops ahead of
  ``u_bank7/scan_in[1]`` to ``[3]``.
* Clock tree: setup +32.3 ps at SS, hold +9.3 ps at FF (the flow's figures).
* Partition budget on the clock-tree database (placement parasitics, none on the clock nets; a scratch
  copy of the check that skips its test for unannotated clock nets): every group passes, ``scan_``
  inputs now +256.4 ps at ``u_bank7/scan_in[1]`` and +3.8 ps of hold at FF (``u_bank0/scan_in[3]``);
  ``ins_`` +193.2 ps setup and +3.7 ps hold at FF, ``rd_`` +86.7 ps, ``req_`` +189.1 ps, ``sel_``
  +261.2 ps, ``stat_`` +326.4 ps, ``bist_`` +241.2 ps.
* Route stage: global route after 4 extra iterations (945,455 um, no overflow), setup -2.0 ps at SS
  before repair; repair buffered 2,274 nets (2,649 buffers) and reached +30.5 ps of setup and +12.0 ps
  of hold with 143 hold buffers. The incremental global route after detailed placement then reported
  no overflow, but setup fell to -1,887.5 ps at SS, at ``u_fill.port_data[162]_reg``: the net from the
  hold buffer on ``fill_data[162]`` into its input buffer carries 89.8 fF (566 ps for an HB4xp67),
  although every cell of the path lies within 20 um. The next paths are fill inputs and insertion
  register inputs of the same corner. The stage stopped at its gate, before detailed routing.

Cell density of the placed-and-repaired database in 10 x 4 um bins: 90 to 99% over x 70 to 100 um, y
4 to 12 um, the box that held the fill port's registers (x 72 to 106, y 2.7 to 16.2), where the
insertion registers, the input buffers and the hold buffers of the fill port now sit too. The box
places its group at full row density over its rows; with the insertion registers in the middle, the
port registers had that corner to themselves. The rows over the fill pins left the incremental route
no room for the new buffers' nets, so they were detoured. ``661c83d`` takes that box out, as release
1.2 had none; the status stages and BIST copies (one flop a box) stay held (review entry R58).

``make signoff`` at ``661c83d``
-------------------------------

``make signoff`` ran once from a fresh clone at ``661c83d`` with an empty ``build/`` (bank on 6
threads, top on 8): 5 h 33 min, exit 2. The bank's inputs are those of ``4d07a61``, so it came out as
before. The top's flow figures, in the order of its stages:

* Route stage: global route after 4 extra iterations (943,045 um, no overflow), setup -10.2 ps at SS
  before repair; after repair and the incremental global route +19.2 ps of setup and -3.1 ps of hold at
  FF, no overflow; detailed routing with 0 violations (5,305 s). Routed: setup +1.5 ps at SS, hold
  -13.0 ps at FF, 136 pins over the flow's 100 ps slew target; the clock reaches the registers at 511.6
  to 583.8 ps at SS.
* ECO round: 26 buffers for slew, setup by sizing to +13.8 ps (the round's estimate), 193 hold
  buffers, 219 nets rerouted. Its route stopped on ``u_writeback.u_buffer.header_leaf[2][6]_reg/SE``
  and then on ``u_writeback.u_buffer.data[3][233]_reg/D`` (DRT-1231) and routed in its third session.
* Final database: setup -6.5 ps at SS (``u_bank6/rd_kind`` into the clock gate ``_29086__clone_1``
  of the write-back return registers), hold +11.1 ps at FF, 169 pins over the flow's slew target.

Sign-off of the levels:

======================== ==============================================================================
level                    result
======================== ==============================================================================
``stash_bank``           SIGNOFF PASS, 28 checks (setup +13.8 ps at SS, hold +6.6 ps at FF)
``helene_stm``           SIGNOFF FAIL, 25 checks passed. ``equiv`` and ``rtl``: 15 of 3,544 macro inputs
                         differ, each a bank scan input behind one of the chain stages that the scan
                         stage puts ahead of it (status stages, BIST enable copies, BIST counter; review
                         entry R53), since with ``scan_en`` at 0 the pin then carries that flop's
                         functional value, where the RTL has the scan port stage. ``slack``: -6.5 ps at
                         SS, 2 endpoints. ``electrical``: 3 pins over 320 ps at SS, worst
                         ``hold49055/A`` (516 ps) and ``_27046_/B2`` (478 ps), both on net ``_05305_``,
                         which the ECO route laid over 141.5 um for 14.9 um between its pins
======================== ==============================================================================

Own checks on these layouts: four-state, port registers (1,072 bits), SLVT share (1.45% of the top,
0.35% of both levels), scan map and scan shift (40 top chains and the bank's four), the views, IR sum
(0.846% VDD, 0.936% VSS) and idle power (13.1%) pass. The clock tree check passes on insertion (511.4
to 585.1 ps at SS) and skew (73.7 ps) and fails on clock slew: 105.8 ps at SS at the input of
``clkbuf_leaf_20_clk_1_registers_out_regs``, 42 um from its driver, and 79.1 ps at the input of
``clk_tap_0_1`` (75 ps allowed). Flat timing fails setup by 5.2 ps at SS in func and bist, on the
same path; hold passes (+11.1 ps at FF). The partition budget check passes in func and bist, setup at
SS and hold at SS and FF, at every bank instance in R0 and MY, for every group but ``rd_`` setup:

========== ========= ============================= ============================= =========================
group      direction setup SS                      hold SS                       hold FF
========== ========= ============================= ============================= =========================
``ins_``   input     +27.0 (``u_bank6/ins_addr``)  +38.8                         +4.6 (``u_bank0/ins_data``)
``req_``   input     +15.3 (``u_bank0/req_addr``)  +57.5                         +12.7
``sel_``   input     +122.0                        +46.2                         +4.1 (``u_bank0``)
``bist_``  input     +191.4                        +100.2                        +49.9
``scan_``  input     +79.7                         +41.7                         +14.6
``clk_en`` input     +295.5                        +83.1                         +39.7
``rst_n``  input     +104.4                        +79.8                         +30.0
``rd_``    output    -23.4 (``u_bank6/rd_kind``)   +84.4                         +51.8
``stat_``  output    +311.7                        +88.8                         +54.7
``sel_``   output    +324.6                        +48.9                         +53.4
``bist_``  output    +162.4                        +146.0                        +90.8
``scan_``  output    +288.5                        +30.5                         +29.2
========== ========= ============================= ============================= =========================

The ``rd_kind`` miss is the same path as the setup miss: ``rd_kind`` of ``u_bank6`` (pair 3, the
north end) reaches the enable of the clock gate of the write-back return registers at the south end
through five BUFx12f, an AO222, an AO21 and an OR3, and a clock gate's check comes at its own clock
pin (426.9 ps at SS), about 155 ps ahead of the registers it gates. The bank's budget for
``rd_kind`` needs that path 23.4 ps faster, that is +16.9 ps of flat slack where the flat timing has
-6.5 ps. Delaying the gate's clock, as the ECO round does for a gate whose enable still misses, is
barred here: the registers behind the ``_29086_`` gates are clocked at up to 583.5 ps, so one delay
buffer (about 25 ps) takes them past the 595 ps insertion limit.

Fill trunk delay, from the routed flat timing of this run. The latest ``ins_`` arrival at each pair's
banks at SS (clock launch at the insertion registers at the south end included):

========== ================= ===============
pair       y of pair centre  latest ``ins_``
========== ================= ===============
0          61.6 um           938.1 ps
1          156.6 um          1,004.7 ps
2          251.6 um          1,117.7 ps
3          346.7 um          1,236.1 ps
========== ================= ===============

Over the three pair pitches (285.1 um) that is 298 ps, 104.5 ps per 100 um of trunk (70, 119 and 125
ps per 100 um from pitch to pitch; release 1.2: about 130 ps per 100 um, read from the margins). The
route stage places repeaters at most 80 um apart (``repair_design -max_wire_length 80``); with the
bank's split budget the trunk keeps +27.0 ps at the north pair, so no repeater plan beyond that one is
needed.

DRT-1231 (review entry R56). In this run's route stage database and in the ECO round's edited
database, the cells within one row and 0.6 um of the two flops are the same cells in the same places:
``hold45161``, which abuts the side of ``header_leaf[2][6]_reg`` where its SE pin lies, was placed by
the route stage's hold repair, not by the round. So the round's new cells are not what blocks the
pins. Both pins had access points in the route stage's detailed route, and in the third ECO session,
with their nets unrouted, they routed. The cause inside the router's pin access of an ECO route was not
found.

Top at ``92db78f``: second ECO round
------------------------------------

``92db78f`` gives the top's ECO stage a second round on the first round's routed database, timed with
parasitics extracted from it in a session of their own, and moves tree buffers whose input edge is over
70 ps at SS half way to their driver. The ECO and finish stages then ran again in the working checkout
on the routed database of ``make signoff`` at ``661c83d`` (8 threads, 104 min for both).

A trial of the second round alone, on the first round's database of that run, also moved the tap
``clk_tap_0_1`` (79.1 ps at its input) half way to its branch buffer: ``u_bank1``'s clock pins then came
66 ps later (macro clock latency 451.7 ps against 385.9), and the finished trial read -27.0 ps of setup
at SS, -32.0 ps of hold at FF and 619.0 ps of insertion. The trial was stopped there, and the rule
keeps the trunk's own cells (``clk_*``) in place; in the same trial the six leaf buffers it moved came
to 32.6 to 33.2 ps at their inputs and 39.2 ps or less at their registers.

====================================================== ========================== ========================================================
figure (flow, at SS unless stated)                     one round (``661c83d``)    two rounds (``92db78f``)
====================================================== ========================== ========================================================
round 1: leaf buffers moved                            none                       six (``clkbuf_leaf_*_clk_1_registers_out_regs``)
round 1: slew and hold buffers                         26 and 193                 26 and 193
round 1 routed: setup, hold FF                         -6.5 ps, +11.1 ps          -6.6 ps, +11.1 ps
round 2: slew buffers, cells resized, hold buffers     none                       26, 7 and 3; 28 nets rerouted, routed in one session
final: setup, hold FF                                  -6.5 ps, +11.1 ps          +28.4 ps, +12.0 ps
pins over the flow's 100 ps slew target                169                        79
clock to registers                                     511.4 to 583.5 ps          511.5 to 583.5 ps
====================================================== ========================== ========================================================

Sign-off and own checks on the layout at ``92db78f``:

======================== ==============================================================================
run                      result
======================== ==============================================================================
``helene_stm``           SIGNOFF FAIL, 26 checks passed (``signoff run signoff/helene_stm.toml -j 6
                         --record``, 71 min). ``slack`` and ``electrical`` now pass: setup +28.4 ps at SS,
                         hold +7.6 ps; port skew 23.8 ps at SS (50 ps allowed), register clock slew 34.8 ps
                         at TT. Bench 16 of 16 items (400 cycles per access, no bubble, lookup 9 cycles,
                         BIST 1,303 cycles); gate simulation 24 of 24; mutants 29 of 30 and 17 of 20, the
                         four survivors of the kinds in the run record "Mutant check"; coverage 99.6% of
                         lines and 99.3% of branches; DRC and LVS pass. Fails: ``equiv`` and ``rtl`` on
                         the 15 bank scan inputs alone (R59), and ``levels``, because the bank's sign-off
                         run in this build folder had been copied from ``make signoff`` at ``661c83d``,
                         whose bank GDS has other date lines than this build's (database and netlist
                         equal). For the same reason ``power`` counted no bank power (10.56 mW, the figure
                         in ``runs/signoff.csv``).
``stash_bank``           SIGNOFF PASS with ``--release``, 29 checks, on this build's bank (its inputs those
                         of ``4d07a61``): setup +13.8 ps, hold +6.6 ps; mutants 26 of 30 and 15 of 20.
top, partial             ``signoff run signoff/helene_stm.toml --only levels,power,ir`` once the bank's
                         ``--release`` run had judged this build's bank GDS: ``levels`` passes; power
                         145.3 mW (each bank at the 16.85 mW of its run); IR drop 0.53% on VDD, 0.59% on
                         VSS (SIGNOFF PARTIAL, as any ``--only`` run). Load and idle windows: 146.32 and
                         141.08 mW.
======================== ==============================================================================

The own checks on this layout and the bank's: four-state, port registers, SLVT share (0.35% of both
levels, 1.47% of the top), flat timing (setup +19.2 ps at SS, hold +11.4 ps at FF and +34.9 ps at SS, in
func and bist), scan map and scan shift, the views, and the partition budget pass; IR sum (0.844% on VDD, 0.936% on VSS, with the top figures of the partial run) and idle power (13.1%, 6.39 of 48.9 mW) pass too. The
clock tree check passes on insertion (511.5 to 585.2 ps at SS) and skew (73.8 ps at SS, 64.2 ps at TT,
58.5 ps at FF) and fails on clock slew at SS only: 79.3 ps at ``clk_tap_0_1/A`` (72.5 ps at TT, 69.8 ps
at FF; 75 ps allowed). The partition budget's least margins, every bank instance in R0 and MY, func and
bist:

========== ========= ============================= =========== ============================
group      direction setup SS                      hold SS     hold FF
========== ========= ============================= =========== ============================
``ins_``   input     +26.9 (``u_bank6/ins_addr``)  +38.6       +4.4 (``u_bank0/ins_data``)
``req_``   input     +1.3 (``u_bank0/req_addr``)   +57.5       +12.7
``sel_``   input     +121.9                        +46.2       +4.0 (``u_bank0``)
``bist_``  input     +191.5                        +100.2      +49.9
``scan_``  input     +79.7                         +41.5       +14.5
``clk_en`` input     +310.7                        +83.1       +39.7
``rst_n``  input     +104.7                        +79.8       +30.0
``rd_``    output    +8.0 (``u_bank0/rd_hit``)     +84.4       +51.7
``stat_``  output    +311.9                        +88.5       +54.8
``sel_``   output    +324.5                        +48.9       +53.4
``bist_``  output    +162.6                        +146.0      +90.8
``scan_``  output    +287.5                        +30.5       +29.3
========== ========= ============================= =========== ============================

``req_`` has 14.0 ps less setup margin than on the one-round layout (+15.3 ps); the paths of
``req_addr[23]`` were not read. The read rows' slices keep 29 pins over the flow's 100 ps slew
target (up to 291.3 ps at ``g_read_row[1].u_read_join/g_return_slice[9].u_slice/_09_/C``), all under
sign-off's 320 ps: their nets in read row 1 run 2 to 3 times their pin spread (186.5 um for 65.9 um
behind a ``BUFx6f``), and a ``repair_design`` on the routed database of ``661c83d`` (a scratch session)
left them as they were while it buffered 68 other nets.

Top at ``f5feac2``: chain stages behind the bank's scan output
--------------------------------------------------------------

``f5feac2`` moves the 15 block chain stages of the scan stage (eight status stages, four BIST enable
copies, three bits of the BIST length counter) from ahead of the bank's scan input to behind its scan
output. Each takes the bank's ``scan_out`` pin at SI, and the chain's ``scan_out_stage`` becomes a scan
flop that takes the stage at SI, so every bank pin keeps the driver it has in the RTL (R59). The same
commit gives each trunk tap leg its own driver: the branch's last buffer drives the lower tap and a twin of
it on the same input the upper one (R61). In the working checkout the bank's scan stage ran again and wrote
the same database byte for byte, so nothing else of the bank ran again; the top ran from its scan stage
(8 threads: clock tree 569 s, route 5,875 s, ECO 4,063 s, finish 173 s). A trial of the scan stage on the
placed top, traced by the scan map and simulated by the scan shift script, shifted all 40 chains first.

Sign-off of that layout (``signoff run signoff/helene_stm.toml -j 9 --record``, 51 min): SIGNOFF FAIL, 28
checks passed. ``equiv`` and ``rtl`` now pass (3,544 of 3,544 macro inputs), and their pending rows were
removed, since sign-off fails a pending row under which nothing fails. It fails ``slack`` on hold at FF
alone:

.. code-block:: text

   fail hold/func/FF: -0.005937 ns (at least 0), fill_data[174] to u_fill.port_data[174]_reg/D;
        35 of 19347 endpoints miss, by 0.07025 ns in all

The other figures: setup +7.8 ps at SS, port skew 30.7 ps at SS (50 ps allowed), power 145.3 mW, IR drop
0.52% on VDD and 0.59% on VSS, bench 16 of 16 items, gate simulation 24 of 24, mutants 29 of 30 and 17 of
20, coverage 99.6% of lines and 99.3% of branches, DRC, LVS and ``levels`` pass.

The flow had read +12.0 ps of hold at FF on the same database. An input's early delay counts from the
register that ``at_mean_arrival`` picks, the one nearest the mean arrival at every corner loaded. The
flow's sessions load SS and FF and picked ``u_writeback.u_buffer.data[10][177]_reg``; sign-off, one corner
a session, picked ``sel_grant_mask[18]_reg`` at FF, 29.2 ps earlier there. The fill inputs' registers
hang on the late tree of pair 0 (382.8 ps at FF against the reference's 331.8 ps), so their hold went
below zero. In a scratch session on the final database, the early delays lowered by that distance gave
-9.7 ps at ``u_fill.port_data[174]_reg/D``, 3.8 ps below sign-off's figure, since the distance is taken
between mean-of-edge arrivals. Flat timing agrees with sign-off (-5.0 ps at FF in func and bist).

The own checks on this layout: partition budget passes at every bank instance in R0 and MY, in func and
bist, setup at SS and hold at SS and FF; four-state, port registers, SLVT share (1.60% of the top), views,
scan map and scan shift (40 chains) pass. Flat timing fails hold at FF as above (setup +9.7 ps at SS). The
clock tree check fails at SS on two figures: insertion 596.5 ps against 595 at the write-back buffer's
gated group ``data[0]`` (skew 96.7 ps), and clock slew 77.7 ps at ``clk_branch_south_2/A``. The twin
moved the slow edge one stage up the south branch: ``clk_branch_south_1`` now drives four buffer inputs
(the pair 0 and pair 1 gate roots and both branch ends).

Top at ``c2d6dd5``: hold at the ports in the ECO round
------------------------------------------------------

``c2d6dd5`` lowers the early delay of the 439 inputs timed against ``clk`` in each ECO round by the
distance between the SDC's reference register with both corners loaded and sign-off's at FF (29.2 ps in
round 1, 29.1 ps in round 2), before the round's figures and hold repair. The top's ECO and finish stages
ran again in the working checkout on the route stage's database of ``f5feac2`` (8 threads, ECO 4,799 s,
finish 188 s).

=============================================== ===================== =====================
figure                                          ``f5feac2``           ``c2d6dd5``
=============================================== ===================== =====================
round 1: hold buffers                           174                   277
round 1 routed: setup SS, hold FF (flow)        +1.7 ps, +12.0 ps     +1.6 ps, +12.0 ps
sign-off ``slack``                              fails, hold -5.9 ps   passes, 45 of 45 items
flat timing: setup SS, hold FF                  +9.7 ps, -5.0 ps      +8.9 ps, +10.5 ps
partition budget: least setup, least hold FF    ``rd_`` +14.4, +3.9   ``rd_`` +14.2, +3.9
=============================================== ===================== =====================

The flow's figures at round 1 of ``c2d6dd5`` already count the lowered delays, so its +12.0 ps is the
margin that sign-off's reference leaves. The top's sign-off run on this layout (``signoff run
signoff/helene_stm.toml -j 11 --record``, 41 min, recorded in ``runs/signoff.csv``) gives:

.. code-block:: text

   SIGNOFF PASS helene_stm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +7.0 ps at SS, hold +10.5 ps at FF, power 145.3 mW, and ``equiv``, ``rtl``, ``levels``, ``drc``,
``lvs``, bench, gate simulation, mutants and coverage pass. The partition budget check passes at every
bank instance in R0 and MY, in func and bist (``runs/partition_budget.rst``), and flat timing passes in
func and bist at SS and FF. The clock tree check still fails at SS: insertion 596.6 ps against 595 and
clock slew 77.7 ps at ``clk_branch_south_2/A`` (pending row). Not run on this layout: ``--release``,
the load and idle power windows, IR sum, idle power, scan map and scan shift (the ECO changed no scan
connection), and ``make signoff`` end to end.

Top at ``139130d``: the gates' roots behind a twin, ``make signoff`` from an empty build
----------------------------------------------------------------------------------------

At ``c2d6dd5`` the branch buffer ``clk_branch_south_1`` drove its branch's two ends and pair 0's gates
root, three buffer inputs 47 um away, and its routed net gave 77.7 ps of clock slew at SS at those
inputs; the same drawing in the north half routed to 46.6 ps. The south half's bank pins came 20 to 25
ps later than the north half's once routed (378 and 370 ps against 358 and 352 ps at SS), so the gated
groups of pair 0 reached 596.6 ps. ``139130d`` hangs each half's gates roots on a twin of the branch
buffer (same input, same place), so that the branch buffer drives the branch ends alone; the number of
stages is unchanged (review entry R61).

``make signoff`` ran at ``139130d`` in a fresh clone with an empty ``build/`` (bank stages on 6 threads,
top on 8):

====================== ========================================================================
step                   result
====================== ========================================================================
bank, synthesis to     as at ``661c83d``: the flow's final report setup +15.3 ps at SS, hold +5.5 ps
views                  at FF (route 1,085 s, ECO 442 s on this machine); sign-off ``SIGNOFF PASS
                       stash_bank``, 27 passed; power windows 17.6 and 9.8 mW
top, clock tree        bank pins 276.0 to 280.7 ps at SS (estimate), registers 420.7 to 469.0 ps;
                       setup +25.8 ps at SS, hold +7.8 ps at FF (358 s)
top, route             global route 0 overflow, setup +16.5 ps at SS, hold +4.2 ps at FF; detailed
                       route 0 violations (2,825 s). Routed: bank pins 349.9 to 365.0 ps at SS (pair
                       0 364.0 and 365.0, pair 3 349.9 and 350.7), setup -3.9 ps at SS, hold -12.1
                       ps at FF
top, ECO               round 1: the route stopped on three pins in three sessions (DRT-1231, R56) and
                       routed in the fourth; routed setup -13.0 ps at SS, hold +3.8 ps at FF. Round
                       2 routed in one session. Final database: setup +12.1 ps at SS, hold +11.7 ps
                       at FF (3,027 s)
own checks             clock tree passes at SS, TT and FF in func, bist and shift: insertion 482.2
                       to 571.4 ps at SS (595 allowed), skew 89.2 ps (100 allowed), clock slew 74.4
                       ps at ``clk_branch_north_1/A`` (75 allowed). Flat timing passes (setup +19.2
                       ps at SS, hold +11.7 ps at FF); the partition budget passes at every bank in
                       R0 and MY, func and bist (least setup ``rd_valid`` of ``u_bank0``, +2.0 ps);
                       SLVT 1.55% of the top; port registers (1,072 bits), four-state, scan map and
                       scan shift (40 top chains, 4 bank chains) pass
top sign-off           ``electrical`` fails on one pin: 570.8 ps of slew at SS against 320 ps at
                       ``g_read_row[1].u_read_join/g_return_slice[9].u_slice/_09_/C``. ``slack``
                       passes (45 of 45), and so do placement, size, structure, grid, design,
                       equiv, crossings, lvs, rtl, parasitics, corners, macros, power, coverage,
                       bench (16 of 16), exceptions, clocks, constrained, ir, sdc, routing and
                       gatesim (24 of 24). The run was stopped there, before ``drc`` and the
                       mutants, so ``make signoff`` at ``139130d`` did not finish
====================== ========================================================================

The twin took the bank pins of the south half from 378 and 370 ps to 365 and 356 ps, and the insertion
from 596.6 to 571.4 ps. The slowest clock edge is now ``clk_branch_north_1/A`` at 74.4 ps, 0.6 ps
inside the limit: the trunk's middle buffer drives the two branch buffers and their two twins, 47 um up
and down the spine.

The electrical miss is the route stage's own net: its long-wire ``BUFx10`` ``wire48396`` stands 4 um from
its driver in read row 1's return slice 9 and drives one ``AO221x1`` input 74 um away over 53.7 fF of
routed wire (574.2 ps at SS already at the route stage). ``repair_design`` plans its repeaters on a
Steiner estimate of the net, and neither ECO round touched it (review entry R63).

ECO again at ``6b6f67e`` and ``21223ec``
-----------------------------------------

The top's ECO and finish stages ran again in the same build (8 threads), from the route stage's database
of ``139130d``; nothing ahead of the ECO stage changed.

=============================================== ===================== ===================== =====================
figure                                          ``139130d``           ``6b6f67e``           ``21223ec``
=============================================== ===================== ===================== =====================
ECO rounds                                      2                     3                     3, with routed long
                                                                                            nets split
round 1 routed: setup SS, hold FF (flow)        -13.0, +3.8           -13.0, +3.8           +2.8, +3.8
nets split for routed slew over 250 ps          none                  none                  3, 1 and 0 in rounds
                                                                                            1 to 3
final: setup SS, hold FF (flow)                 +12.1, +11.7          +12.1, +12.1          -41.8, +12.0
slowest pin, slew at SS                         570.8 (sign-off)      570.1 (scratch STA)   225.8 (scratch STA)
ECO stage                                       3,027 s               3,230 s               3,458 s
=============================================== ===================== ===================== =====================

Hold at FF in the rounds' own figures counts the early input delays lowered to sign-off's reference (R62).
The third round of ``6b6f67e`` started from the same database as the second round's end and left the
slice pin as it was (570.1 ps): its ``repair_design`` did not see the detour either. At ``21223ec`` each
round splits such nets: the first round split the slice pin's net (574.2 ps), a return slice's 259.2 ps
and a slice's 252.7 ps, and the second split ``wire49521``, a net of the first round's that had routed to
690.0 ps. The slice pin reads 42.4 ps on the final database and the slowest pin 225.8 ps. But the third
round estimated +12.0 ps of setup at SS before its route, and the routed database reads -41.8 ps (TNS
-107.8 ps), from ``u_writeback.head[1]_reg`` to ``wb_data[59]_reg``: the path crosses three ``BUFx16f``
that the rounds' ``repair_design`` added on the write-back head's select tree (``wire49181``,
``wire49502``, ``wire49530``, 34 loads on the last), and ``_26486_`` behind it takes 119.8 ps. A
round times the nets that it changes as if they had no wire (EST-0027), and no round times the last
round's route, so that layout misses setup and is not signed off. Its sign-off run (``signoff run
signoff/helene_stm.toml -j 9 --record`` in the same clone, whose pending list still had only the clock
tree row) fails ``slack`` alone: setup -41.8 ps
at SS in func and bist, 5 of 19,354 endpoints; ``electrical`` passes (19 of 19), and so do placement,
size, structure, grid, crossings, design, equiv, parasitics, macros, rtl, bench (16 of 16), corners,
lvs, coverage, power, exceptions, clocks, constrained, sdc, routing, ir and gatesim (24 of 24). The run
ended:

.. code-block:: text

   SIGNOFF FAIL helene_stm (not signed off): 27 passed; failed: slack; not applicable: lock, frozen,
   antenna, rebuilt, faults, record

``drc``, the mutants, ``levels`` and ``goals`` pass too; hold +6.6 ps at FF, power 145.4 mW. Its
``--record`` figures were not taken into ``runs/signoff.csv``, which keeps the top rows of ``c2d6dd5``,
the last top run with SIGNOFF PASS.
The own checks on it: clock tree, partition budget, scan map, views and the rest pass; flat timing
fails on the same setup paths.

A fourth round, in a scratch session on that final database (``ECO_ROUND=4`` in a folder of its own, 6
threads, the committed scripts of ``21223ec``): it split no net, swapped the threshold voltage of 47
cells and upsized one, and its route ended with 0 violations and no stop. Extracted and timed at SS and
FF in a scratch session: setup +12.0 ps at SS, hold +12.0 ps at FF (the SDC's early delays, not lowered
to sign-off's reference), the slowest pin 225.8 ps. The round ran because the flow's 100 ps slew target,
which the read rows' slices miss in every round, counted as a miss, so every round ran and none timed
the last round's route. The ECO stage now runs rounds until a round's start meets sign-off's bars
(setup and hold, capacitance and fanout, load pins over 250 ps, the clock edges), at most five; on the
scratch round's database a fifth round found nothing to repair and ended the stage.

ECO at ``7818a39``: rounds until met
------------------------------------

The top's ECO and finish stages ran at ``7818a39`` (8 threads) in a copy of the same build, from the
route stage's database of ``139130d``. Rounds 1 to 4 split three, one, no and no nets; the first round's
route stopped three times on the same pins (R56) and routed in the fourth attempt; the fourth round
sized 48 cells; the fifth round's start met every bar (setup +12.0 ps at SS, no load pin over 250 ps, no
capacitance miss) and ended the stage (4,199 s). The flow's final report: setup +12.0 ps at SS, hold
+12.0 ps at FF. Sign-off on that layout, ``signoff run signoff/helene_stm.toml --only slack,electrical
-j 7`` (own output folder): ``electrical`` passes (19 of 19) and ``slack`` passes its 45 timing items,
setup +26.4 ps at SS and hold +5.3 ps at FF; it failed only the pending row ``helene_stm:slack``, under
which nothing failed any more, and that row is removed. A whole sign-off run and the own checks on this
layout were started at the end of the session; their results are not part of this record.

``make ci`` passed 9 of 9 steps at ``139130d`` in a fresh clone with an empty ``HOME``. The bank's
``--release`` run at ``21223ec`` on the build of ``139130d`` (its inputs unchanged): ``SIGNOFF PASS
stash_bank``, 29 passed.



Open
----

* No layout of the top passes both sign-off and every own check. ``c2d6dd5`` gives SIGNOFF PASS and
  misses the clock tree check (insertion 596.6 ps, clock slew 77.7 ps at SS); ``139130d`` passes every
  own check, the clock tree check among them, and fails sign-off's ``electrical`` on one pin (R63);
  ``21223ec`` repairs that pin and misses setup by 41.8 ps at SS after its last ECO round's route. At
  ``7818a39`` the ECO stage runs rounds until met, and sign-off's ``slack`` and ``electrical`` pass on
  its layout (setup +26.4 ps, hold +5.3 ps); the whole sign-off run, ``--release`` and the own checks on
  that layout are still to be read. A round still times the nets that it changes as if they had no
  wire.
* ``--release`` on the top, and ``make signoff`` to its end at the final commit: the run at ``139130d``
  passed every layout stage of both levels, the bank's sign-off and every own check, and was stopped in
  the top's sign-off after ``electrical`` failed. The bank's ``--release`` passes (29 checks, at
  ``21223ec``, same bank build).
* The clock slew at ``clk_branch_north_1/A`` is 74.4 ps at SS, 0.6 ps inside the constraints' 75 ps: the
  trunk's middle buffer drives both branch buffers and their twins, 47 um away on either side (R61).
* The read rows' slices (R51): the nets over 250 ps are now split by the ECO rounds; pins between the
  flow's 100 ps target and 250 ps remain (225.8 ps at most at ``21223ec``).
* DRT-1231 in the first ECO round (R56): the stops fall on unchanged cells with unedited neighbours and
  move from pin to pin as each stopped net is unrouted; the round's fifth attempt now routes every signal
  net along its guides (clean in a scratch trial). The router's reason is not known.
