Release run 1.8
===============

Release 1.8 mends the ECO round's clock buffer moves that made the top's clock worse in release run 1.7
(review entry R70), and runs ``make signoff`` at ``4ae9cc7`` on the build that release run 1.7's
``make signoff`` at ``0cf0550`` began from an empty ``build/``. RTL, SDCs, the budget views and every
stage up to the route stage are release 1.7's.

The cause
---------

Release run 1.7's first ECO round at the top moved six buffers of the tree builder half way to their
drivers and sent them through legalisation together with its new and resized cells. Four of them
(behind ``clkbuf_0_clk_2_registers_out_regs``) landed within 1.3 um of their aims. The other two, the
loads ``clkbuf_3_0__f__17543__clone_3`` and ``clkbuf_3_1__f__17543__clone_3`` of
``clknet_0__17543__clone_3`` (72.7 and 72.9 ps at SS), landed 8.2 and 10.5 um from their aims, and
``clkbuf_3_1__f__17543__clone_3`` ended farther from its driver than before (16.1 um against 11.1 um,
Manhattan). Read on that run's databases, the round's new route of the net is 165 um of wire on M2 to M7
with 141 vias, where the route stage had laid 75 um, 91% of it on M4 and M5, with 50 vias; the net's
loads then read up to 157.1 ps at SS.

The mend
--------

``7793b2e`` and ``4ae9cc7`` (``flow/eco_round.tcl``): before any other edit, each slow buffer tries aims
at 1/2, 3/8, 5/8 and 1/4 of the way to its driver in turn; after each try legalisation runs with every
other cell locked, and a buffer whose legalised place is within 2 um of its aim (Manhattan) keeps it and
stays locked through the round's last legalisation. A buffer that no aim takes goes back to where it
was. A round whose only miss is such a buffer keeps its start as the stage's database. The trials' padding is
cleared afterwards: the first version left it on, the round's last legalisation placed new cells against
three padded buffers, and ``check_placement`` stopped the round (DPL-0033) in a trial on the route stage
of release run 1.7.

The run
-------

``make signoff`` at ``4ae9cc7`` (6 threads for the bank, 8 for the top), begun at 14:41 in the clone of
release run 1.7. The changed ECO script reran the bank's ECO stage (1,734 s), whose database came out the
same as release 1.7's, so the bank's finish and views stages and every top stage up to the route stage
were kept by their keys. For its first 95 minutes the run shared the cores with a trial of the same top
ECO stage in a copy of that build, which was stopped at the start of its second round.

Bank sign-off: ``SIGNOFF PASS stash_bank: 27 passed``.
Bank: ``SIGNOFF PASS stash_bank: 27 passed``, setup +7.0 ps at SS, hold +6.9 ps at FF, 16.85 mW, as in
release 1.7. The run's clone has no lock beside it, so its sign-off lists ``lock`` as not applicable;
``signoff run --only lock`` from this checkout at ``4ae9cc7`` passes for both levels (2 of 2 items each).

Top ECO rounds (flow figures, read on each round's routed database):

===== ============== =============== ============== =============================================
round start          setup SS        hold FF        edits
===== ============== =============== ============== =============================================
1     route stage    -11.4           -3.8           four clock buffers behind
                                                    ``clkbuf_0_clk_2_registers_out_regs`` (78.5
                                                    to 81.7 ps at SS) kept at 0.16 to 1.24 um from
                                                    their aims half way to it; the two loads of
                                                    ``clknet_0__17543__clone_3`` left, no aim
                                                    within 6.98 um; 31 repair buffers, 32 cells
                                                    resized, 150 hold buffers; route 0 violations
                                                    after two stops on pins without access points
2     round 1 routed -8.9            +9.9           ``clkbuf_3_2__f__17543__clone_3`` (70.1 ps)
                                                    kept 1.35 um from its aim 3/8 of the way; the
                                                    other two left; 11 repair buffers, 4 cells
                                                    resized for slew and 8 for setup (+25.8 ps
                                                    before routing, as the flow times new wires),
                                                    3 hold buffers; route 0 violations after one
                                                    stop
3     round 2 routed +26.2           -0.6           three loads of ``clknet_0__17543__clone_3``
                                                    (77.8 to 82.9 ps) kept 1.10 to 1.78 um from
                                                    their aims, ``clkbuf_3_3__f__17543__clone_3``
                                                    (72.6 ps) left; 2 repair buffers, 18 hold
                                                    buffers; route 0 violations
4     round 3 routed +26.2           +10.7          none: routed timing and electrical limits met
===== ============== =============== ============== =============================================

The ECO stage took 12,072 s. After round 1 the clock is as it was: the registers' latest arrival at SS
507.4 ps (507.4 at the route stage), skew at FF 119.4 ps (122.6), and the two loads left in place read
72.8 and 73.2 ps at SS (72.7 and 72.9). Round 1's worst setup path ends at ``sel_grant_mask[1]_reg/D``
through one of its own hold buffers (``hold48573``, ``HB4xp67``, 105.6 ps).

Round 2's one move on ``clknet_0__17543__clone_3`` made four other loads of the net slower once routed
(up to 82.9 ps at ``clkbuf_3_5__f__17543__clone_3``, over the constraints' 75 ps). Read on the run's
databases, the net's wire was 74.8 um with 50 vias after round 1, the route stage's route kept, and 77.8
um with 101 vias after round 2, of which 18.9 um on M2 and M3 (1.9 um before): the ECO route reaches the
pins through the lower layers. Round 3 moved the three loads over 75 ps, and its routed database has no
clock buffer input over 70 ps, setup +26.2 ps at SS and hold +10.7 ps at FF in the flow; the registers'
latest arrival at SS is 507.4 ps and skew at FF 119.4 ps, as at the route stage.

Finish: 206 s.

Hand-off views: the bank's 388 s, the top's 788 s.

Top sign-off
------------

The top's sign-off fails ``grid`` (5 of 7 items): ``clkbuf_3_0__f__17543__clone_3`` and
``clkbuf_3_1__f__17543__clone_3`` have their VDD and VSS pins cut off. These are the two buffers that
round 1 (and round 2) tried to move and put back. Read on the run's databases, ``route.odb`` has them
in MX in an MX row and in R0 in an R0 row, and ``eco.odb`` in the same places in R0 and MX:
legalisation flips a cell to the orientation of the row that it lands in, and the round put the buffers
back in their places but not in their orientations, so their supply pins lie on the wrong rails.
``check_placement`` did not report it. ``clkbuf_3_3__f__17543__clone_3``, put back by round 3, was
last tried in its own row and kept its orientation. ``lvs`` fails on the same two cells (5 of 7 items):
two shorts of VDD to VSS, and VDD and VSS open at ``clkbuf_3_0__f__17543__clone_3``. ``df3ae7c`` puts a refused buffer back in its old
orientation as well (review entry R71). It set the orientation after the place, and ``setOrient``
turns a cell about its origin and moves its location: in a trial of round 1 on the route stage with
``df3ae7c`` the round took both buffers for edited cells and legalised them up to 6.4 um away.
``0df2041`` sets the orientation first; in the same trial both buffers come back in their old places
and orientations in the round's edited database (the trial was stopped there). No run has laid out the
top with it yet.

``routing`` fails on one short of VDD to VSS on M1 at ``clkbuf_3_0__f__17543__clone_3`` (5 of 6
items). Passed on this layout: ``placement``, ``size``, ``structure``, ``design``, ``rtl``,
``crossings``, ``equiv``, ``macros``, ``coverage``, ``parasitics``, ``electrical`` (19 of 19),
``slack`` (45 of 45), ``corners``, ``bench`` (16 of 16), ``power``, ``gatesim`` (24 of 24),
``exceptions``, ``clocks`` (24 of 24), ``constrained``, ``sdc``, ``mutants``, ``drc`` (3 of 3, 4,720
s), ``levels`` and ``goals``. ``ir`` ends in an error on both rails: VDD and VSS are not in one piece,
as ``grid`` found. The run's verdict:

::

   SIGNOFF FAIL helene_stm (not signed off): 24 passed; failed: grid, routing, ir, lvs; not
   applicable: lock, frozen, antenna, rebuilt, faults, record

Its figures: setup +26.2 ps at SS and hold +10.3 ps at FF by sign-off, 145.32 mW, 22,909 synthesized
cells, 7,978.4 um2 of standard cells, 874,120 um of wire. The four failed checks all come from the two
buffers; every other check passes. ``runs/signoff.csv``, ``runs/partition_budget.rst`` and
``runs/scan_map.rst`` as the run wrote them in its clone are not committed, since the layout is not
signed off; the committed ones stay release 1.6's.

Own checks on this layout (``make signoff``'s own-checks-layout step):

* flat timing passes in func and bist: setup +7.0 ps at SS (worst across a bank boundary +32.1 ps),
  hold +10.7 ps at FF and +28.7 ps at SS; release 1.6's -1.9 ps inside the top (R69) is gone;
* the partition budget passes at all 38,112 bank pin margins (release 1.6: ``req_`` hold -0.4 ps, R68);
* the clock tree check passes: latency 446.1 to 507.4 ps at SS, skew 61.3 ps (45.7 ps at FF, 50.3 ps
  at TT); the slowest clock pin is ``clkbuf_3_0__f__17543__clone_3/A`` at 65.3 ps at SS, one of the two
  cells with their supplies cut off;
* port registers (1,072 bits), four-state, SLVT share (0.32% of both levels), scan map, scan shift
  (the bank's 4 chains and the top's 40) and the views' agreement pass.

Both own-check misses of release 1.6 therefore pass on this layout, and their rows leave
``signoff/pending``; the layout itself fails ``grid``, ``lvs`` and ``routing`` on the two buffers, so
the figures are not those of a signed-off design. The top's power windows: 146.32 mW at full load and 141.11 mW idle (SRAM power from the specification's
figures, so estimates). The own checks after sign-off: idle power passes (6.42 of 48.9 mW of standard
cells, 13.1%, at most 15%); the IR sum fails, since the top's sign-off could not measure the drop on
rails that are not in one piece. ``make signoff`` exited with an error at 20:30, after 5 h 49 min.

Result: the bank is signed off again (SIGNOFF PASS); the top is not (SIGNOFF FAIL on ``grid``,
``routing``, ``ir`` and ``lvs``, and the IR sum fails with them), all from the two buffers of R71.
``0df2041`` mends their cause, and the top's ECO stage has to run again with it.
