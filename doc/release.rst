Helene-STM release 1.2
======================

Release 1.2 is the stash manager as built from this repository at ``f8ed020``: the RTL of both levels,
the testbench, constraints by mode, the flow from synthesis to GDS, the sign-off configuration, the
hand-off views and the budget, scan and BIST records. Both levels are signed off: ``SIGNOFF PASS`` for
the bank partition (``stash_bank``) and for the top (``helene_stm``). All figures come from release run
1.2 (run record "Release run 1.2"). It began in a fresh clone with an empty ``build/``; the top's ECO
stage was rewritten during the run and ran again on the run's routed database, and the sign-off runs
and own checks ran as separate invocations. ``make signoff`` then ran end to end at ``fb32cca`` from an
empty ``build/`` and gave every checkpoint of both levels as in release run 1.2, with the same sign-off
figures and own-check results.

Release 1.8
-----------

Release 1.8 mends the ECO rounds' clock buffer moves (run record "Release run 1.8"). RTL, SDCs, budget
views and every stage up to the route stage are release 1.7's.

* ECO rounds: a slow buffer of the tree builder tries aims at 1/2, 3/8, 5/8 and 1/4 of the way to its
  driver, legalised at once with every other cell locked, keeps the first place within 2 um of its aim,
  and otherwise stays where it was, in its old orientation (``7793b2e``, ``4ae9cc7``, ``df3ae7c``, ``0df2041``, R70,
  R71).

Status. Not signed off. ``make signoff`` at ``4ae9cc7`` on release run 1.7's build: bank SIGNOFF PASS
(27 passed, as in release 1.7); the top's ECO stage ended after three rounds with setup +26.2 ps at SS
and hold +10.7 ps at FF in the flow and the clock as at the route stage; the top's sign-off fails
``grid``, ``lvs``, ``routing`` and ``ir`` on two clock buffers that the round put back in the wrong orientation
(R71), which ``0df2041`` mends; no run has laid out the top with it yet. Of the own checks the IR sum
fails with ``ir``, having no top figure to add; flat timing, the partition budget and every other own
check pass on that layout. The five misses stand in ``signoff/pending``.

Release 1.7
-----------

Release 1.7 carries two changes for release 1.6's misses (run record "Release run 1.7"). RTL, SDCs and the
bank's flow are release 1.6's.

* ECO rounds at the top count setup as met from +5 ps at SS, a margin for flat timing (``b0bc5d6``, R69).
* Budget views: each bank input's hold time gets 10 ps more, a margin for the clock reconvergence
  pessimism that the top's check takes back on the shared trunk (``b0bc5d6``, R68).

Status. Not signed off. ``make signoff`` at ``0cf0550`` from an empty build: bank SIGNOFF PASS (27
passed, setup +7.0 ps at SS, hold +6.9 ps at FF); the top routed with 0 overflow and 0 violations, and its
first ECO round made the clock worse (R70); its record ends in the top's ECO stage, with no top sign-off
or own checks.

Release 1.6
-----------

Release 1.6 lays out the top again to close release 1.5's three misses (run record "Release run 1.6").
RTL, SDCs and the bank's layout are release 1.5's.

* Top clock trunk: each branch leaves the centre from a driver of its own, and the trunk's nets are
  routed at twice the spacing on M4 to M7 (``69093a3``, ``294e786``, review entry R67).
* Budget views: each bank input's hold time is raised to the budget as well (``63987e0``, R68).
* ECO rounds: a hold endpoint that repair leaves under 0 gets a delay cell; a clock net over 70 ps is
  routed again at twice the spacing (``d130c33``, ``294e786``).

Status. Not signed off. ``make signoff`` at ``294e786`` from an empty build: bank SIGNOFF PASS; the top's
sign-off fails only on the stale pending row of release 1.5's hold miss (setup +0.3 ps at SS, hold +10.6
ps at FF; with the rows updated, ``--release`` on that build gives SIGNOFF PASS); the own clock tree check passes (insertion
454.5 to 519.2 ps, skew 64.7 ps, clock slew 65.4 ps at SS); flat timing fails setup at SS by 1.9 ps on
one path inside the top (R69), and the partition budget ``req_`` hold at FF by 0.4 ps (R68).

Release 1.5
-----------

Release 1.5 lays out the top again to close release 1.4's own-check misses at their cause (run record
"Release run 1.5"). RTL, SDCs and the bank are release 1.4's.

* Top clock tree: clock gates join the pair whose tap is nearest once the tree builder has placed them;
  each gate-tree leg starts at a twin of its root, beside the root's driver, and the gates roots' chains
  step every 35 um (``375fd54``, ``b08d3bd``, review entry R67).
* Top flow: the banks are timed by budget views, the bank's views with each input's setup raised to the
  bank's budget (``375fd54``, R68).
* ECO rounds (after the run): a trunk net over 70 ps once routed is routed again at twice the width and
  spacing, and a hold endpoint that repair leaves gets a delay cell (``96eb1b7``, ``d130c33``).
* Documents: the age of the first status word after ``hresetn``, and the wait for ready after
  ``hresetn`` alone.

Status. Not signed off. ``make signoff`` at ``b08d3bd`` from an empty build: bank SIGNOFF PASS (setup
+7.0 ps at SS, hold +6.9 ps at FF); top sign-off fails ``slack`` on one hold endpoint at FF (-9.8 ps);
the own clock tree check fails clock slew at the centre trunk net (78.8 ps at SS) and the partition
budget ``req_`` hold at FF (-1.2 ps). Insertion, skew, flat timing and the budget's setup pass.

Release 1.4
-----------

Release 1.4 carries release 1.3's changes (below) and mends two faults. Both levels are laid out anew
and signed off by the ``signoff`` command with ``--release`` (run record "Release run 1.4").

* RTL: the fill carries over an occupancy sample the held blocks assigned between a write-back's end
  and that sample, so blocks of a path admitted behind an early path end no longer count in the
  persistent occupancy while the path fills (``a1c5913``, ``93fd32c``, review entry R64). The bench's
  ``occupancy`` run, also part of ``directed``, fails on the fill before the mend.
* SDC of both levels: ``scan_en`` is held low in the functional and BIST modes only, and timed in the
  shift mode with the scan ports' 500 ps against ``clk`` and ``hclk`` at the top and 5,000 ps at the
  bank (``ec6949d``, R65).
* Flow: the bank runs the top's ECO rounds until a round's start meets sign-off's bars, and repairs hold
  there only where it misses (``4a7defb``, ``37805f5``, R66).
* Documents: the select loop's pace, the clock crossings' true ages, a bound for every wait at the
  ports, and the rules on REMAP, write-back ends, ``mbist_en``'s width and overflow disabled.

Status. Sign-off passes on both levels: bank setup +7.0 ps at SS and hold +6.9 ps at FF, top setup
+26.0 ps at SS and hold +12.1 ps at FF. Two own checks fail on the top's layout: the clock slew at one
trunk buffer (133.0 ps at SS against 75) and the partition budget on ``ins_`` and ``req_`` setup
(-6.9 and -7.8 ps at SS), while flat timing across both levels passes.

Release 1.3
-----------

Release 1.3 closes the partition budget at its cause. It was built and checked but never signed off on
one layout of the top. Its changes:

* RTL (reason: release run 1.2's partition budget check): ``stat_freed`` is registered beside each pair
  ahead of the fill's credit adders, so a freed slot returns its credit one cycle later and the
  persistent occupancy is sampled five cycles after a write-back ends; each pair takes ``bist_en`` from
  its own copy of the BIST enable register (``4d07a61``). No cycle is added to fill, lookup or select.
* RTL: a BIST holds the stash for at least six cycles, so a short ``mbist_en`` pulse can no longer leave
  a clock-gated bank uncleared or let the fill in during the banks' index rewrite (``644e751``, review
  entry R54, present since release 1.0).
* Flow: registers held in floorplan boxes during global placement (each status stage and BIST enable
  copy beside its pair); named flops stitched into a bank's chain ahead of its scan input. The insertion
  registers stay at the south end: held in the middle of the spine (``4d07a61`` to ``f8b4387``), they
  made the top's global route fail to converge (``a8a7d8a``). The fill port's registers are not held
  either: their box in the south band packed the rows over the fill pins, and the route stage's
  incremental global route detoured their nets (``661c83d``).
* Bank SDC: a share per port name with early delays of 10 ps on the insertion and request inputs. The
  bank rebuilt against it gives ``SIGNOFF PASS`` (``make signoff`` at ``4d07a61``: setup +13.8 ps at
  SS, hold +6.6 ps at FF).

* Flow: the top's ECO stage runs two rounds, the second on the first round's routed database with its
  own extracted parasitics, and moves a tree buffer whose input edge is slow half way to its driver
  (``92db78f``, review entries R60 and R61).

* Flow: the chain stages join their bank chains behind the bank's scan output, ahead of the chain's
  ``scan_out_stage``, and each trunk tap leg has its own driver (``f5feac2``, review entries R59 and
  R61); the ECO round lowers the early input delays to sign-off's reference at FF (``c2d6dd5``, R62).

* Flow: each half's clock gate roots leave the trunk through a twin of their branch buffer, so that the
  branch buffer drives the branch ends alone (``139130d``, R61). The top's ECO stage runs rounds until a
  round's start meets sign-off's bars (at most five), and each round gives every routed net whose load slew is over 250 ps at SS a buffer half way, since
  ``repair_design`` plans on a Steiner estimate and left a detoured net at 570 ps (``6b6f67e``,
  ``21223ec``, R63); the fifth route attempt of a round routes every signal net along its guides (R56).

Status (run record "Release run 1.3"). ``make signoff`` ran from an empty build at ``139130d``: the bank
gives ``SIGNOFF PASS`` (and ``--release`` at ``21223ec``), and every own check passes on both layouts,
the clock tree check among them (insertion 571.4 ps and skew 89.2 ps at SS, clock slew 74.4 ps). The
top's sign-off passed 22 checks there, ``slack`` among them, and failed ``electrical`` on one detoured
net (570.8 ps at SS, R63), so the run was stopped. The ECO rounds of ``21223ec`` split such nets, and
the last round's route leaves setup at -41.8 ps at SS; the ECO stage now runs rounds until a round's start
meets sign-off's bars, and on the layout of ``7818a39`` sign-off's ``slack`` and ``electrical`` pass
(setup +26.4 ps, hold +5.3 ps); its whole sign-off run had not been read when this was written. The top at ``c2d6dd5`` gives ``SIGNOFF PASS`` but
misses the clock tree check. No top layout passes both yet, ``--release`` has not run on the top, and
release 1.2 stays the signed-off design.

Changes from 1.1 to 1.2
-----------------------

* RTL: the write-back chain runs in two halves that meet at the write-back unit's return registers in
  the middle of the spine, joined in kept 16-bit slices with their own gates, as the lookup chain does
  (``66c2a54``; no cycle added). Release 1.1 clocked the return registers 60 ps late for this chain,
  which set the skew through both levels at 149.5 ps; that useful skew is gone (``09c3d5d``).
* Clock tree of the top: after each group of spine registers is balanced, every driver whose registers
  come more than half a delay buffer before the group's aim gets delay buffers of its own
  (``09c3d5d``). Release 1.1's port skew of 52.4 ps came from one such leaf; 1.2 has 34.8 ps.
* Clock tree of the bank: tree nets estimated over 45 ps at SS are split after the tree is built, each
  half behind a copy of its buffer (``09c3d5d``, ``327e0a0``); release 1.1's bank had one net at 81.3 ps
  at SS against the SDC's 75 ps clock-path limit, which the bank's SDC now carries too (``b988e12``).
* Bank SDC: every output holds its value 30 ps past the clock (early output delay -30 ps), which the
  bank's output registers give at every corner (``b988e12``).
* The top's ECO round (``d3bab01`` to ``926ee58``): edits in one session and each detailed route in a
  session of its own from the edited database, restarted with the nets of pins that stopped the router;
  setup repaired by sizing and threshold-voltage swaps alone, since a net whose pins change is timed
  with no wire in that session; a register clock pin far from its leaf buffer moves to a sibling leaf;
  a clock gate whose enable still misses gets a delay buffer ahead of its clock pin. The bank keeps the
  single-session round of 1.1 until it is next rebuilt.
* CI: pytest comes from apt where the system's Python refuses pip (``7d14f39``).

Changes from 1.0 to 1.1
-----------------------

* RTL: the lookup chain runs in two halves that meet at the lookup unit's beat registers in the middle
  of the spine, and each bank row joins it in sixteen kept 16-bit slices with their own answer gates
  (``fe0695a``; lookup still 9 cycles). Release 1.0 missed setup by 68.2 ps at SS on the chain; 1.1
  meets it with the beat registers' paths no longer among the worst.
* Clock tree of the top: gates with more than 64 registers are copied per part of their registers
  (21 gates, 71 copies), the gates roots branch off the trunk one buffer ahead of each tap, and each
  group of spine registers is aimed 15 ps ahead of the banks' registers (``c4750ab``). Port skew went
  from 78.3 to 52.4 ps at SS.
* Placement of the top: each path from an input port through at most two logic gates to clock gate
  enables (``lookup_rsp_ready``, ``wb_ready``) gets its own copy of those gates next to the gates'
  registers (``c4750ab``, ``fd39473``).
* Setup repair of the top to a margin of 30 ps (``c4750ab``).

Contents
--------

* RTL of the bank and the spine, with the SRAM, clock-gate and synchronizer wrappers.
* The testbench with its twelve runs, and the reference and protocol models.
* Constraints of the functional, BIST and scan-shift modes for both levels.
* The flow scripts and the Makefile (``make signoff`` builds both levels, the views, the bump map,
  the sign-off runs and the own checks).
* Hand-off views of both levels from ``make views``: GDS, abstract LEF, Liberty at SS, FF and TT,
  netlists with and without supply pins, SPEF, SDC of each mode, manifest with checksums.
* The partition budget (``runs/partition_budget.rst``), the scan map (``runs/scan_map.rst``) and the
  BIST map (``runs/bist_map.rst``), each generated from the final databases and the bench logs.
* The specification, interface, integration notes, design review and flow notes.

Sign-off
--------

================ =================================================================================
run              verdict
================ =================================================================================
bank sign-off    SIGNOFF PASS, 28 checks
bank release     SIGNOFF PASS, 29 checks (``--release``: the lock and record checks compared as well)
top sign-off     SIGNOFF PASS, 29 checks (figures recorded in ``runs/signoff.csv``)
top release      SIGNOFF PASS, 30 checks (``--release``: the lock and record checks compared as well)
================ =================================================================================

Figures
-------

SRAM timing rests on the fakeram macros' typical-only view, derated 10%, and SRAM power on
the specification's 8 and 1.5 mW per macro, so those figures are estimates.

================================ ===================== ====================================================
figure                           target                release run 1.2
================================ ===================== ====================================================
setup at SS                      0 or more             bank +20.2 ps; top +17.7 ps
hold at FF                       0 or more             bank +10.3 ps; top +4.2 ps
throughput                       400 cycles an access  400, no write-back bubble
uncontended lookup               9 cycles              9
BIST                             2,000 cycles          1,303; each macro's fault sets only its own bit
IR drop, VDD and VSS             0.75% bank, 2.25% top bank 0.32% and 0.35%; top 0.48% and 0.59%
clock slew at TT                 60 ps                 bank 21.5 ps; top 37.1 ps
port skew                        50 ps                 bank 6.7 ps; top 34.8 ps at SS
mutants, all and control         85% and 70%           bank 26 of 30 and 15 of 20; top 28 of 30 and 17 of 20
coverage, lines and branches     90%                   bank 98.9% and 97.8%; top 99.6% and 99.3%
power, workload at TT            estimate              bank 16.85 mW; top 145.4 mW (134.8 mW in the banks)
die                              9,300 and 105,500 um2 bank 9,277.5 um2; top 105,168 um2
cells                            (planned)             bank 20,693; top 21,370 logic cells, 45,711 placed;
                                                       186,914 logic cells over both levels
================================ ===================== ====================================================

Own checks
----------

================================ =====================================================================
check                            release run 1.2
================================ =====================================================================
four-state                       PASS: no control output unknown after reset
port registers                   PASS: 1,072 port bits registered at the edge
SLVT share                       PASS: 0.30% over both levels (top 1.49%, bank 0.02%), limit 28%
scan map and scan shift          PASS: 40 top chains (94 to 1,100 flops) and the bank's 4 (980 and 981)
IR sum of both levels            PASS: 0.80% on VDD and 0.94% on VSS, limit 3%
idle power                       PASS: 13.1% of full load (6.41 of 49.0 mW), limit 15%
views                            PASS: LEF, netlists, Liberty and SPEF agree at both levels
flat timing                      PASS: setup +19.9 ps at SS; hold +10.0 ps at FF and +37.7 ps at SS, in
                                 func and bist
clock tree                       PASS: insertion 501.9 to 580.1 ps at SS (limit 595 ps), skew 78.2 ps at
                                 SS (69.1 ps TT, 66.4 ps FF, limit 100 ps); clock slew 74.3 ps at SS
                                 against the SDC's 75 ps
partition budget                 FAIL: setup margins ``ins_`` -151.2, ``rd_`` -109.3, ``stat_`` -81.4,
                                 ``sel_`` -68.7 and ``bist_`` -7.7 ps; ``sel_`` input hold -10.3 ps at FF
================================ =====================================================================

After the release run
---------------------

None of these changes a stage's input, so the layouts and views stay those of release run 1.2.

* ``make signoff`` runs each level's OpenROAD stages at the thread count of its release database (bank
  6, top 8), signs off the bank while the top is laid out, and runs the top's sign-off beside the own
  checks that read only layouts (``fb32cca``). It took 3 h 46 min from an empty ``build/``.
* The directed run checks each bank's fourth select offer above exactly three eligible slots at every
  slot from 9 to 26 (``cabe888``), which catches the ``bank_select`` survivor of the top's draw.
* A split of the partition budget per port name was judged on the release layouts (``99e953e``).

Open items
----------

* ``partition_budget`` (the row of ``signoff/pending``): the spine's timing at the bank pins misses the
  600/650 ps split that the bank was signed off with, while flat timing across both levels passes.
* ``make signoff`` ends with an error because the partition budget fails; its other steps pass. A split
  per port name would leave only ``ins_leaf`` short on these layouts (run record "Partition budget: a
  split from the flat timing").
* The mutant of ``bank_select`` that survived the top's draw is caught by the directed run since
  ``cabe888``; the same term at slots 26 to 30 is out of reach of that case (run record "Mutant
  check").
* The locked ``cells`` limits (46,000 for the bank, 28,000 for the top) stand at twice the
  specification's estimates of the two levels; the names and values were kept.
