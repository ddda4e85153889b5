Release run 1.2
===============

This record covers what release run 1.1 showed, the changes that followed, the trials that judged them
at the clock-tree stage and after detailed routing, and release run 1.2 of both levels.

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
and 0 at its eighth). It was stopped at 06:07, about an hour into the fallback, so the top of release
1.2 has no final database, no sign-off run and no own checks.

The top of release run 1.2 had not finished at this revision.
