Release run 1.2
===============

This record covers what release run 1.1 showed, the changes that followed, the trials that judged them
at the clock-tree stage and after detailed routing, release run 1.2 of both levels, and the rewritten
ECO stage that took the top of release run 1.2 to its final database.

What release run 1.1 showed
---------------------------

Release run 1.1 left the top open on port skew (52.4 ps against 50 ps at SS), and the project's own
clock-tree check and partition budget failing. Reading its databases decided the changes (review
entries R38 to R41):

* Skew through both levels, 149.5 ps at SS: the write-back's return registers were clocked 60 ps late
  on purpose, because the write-back chain crossed the die height in one cycle from the north pair to
  the return registers at the south end; without that skew the spine's registers spanned 444.0 to
  527.7 ps and the banks' 480.2 to 516.6 ps.
* Clock slew 81.3 ps at SS inside every bank: the bank's tree net ``clknet_2_3_0_clk_gated``, one
  ``BUFx12f`` driving eight ``BUFx12f`` about 30 um away. A bank timing session at SS on the release
  bank's final database and SPEF found six clock pins over 70 ps, all on that net; the clock-tree
  stage had estimated it at 56.1 ps.
* Port skew: pair 0's plain group was 11.4 ps short of its aim at the clock-tree stage, less than half
  a delay buffer, so the balance added none; one of its leaves came 20 ps before the group's mean.
* Partition budget, output hold: the bank's SDC let its outputs change at the clock (early output delay
  0), while its output registers hold them 45 ps longer at FF (bank timing session: hold slack of the
  ``rd_`` outputs +45.2 ps at FF, +106.4 ps at SS).

Changes
-------

================================== ==================================================================
commit                             change
================================== ==================================================================
``b988e12``                        bank: the SDC's 75 ps clock-path limit, as at the top, and outputs
                                   held 30 ps past the clock (early output delay -30 ps)
``66c2a54``                        RTL: the write-back chain in two halves that meet at the return
                                   registers in the middle of the spine, in kept 16-bit slices with
                                   their own gates (``stm_read_slice`` takes the beat kind as a
                                   parameter); bench: 16 of 16 items pass, 400 cycles per path
                                   access, no write-back bubble, lookup 9 cycles
``09c3d5d``                        top: leaf trimming after the group balance; the return registers'
                                   useful skew removed; bank: tree nets estimated over 45 ps at SS
                                   split after the tree is built
``327e0a0``                        splits repeated up to three passes; a split root buffer keeps its
                                   copies beside the root gate
``7d14f39``                        CI: pytest from apt where the system's Python refuses pip
================================== ==================================================================

A slew target for the bank's tree builder (``configure_cts_characterization -max_slew 55e-12``) was
the first attempt: the bank's clock-tree stage came out identical to release 1.1 (24,944 cells, the same
latencies), so the setting was replaced by the splits. The first pass of splits added three copies to
the root net, which rose from 35.9 to 67.4 ps (estimate); splitting that net by moving the root buffer
to the centre of its loads then left the root gate's own net at 115 ps. The splits now repeat, and a
root buffer's copies stay beside the gate.

Trials
------

The trial ran the top in a clone of its own on release 1.1's bank views, 4 threads, with the flow's
figures at SS.

=============================== ================================================== ===============
stage                           what it showed                                     decision
=============================== ================================================== ===============
clock-tree stage, leaves on     spine register latencies 414.5 to 466.6 ps (1.1:   taken
plain leaves only               396.9 to 534.0 ps); setup +28.5 ps; the worst
                                return-register path +217.7 ps (1.1: +108.6 ps
                                with the 60 ps of useful skew); three leaves
                                trimmed, the others skipped for the tree
                                builder's dummy loads
dummy loads allowed, inner      12 drivers trimmed, one an inner buffer; 422.6 to  taken
buffers' registers on a chain   471.6 ps
of their own
global and detailed route       0 overflow, +3.6 ps setup at global route;         taken
                                detailed routing converged to 0 markers after 32
                                iterations; spine registers 500.7 to 572.7 ps and
                                bank pins 359.5 to 381.6 ps at SS (flow's
                                extraction)
=============================== ================================================== ===============

The release run
---------------

The run started in a fresh clone beside the repository with an empty ``build/`` at ``b988e12``, the bank
at ``THREADS=6``. The bank's flow was restarted twice at its clock-tree stage as ``09c3d5d`` and
``327e0a0`` changed the tree step (the Makefile keys each stage by the content of its inputs, so only
the scan stage and the stages after it ran again); the clone was at ``327e0a0`` from then on. The top
then ran from synthesis at ``327e0a0`` with ``THREADS=8``. The sign-off runs and the own checks ran as
separate invocations beside each other, not as the single sequence of ``make signoff``.

Bank. The clock-tree stage split four upper nets in two passes (``clknet_2_3_0_clk_gated`` 56.1 ps,
``clknet_2_2_0`` 53.3, ``clknet_2_1_0`` 48.8, then the root net at 67.4 ps with the copies beside the
root buffer, and ``clknet_2_0_0`` 45.3 ps), and a third pass split the root net's copy once more (50.4
ps); the root gate's own net is then the worst, at 57.8 ps (estimate), with register skew 22.1 ps.
Routed, setup was +0.9 ps at SS and 7 nets over the flow's slew target; the ECO round's route left 26
markers and its fallback, a full detailed route, ended with 0. A bank timing session at SS on the final
database and SPEF found no clock pin over 60 ps (release 1.1: six over 70 ps, the worst 81.3 ps).

====================== ========================================================================
run                    result
====================== ========================================================================
bank sign-off          SIGNOFF PASS, 28 checks; setup +20.2 ps SS (output ``scan_out[1]``), hold
                       +10.3 ps FF; output hold +19.1 ps FF against the early output delay of
                       -30 ps; IR 0.32% and 0.35%; clock slew 21.5 ps TT; port skew 6.7 ps;
                       mutants 26 of 30 and 15 of 20; coverage 98.9% and 97.8%; 16.85 mW
bank release           SIGNOFF PASS, 29 checks (lock and record compared as well), at ``790a097``
                       on the same ``build/``
power windows, bank    full load and idle, each PASS for power
====================== ========================================================================

Top. Placement, the clock-tree stage (setup +30.1 ps at SS after repair; spine register latencies
425.2 to 466.8 ps; five drivers trimmed, one an inner buffer) and global routing (0 overflow, +4.5 ps)
ran as in the trial. Detailed routing ended with 0 markers after 79 minutes. Routed, setup was
-27.0 ps at SS (``core_rst_n_reg`` into ``fill_length_event_reg``, across the die height), hold
-7.4 ps at FF, and 180 nets over the flow's slew target of 100 ps; the bank pins came at 365.1 to
373.6 ps at SS, against 315 to 318 ps in release 1.1, and the trunk's stages had 17 to 24 fF of wire
each, against 12 fF. The ECO round buffered 682 nets for slew, resized 42 cells for setup and added
191 hold buffers (858 cells new, resized or moved). Its route stopped twice on a scan flop pin without
an access point (DRT-1231: ``u_writeback.u_buffer.data[3][221]_reg/SE``, then
``data[1][63]_reg/D``). After the second stop the third attempt routed most of the design again
(43,599 markers after its first iteration, 17,504 after its second) and stopped on a third such pin in
its third iteration. The round then fell back to a full detailed route of every signal net (45,712
nets, 53,919 markers after its first iteration). Release 1.1's ECO round (687 cells) had routed at
the first attempt; this round placed 191 hold buffers among the write-back buffer's flops, where all
three pins lay. The routed hold misses that called for them were all there (flow's report at FF):
scan shift paths from one buffer flop to the next in its chain (``data[12][236]_reg`` into
``data[0][214]_reg``, -7.4 ps), whose flops hang on different copies of the buffer's clock gates, and
the return registers into the buffer (``return_data[162]_reg`` into ``data[3][162]_reg``, -5.3 ps),
which release 1.1 clocked 60 ps late. At the clock-tree stage, hold was +9.3 ps at FF after repair
with the top's 12 ps margin; routing moved the gate copies' clocks apart by more than that. Repairing
those paths before routing, with a larger hold margin on them at the clock-tree stage, would keep the
ECO round's hold buffers out of the dense flop region; that was not tried in this run. A timing session
on the run's clock-tree database (FF, placement parasitics) counts 2,068 hold endpoints under 25 ps of
slack: 609 scan inputs and 149 data inputs of the write-back buffer's flops, and 1,310 elsewhere. A
margin of 25 ps on all of them would cost some 1,000 buffers before routing, if one buffer serves two
endpoints as in this run's ECO round (191 for 386); one on the buffer's 758 alone, about 380 (an
estimate by the same ratio, not a run).

The full detailed route did not converge: 53,919, 30,082, 29,625, 21,227, 19,585, then 18,820, 18,540
and 18,483 markers after its eighth iteration (the route stage's own full route had 1,806 at its fourth
and 0 at its eighth). It was stopped at 06:07, about an hour into the fallback.

The top's ECO stage, rewritten
------------------------------

The top's round was then rewritten (the bank keeps ``flow/eco.tcl``, with which its signed-off
database was built; the flow notes describe both) and run on the run's routed database five times, in
clones at each commit, the first on the run's ``build/`` itself and the others on a copy of it (8
threads). Two more starts are not counted: ``bce5ce9`` stopped at once on an instance name with escaped
brackets (fixed in ``b66f73f``), and ``785a1dd`` was stopped after its repair, which still swapped pins. Each change touched only
the ECO stage's inputs, so the stages before it were kept, the bank's with them. The flow's figures
are its final report at SS and FF from its own extraction.

* Round A (``d3bab01``): routes in sessions of their own, repair to the limits (slew margin 0, setup
  10 ps), and the nets of 2,007 cells beside the 244 edited ones rerouted too (4,149 nets). 50 slew
  buffers, 7 resizes, 189 hold buffers. The route stopped on
  ``u_writeback.u_buffer.data[3][221]_reg/SE`` after 4 s and on ``data[9][84]_reg/D`` in its third
  iteration, then routed with 0 markers (3,620 s). Flow: setup -35.6 ps at SS, on the reset path
  across the die, into which repair had put a ``BUFx3`` for the 80 um repeater spacing (+53 ps, timed
  with no wire). Sign-off of that database: 27 checks pass (hold +3.9 ps, port skew, DRC, LVS, IR and
  mutants among them); slack fails on setup (-35.6 ps, 22 endpoints), clocks on one register clock
  pin (``sel_read_slot[4]_reg/CLK``, 90.2 ps at TT against 60 ps, 44 um from its leaf buffer), and
  record on the changed figures. Next (``5262483``): no repeater spacing in the round, no neighbours
  rerouted, setup margin 20 ps.
* Round B (``5262483``): 30 buffers, 28 resizes (24 of them threshold-voltage swaps), 189 hold
  buffers, 255 nets rerouted; stops on ``data[3][221]_reg/SE`` and ``data[1][63]_reg/D``, then 0
  markers (2,080 s). Repair reported every endpoint above +20.9 ps; the flow read -10.8 ps, on two
  clock gates' enables (``u_fill.credit[5][4]_reg`` into ``_29423_/ENA`` and ``_29393_/ENA``). Next
  (``bce5ce9``, ``b66f73f``): swaps of threshold voltage keep their cells and wires; a register clock
  pin over 55 ps at SS moves to the nearest sibling leaf buffer.
* Round C (``b66f73f``): the clock pin moved (96.9 ps at SS; 49.3 um from its buffer before, 23.7 um
  after). The flow read -11.6 ps on the same two enables, whose paths had the same cells as before the
  round and came out 6 ps slower: what repair had counted for them were edits timed with no wire (it
  swapped pins on seven cells). Next (``785a1dd``, ``8409cfa``): setup by sizing and swaps only, with
  pin swaps, cloning and buffering switched off by name (the sequence alone still swapped pins).
* Round D (``8409cfa``): sizing alone (62 cells, 58 of them threshold-voltage swaps) left the two
  enables at -5.4 and -5.1 ps in the routed wires, and the round was stopped in its route, since that
  result was known. Next (``926ee58``): a clock gate whose enable still misses after sizing gets a
  delay buffer ahead of its clock pin.
* Round E (``926ee58``): the clock pin moved as in C; 30 slew buffers, 62 resizes (58
  threshold-voltage swaps), a delay buffer ahead of each of the two gates (their enables estimated at
  +17.1 and +17.3 ps), 192 hold buffers; 228 cells new, resized or moved and 225 nets rerouted. The
  route stopped on the same two pins and routed with 0 markers in its third session (2,083 s). Flow:
  setup +17.7 ps at SS (the two enables, +17.7 and +18.2 ps), hold +12.0 ps at FF, spine registers
  at 501.9 to 580.1 ps at SS. This is the final database of release run 1.2's top.

The two gates each gate nine select registers (``sel_read_slot`` and ``sel_read_tag`` of the north
pair); a timing session on round C's final database found +594 ps of setup from those registers at SS
and +14.5 ps of hold from them at FF (a scan shift path), so one delay buffer ahead of the gate costs
them nothing that hold repair, which runs after it, does not mend.

The final top
-------------

Round E's database went through finish, the hand-off views and the picture at ``926ee58``, then
sign-off with ``--record`` (``-j 10``) and the own checks (``-j2``, two jobs each) beside it. The first
sign-off run was stopped once its clocks check had failed on the pending row alone (port skew and clock
slew now pass, so nothing failed under it); ``f8ed020`` removed the row, and the recorded run followed.

====================== ========================================================================
run                    result
====================== ========================================================================
top sign-off           SIGNOFF PASS, 29 checks; setup +17.7 ps at SS (``u_fill.credit[5][4]_reg``
                       into the clock gate ``_29423_``), hold +4.2 ps at FF and +37.7 ps at SS;
                       port skew 34.8 ps at SS (25.1 ps TT, 24.5 ps FF); clock slew 37.1 ps at TT
                       on register clock pins; IR 0.48% (VDD) and 0.59% (VSS); DRC: no judged
                       marker in the 214 of 1,066 windows that the deck sampled (291,177 markers
                       in 16 rules that stock blocks break too, not judged); mutants 28 of 30 and
                       17 of 20; coverage 99.6% and 99.3%; 145.4 mW (134.8 mW in the banks, SRAM
                       estimates included)
top release            SIGNOFF PASS, 30 checks (``--release``, own output folder, beside the
                       power windows; the record compared against the recorded run)
power windows, top     full load and idle, each PASS for power (146.4 and 141.2 mW)
own checks             all pass but the partition budget: flat timing setup +19.9 ps at SS, hold
                       +10.0 ps at FF and +37.7 ps at SS (func and bist); clock tree 501.9 to
                       580.1 ps at SS, skew 78.2 ps (69.1 ps TT, 66.4 ps FF), clock slew 74.3 ps
                       at SS; SLVT 0.30%; port registers, four-state, scan map and shift, views;
                       IR sum 0.80% and 0.94%; idle power 13.1%
partition budget       FAIL: ``ins_`` -151.2, ``rd_`` -109.3, ``stat_`` -81.4, ``sel_`` -68.7,
                       ``bist_`` -7.7 ps of setup margin; ``sel_`` input hold -10.3 ps at FF
====================== ========================================================================

The banks' registers are clocked at 546.7 to 556.1 ps at SS (release 1.1: about 497 ps), since the
routed trunk reaches the bank pins 50 ps later than in release 1.1; the spine's launch registers moved
with them, and the trunks that cross the die height in one cycle (the fill trunk above all) take more
than the 600 ps that the bank's inputs leave them. Flat timing across both levels passes; the budget
stays open (``signoff/pending``).

The top's draw of mutants left one survivor of a new kind, without a written reason (run record
"Mutant check").

The flow's final report still counts 120 pins over the top's own design-wide slew target of 100 ps,
74 of them inside the kept slices of the read rows' joins (up to 261.8 ps at SS, in
``g_read_row[1]``), most of the rest on data pins of the write-back buffer and the lookup's beat
registers, and one bank input (``u_bank5/ins_data[14]``, 122.0 ps). That target is the flow's, set for
the banks' inputs; sign-off's electrical check, against the Liberty limits, passes.

``make signoff`` from an empty build
------------------------------------

``make signoff`` then ran once end to end at ``fb32cca``, in a fresh clone whose ``build/`` started
empty, from 12:16 to 16:02 (3 h 46 min). That commit pins each level's OpenROAD stages at the thread
count of its release database (bank 6, top 8) and overlaps the bank's sign-off with the top's layout and
the top's sign-off with the own checks that read only layouts. No input of any stage differs from
release run 1.2's.

====================== ========================================================================
step                   result
====================== ========================================================================
bank, synthesis to     3,313 s (route 1,124 s, ECO 1,740 s); every checkpoint, the final netlist
views                  and the views byte for byte equal to release run 1.2's; the GDS differs
                       only in the date records of its library and structures
bank sign-off          SIGNOFF PASS, 28 checks, beside the top's layout: setup +20.2 ps at SS,
                       hold +10.3 ps at FF, the same figures as recorded; power windows 17.6 and
                       9.8 mW
top, synthesis to GDS  6,721 s (route 3,949 s, ECO 1,790 s: the same two route stops, on
                       ``net40275`` and ``net33122``, and 0 markers at the third session); every
                       checkpoint and the final netlist equal to release run 1.2's, the SPEF
                       but for its date line, the GDS but for its date records
hand-off views         590 s; equal to release run 1.2's but for the commit that each file names in
                       its first line, the date lines and records, and the manifest's checksums
top sign-off           SIGNOFF PASS, 29 checks: setup +17.7 ps at SS, hold +4.2 ps at FF, 145.4
                       mW, DRC in 2,341 s on the same 214 windows; mutants 28 of 30 and 17 of 20
                       with the survivor in ``bank_select`` (the bench of ``fb32cca``, before the
                       select case); power windows 146.4 and 141.2 mW
own checks             all pass but the partition budget, with the figures of release run 1.2
                       (flat timing +19.9 ps setup at SS, +10.0 ps hold at FF; IR sum 0.797% and
                       0.936%; idle power 13.1%; scan shift 40 and 4 chains); the generated
                       partition budget and scan map records equal the committed ones but for
                       the file dates
====================== ========================================================================

The target ends with ``make: *** [Makefile:140: signoff] Error 1``, because the partition budget fails
(its row in ``signoff/pending``). Nothing else failed.
