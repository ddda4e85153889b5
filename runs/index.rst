Runs
====

One row per run that reached a stage worth recording. Slack is at SS for setup and FF for hold,
with 30 ps of setup and 8 ps of hold uncertainty and 5% derates; "flow" figures come from the
flow's own reports, "sign-off" figures from ``signoff run``. Figures rest on the fakeram macros'
typical-only timing view (10% derate) and are estimates for the SRAM paths.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - GR overflow
     - DRC
     - std-cell area (um2)
   * - place-1
     - stash_bank
     - placement (ideal clocks)
     - +106.7
     - 0
     - -5.8
     - not run
     - not run
     - 3,067
   * - place-1
     - helene_stm
     - placement (ideal clocks)
     - -5.6
     - -5.6
     - +8.8
     - 242,536 (trial)
     - not run
     - 5,885
   * - place-2
     - helene_stm
     - placement, read trunks joined pair by pair
     - -1.4
     - -1.4
     - +12.4
     - 0 (trial, no adjustment), 30,033 (trial, 0.25 adjustment)
     - not run
     - 5,915
   * - route-1
     - stash_bank
     - GDS, sign-off run 1
     - +1.3 (sign-off)
     - 0
     - +8.9 (sign-off)
     - 0
     - 14,641 router and deck markers (ECO database lost the router's patches)
     - 3,503
   * - route-2
     - stash_bank
     - GDS, sign-off run 2
     - +1.3 (sign-off)
     - 0
     - +8.9 (sign-off)
     - 0
     - 0 (14,041 stock markers)
     - 3,470
   * - route-3
     - stash_bank
     - GDS, denser SRAM grid, sign-off run 3
     - +25.1 (sign-off)
     - 0
     - +12.1 (sign-off)
     - 0
     - 0 (14,432 stock markers)
     - 3,473
   * - cts-1
     - helene_stm
     - scan and clock tree; global route stopped unconverged
     - -21.2 (flow)
     - -2,014
     - +12.0 (flow)
     - 35,826 (two congestion iterations)
     - not run
     - not recorded

   * - route-1
     - helene_stm
     - spine 45 um, RTL before the clock gates; routed, ECO stopped
     - -80.4 (routed, flow)
     - -14,552
     - +7.6 (flow)
     - 0
     - 0 router markers; the ECO's reroute hit DRT-1231 and was stopped once route-2 was ahead
     - 6,813
   * - route-2
     - helene_stm
     - spine 45 um, clock gates; routed
     - -97.4 (routed, flow)
     - -13,808
     - -9.4 (flow)
     - 0
     - 0 router markers
     - 5,893
   * - route-2, ECO
     - helene_stm
     - GDS, top sign-off run 1
     - -69.4 (sign-off)
     - -4,853
     - +7.1 (sign-off)
     - 0
     - 0 (141,791 stock markers)
     - 5,826
   * - route-3, run 4
     - stash_bank
     - bank sign-off run 4 (same layout as route-3): SIGNOFF PASS
     - +25.1 (sign-off)
     - 0
     - +12.1 (sign-off)
     - 0
     - 0
     - 3,473
   * - closure, bank
     - stash_bank
     - GDS, ECO rerouted every net; bank sign-off: SIGNOFF PASS
     - +16.8 (sign-off)
     - 0
     - +11.7 (sign-off)
     - 0
     - 0
     - 3,482
   * - closure trial 1
     - helene_stm
     - global route after repair; stopped at the judgement (frozen RTL's port path)
     - -71.2 (flow)
     - -1,127
     - not judged
     - 0
     - not run
     - not recorded
   * - closure trial 2
     - helene_stm
     - incremental global route after repair: 37 overflow on M5, stopped
     - +9.3 (flow, before the reroute)
     - 0
     - not judged
     - 37
     - not run
     - not recorded
   * - closure, top
     - helene_stm
     - GDS without an ECO round; top sign-off: SIGNOFF OPEN on slack
     - -55.3 (sign-off)
     - -5,049
     - +1.0 (sign-off)
     - 0
     - 0 (277,147 stock markers)
     - 7,549
   * - release trial
     - helene_stm
     - detailed route (closure run's bank views); stopped before its ECO round
     - -76.3 (flow)
     - -6,187
     - +1.4 (flow)
     - 0
     - 0 (router)
     - 7,643
   * - release, bank
     - stash_bank
     - GDS after an ECO round with one retry; bank sign-off: SIGNOFF PASS, release run PASS
     - +16.1 (sign-off)
     - 0
     - +12.1 (sign-off)
     - 0
     - 0
     - 3,482
   * - release, top
     - helene_stm
     - GDS after an ECO round; top sign-off: SIGNOFF FAIL on clocks (port skew), slack open
     - -68.2 (sign-off)
     - -405
     - +8.9 (sign-off)
     - 0
     - 0
     - 7,579
   * - release 1.1 trial
     - helene_stm
     - ECO round (release bank views, before ``fd39473``); its route left 382 markers after the fallback
     - -6.7 (flow, routed)
     - -9
     - +5.3 (flow, routed)
     - 0
     - 382 (router)
     - 7,933
   * - release 1.1, bank
     - stash_bank
     - GDS, the same views as release 1.0; bank sign-off: SIGNOFF PASS, release run PASS
     - +16.1 (sign-off)
     - 0
     - +12.1 (sign-off)
     - 0
     - 0
     - 3,482
   * - release 1.1, top
     - helene_stm
     - GDS after an ECO round; top sign-off: SIGNOFF FAIL (clocks open on port skew, 52.4 ps; the stale
       slack row)
     - +6.6 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 0
     - 0
     - 7,874

   * - release 1.2, bank
     - stash_bank
     - GDS after an ECO round (full detailed route as its fallback); bank sign-off: SIGNOFF PASS,
       release run PASS
     - +20.2 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 3,472

   * - release 1.2, top
     - helene_stm
     - routed with 0 markers; the first ECO round's route stopped three times (DRT-1231) and its full
       detailed route did not converge (18,483 markers after eight iterations); stopped
     - -27.0 (flow, routed, before the ECO round)
     - -47.4
     - -7.4 (flow, routed, before the ECO round)
     - 0
     - 18,483 (router, stopped)
     - 8,080 (before the ECO round)

   * - release 1.2, top, ECO round A
     - helene_stm
     - the rewritten round on the same routed database; routed with 0 markers at its third session;
       top sign-off: SIGNOFF FAIL (setup on the reset path, one clock pin's slew, record)
     - -35.6 (sign-off)
     - -296.9
     - +3.9 (sign-off)
     - 0
     - 0
     - 7,984.8

   * - release 1.2, top, ECO rounds B and C
     - helene_stm
     - routed with 0 markers at the third session each; the two clock-gate enables missed (flow)
     - -10.8 and -11.6 (flow)
     - -21.3 and -23.0
     - +12.0 (flow)
     - 0
     - 0
     - not recorded

   * - release 1.2, top, final (ECO round E)
     - helene_stm
     - GDS; top sign-off: SIGNOFF PASS (29 checks, recorded), release run PASS (30); own checks pass
       but the partition budget
     - +17.7 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0
     - 7,983.5

   * - ``make signoff`` at ``fb32cca`` from an empty build
     - both
     - GDS of both levels, equal to release run 1.2's but for date records; SIGNOFF PASS at both levels (28 and 29
       checks); own checks pass but the partition budget
     - +20.2 (bank), +17.7 (top), sign-off
     - 0
     - +10.3 (bank), +4.2 (top), sign-off
     - 0
     - 0
     - 3,472 (bank), 7,983.5 (top)

   * - partition split study (release 1.2 layouts, no rebuild)
     - stash_bank
     - bank timing at a split per port name (``--only timing``): one ``ins_leaf`` endpoint misses;
       partition budget passes every group but ``ins_`` (-9.2)
     - -0.3 (sign-off, bank)
     - -0.3
     - +3.4 (sign-off, bank)
     - not run
     - not run
     - 3,472 (release 1.2 bank)

   * - release 1.3 placement trial (``4d07a61``, placed bank's abstract)
     - helene_stm
     - placement: insertion registers in their box; trial global route 0 overflow after 7 extra
       iterations
     - +1.2 (flow, ideal clocks)
     - 0
     - -5.7 (flow)
     - 0 (trial)
     - not run
     - not recorded
   * - ``make signoff`` at ``4d07a61`` (release 1.3, empty ``build/``)
     - stash_bank
     - GDS and views; SIGNOFF PASS, 28 checks
     - +13.8 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0
     - 3,482.2
   * - ``make signoff`` at ``4d07a61`` (release 1.3, empty ``build/``)
     - helene_stm
     - clock tree (+31.2 setup, +9.6 hold in the flow; partition budget passes on its database,
       estimates); the route stage failed on global routes: -160.0 after setup repair, then
       GRT-0232 (routing congestion) in hold repair
     - -160.0 (flow, global route)
     - -1,827.2
     - not recorded
     - 0
     - not run
     - not recorded
   * - release 1.3 trial, fill port registers held in the south band (``1e03ca0`` and the box)
     - helene_stm
     - route stage, global route: 0 overflow after 34 extra iterations, the clock trunk detoured
       (81.8 fF on ``clk_trunk_1``); stopped during repair on global routes after about 50 minutes
     - -1,142.5 (flow, before repair)
     - -148,897.1
     - -27.0 (flow, before repair)
     - 0
     - not run
     - not recorded
   * - release 1.3 trial, insertion registers at the south end (current commit without their box)
     - helene_stm
     - clock tree; trial global route 0 overflow after 5 extra iterations (951,684 um); partition
       budget on its database passes every group but ``scan_`` inputs (-86.5, the BIST counter's
       chain stages), estimates
     - +29.3 (flow)
     - 0
     - +9.3 (flow)
     - 0 (trial)
     - not run
     - not recorded
   * - make signoff at ``661c83d`` (release 1.3)
     - stash_bank
     - sign-off: SIGNOFF PASS, 28 checks
     - +13.8 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,482
   * - make signoff at ``661c83d`` (release 1.3)
     - helene_stm
     - sign-off: SIGNOFF FAIL (``equiv``, ``rtl``, ``slack``, ``electrical``); partition budget
       fails on ``rd_`` (-23.4)
     - -6.5 (sign-off)
     - -6.5
     - +8.4 (sign-off)
     - 0
     - 0 (sign-off)
     - 7,974
   * - release 1.3, two ECO rounds on the routed database of ``661c83d`` (``92db78f``)
     - helene_stm
     - sign-off: SIGNOFF FAIL (``equiv``, ``rtl`` on the bank scan inputs; ``levels``, see the run record); partition budget passes; own checks pass but clock slew (79.3 at SS)
     - +28.4 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 0
     - 0 (sign-off)
     - 7,977
   * - release 1.3, top rebuilt from its scan stage (``f5feac2``)
     - helene_stm
     - sign-off: SIGNOFF FAIL (``slack``: hold at FF at the fill inputs); partition budget passes; own checks pass but flat timing's hold at FF and the clock tree check (insertion 596.5, clock slew 77.7 at SS)
     - +7.8 (sign-off)
     - 0
     - -5.9 (sign-off)
     - -70.3
     - 0 (sign-off)
     - 7,982
   * - release 1.3, ECO and finish again with the port hold correction (``c2d6dd5``)
     - helene_stm
     - sign-off: SIGNOFF PASS, 29 checks; partition budget and flat timing pass; own clock tree check fails (insertion 596.6, clock slew 77.7 at SS)
     - +7.0 (sign-off)
     - 0
     - +10.5 (sign-off)
     - 0
     - 0 (sign-off)
     - 7,993
   * - ``make signoff`` at ``139130d`` (release 1.3, empty ``build/``)
     - stash_bank
     - sign-off: SIGNOFF PASS, 27 passed (the same checkpoints as at ``661c83d``)
     - +13.8 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,482
   * - ``make signoff`` at ``139130d`` (release 1.3, empty ``build/``), gates roots behind a twin
     - helene_stm
     - final database; own checks all pass (clock tree: insertion 571.4, skew 89.2, clock slew 74.4 at SS); sign-off stopped after ``electrical`` failed on one pin (570.8 ps at SS) and 22 checks passed, ``slack`` among them
     - +12.1 (flow)
     - 0
     - +11.7 (flow)
     - 0
     - 0 (router)
     - not recorded
   * - release 1.3, third ECO round (``6b6f67e``), ECO to finish again in the same build
     - helene_stm
     - final database; the slice pin still at 570.1 ps at SS (scratch STA session), so not signed off
     - +12.1 (flow)
     - 0
     - +12.1 (flow)
     - 0
     - 0 (router)
     - 8,129
   * - release 1.3, routed long nets split in the ECO rounds (``21223ec``), ECO to finish again in the same build
     - helene_stm
     - sign-off: ``slack`` fails (5 endpoints), ``electrical`` passes; own checks pass but flat timing; slowest pin 225.8 ps at SS
     - -41.8 (sign-off)
     - -107.8 (flow)
     - +12.0 (flow)
     - 0
     - 0 (router)
     - 8,132
   * - release 1.3, ECO rounds until met (``7818a39``), ECO to finish again in a copy of the same build
     - helene_stm
     - sign-off ``--only slack,electrical``: both pass; whole run not read
     - +26.4 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0 (router)
     - 8,132
   * - ``make signoff`` at ``93fd32c`` (release 1.4, empty ``build/``)
     - stash_bank
     - sign-off: SIGNOFF PASS, 27 passed; ``--release`` at ``24d10ae`` SIGNOFF PASS, 29 passed
     - +7.0 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,480
   * - ``make signoff`` at ``93fd32c`` (release 1.4, empty ``build/``)
     - helene_stm
     - sign-off: 27 passed, ``crossings`` failed (reset entry in the shift mode, closed at ``c3550d0``); own checks pass but clock slew (133.0 at SS at a trunk buffer) and partition budget (``ins_`` -6.9, ``req_`` -7.8)
     - +26.0 (sign-off)
     - 0
     - +12.1 (sign-off)
     - 0
     - 0 (sign-off)
     - 8,039
   * - ``make signoff`` at ``b08d3bd`` (release 1.5, empty ``build/``)
     - stash_bank
     - sign-off: SIGNOFF PASS, 27 passed; ``--release`` 29 passed
     - +7.0 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,480
   * - ``make signoff`` at ``b08d3bd`` (release 1.5, empty ``build/``)
     - helene_stm
     - sign-off: 27 passed, ``slack`` failed (hold at FF on one endpoint); own checks pass but clock slew (78.8 at SS at the centre trunk net) and partition budget (``req_`` hold -1.2 at FF)
     - +25.7 (sign-off)
     - 0
     - -9.8 (sign-off)
     - 0
     - 0 (sign-off)
     - 7,990
   * - ``make signoff`` at ``69093a3`` (trunk rule at twice the width), stopped
     - helene_stm
     - bank as release 1.5 (SIGNOFF PASS); the top stopped in its route stage once a scratch preview's detailed route at ``69093a3`` still held 115 violations after 13 iterations, 108 of them rect-only on M4 and M5
     - +13.2 (flow, global route of the preview)
     - 0
     - not run
     - 0
     - not run
     - not recorded
   * - ``make signoff`` at ``294e786`` (release 1.6, empty ``build/``)
     - stash_bank
     - sign-off: SIGNOFF PASS, 27 passed (netlist and DEF as release 1.5)
     - +7.0 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,480
   * - ``make signoff`` at ``294e786`` (release 1.6, empty ``build/``)
     - helene_stm
     - sign-off: 27 passed, ``slack`` failed only on the stale pending row of release 1.5's hold miss (with the rows updated: ``--only slack`` 45 of 45, ``--release`` SIGNOFF PASS, 30 passed); own checks pass but flat timing (setup -1.9 at SS inside the top) and partition budget (``req_`` hold -0.4 at FF)
     - +0.3 (sign-off)
     - 0
     - +10.6 (sign-off)
     - 0
     - 0 (sign-off)
     - 7,978
   * - ``make signoff`` at ``0cf0550`` (release 1.7, empty ``build/``)
     - stash_bank
     - sign-off: SIGNOFF PASS, 27 passed
     - +7.0 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,480
   * - ``make signoff`` at ``0cf0550`` (release 1.7, empty ``build/``)
     - helene_stm
     - route stage (0 violations after detailed routing); the ECO stage's first round started from it
     - -11.4 (flow, route stage)
     - -13.7 (flow)
     - -3.8 (flow, route stage)
     - 0
     - 0 (flow)
     - not recorded
   * - ``make signoff`` at ``4ae9cc7`` (release 1.8, on release 1.7's build)
     - stash_bank
     - sign-off: SIGNOFF PASS, 27 passed
     - +7.0 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,480
   * - ``make signoff`` at ``4ae9cc7`` (release 1.8, on release 1.7's build)
     - helene_stm
     - ECO stage, three rounds (0 violations after each round's route); finish; sign-off: SIGNOFF FAIL, 24 passed, failed ``grid``, ``routing``, ``ir`` and ``lvs`` at two clock buffers cut off from their supplies (R71); own checks pass but the IR sum
     - +26.2 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0 (flow); sign-off ``routing`` one short of VDD to VSS on M1
     - 7,978

Records
-------

- ``spine_congestion.rst``: the top's trial global route, the read trunk chains and the spine's width.
- ``top_clock_tree.rst``: the top's clock tree once the spine's registers were gated.
- ``top_signoff.rst``: the top's first whole sign-off run, its misses and their causes.
- ``bank_signoff.rst``: the bank's sign-off runs.
- ``mutants.rst``: the mutant check and the tests it led to.
- ``own_checks.rst``: the project's own checks and the bad inputs that showed each failing.
- ``closure.rst``: the closure runs of both levels and the clean ``make signoff`` run.
- ``release.rst``: the changes after the closure run, the top trial that judged them, and the
  release run 1.0 of both levels.
- ``release_1_1.rst``: what release run 1.0 showed, the changes that followed, their trials, and
  release run 1.1.
- ``release_1_2.rst``: what release run 1.1 showed, the changes that followed, their trial,
  release run 1.2, and the five runs of the top's rewritten ECO round.
- ``release_1_3.rst``: the changes that close the partition budget at its cause, their trials at
  placement and after the clock tree, the review of the changed design, and the runs.
- ``release_1_4.rst``: the occupancy mend, ``scan_en`` in the shift mode, the bank's ECO rounds, and
  ``make signoff`` of both levels with its sign-off and own checks.
- ``release_1_5.rst``: the causes of release 1.4's own-check misses, the top's clock tree and budget
  views that close them, and ``make signoff`` of both levels with its three misses.
- ``release_1_6.rst``: the causes of release 1.5's three misses, the trunk's drivers and rule, the
  budget views' hold times, and ``make signoff`` of both levels with its two misses.
- ``release_1_7.rst``: continuous integration and ``make signoff`` at ``0cf0550``, with the top's ECO
  setup bar and the budget views' hold allowance.
- ``release_1_8.rst``: the clock buffer moves of the ECO rounds, and ``make signoff`` at ``4ae9cc7`` on
  release run 1.7's build.
- ``top_rtl_names.rst``: register names through synthesis, and the rtl check on the synthesized top.
- ``partition_split.rst``: a split of the partition budget per port name, judged on release 1.2's
  layouts, and why ``ins_leaf`` still misses.
- ``partition_budget.rst``: the spine's timing at every bank pin against the partition budget
  (generated by ``scripts/partition_budget.py``).
- ``scan_map.rst``: every scan chain with its ports, length and polarity (generated by
  ``scripts/scan_map.py``).
- ``bist_map.rst``: the 16 macros with their result bits and the March C- order (generated by
  ``scripts/bist_map.py``).
