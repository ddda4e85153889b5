Own checks
==========

The sign-off command judges each level alone, so a few of the specification's targets are left to short
scripts of our own: the four-state simulation, the scan shift through every chain, flat timing and the
clock tree across both levels, the SLVT share, the summed IR drop and the idle power. Partition utilization
is measured by ``scripts/check_floorplan.py`` and is not repeated here. ``make own-checks`` runs them all
(``scripts/checks.mk``); none of the targets builds the flow, and each fails when an input, a tool, a report
field or a result line is missing, when a line cannot be read, or when a run times out.

================= =========================== =======================================================================
target            script                      inputs
================= =========================== =======================================================================
check-four-state  ``four_state.py``           RTL, SRAM models, the kit's ICG model, ``tests/cases/four_state_tb.sv``
check-slvt-share  ``slvt_share.py``           ``build/LEVEL/final.odb`` of both levels
check-clock-tree  ``flat_sta.py clock_tree``  ``build/LEVEL/final.v`` and ``final.spef`` of both levels
check-flat-timing ``flat_sta.py flat_timing`` the same
check-ir-sum      ``ir_sum.py``               ``build/signoff/LEVEL/report.json`` of both levels
check-idle-power  ``idle_power.py``           sign-off reports of both levels, at full load and idle
check-scan-shift  ``scan_shift.py``           ``build/LEVEL/final.odb`` and ``reports/scan_chains.txt``
================= =========================== =======================================================================

``CHECK_STAGE=scan`` points the database checks at an earlier checkpoint, and ``CHECK_JOBS`` (default 2)
bounds the parallel timing sessions.

How the checks work
-------------------

- Four-state. Icarus (``-g2012``) runs the top RTL with X in every register at power-up. Both resets are
  held for their minimum length (16 ``clk``, 8 ``hclk``) and released together, and every control output
  is sampled on each falling edge for 600 core cycles. Once ``fill_ready`` rises, one lookup of an address
  that was never filled must answer a single beat with ``lookup_rsp_hit`` 0, ``last`` 1 and zero data. The
  kit's ``ICGx2_ASAP7_75t_R`` model is read in place as a library. Icarus prints two kinds of ``sorry``
  notes that we accept by name, since neither changes a value: a constant part-select in an ``always_comb``
  (the process becomes sensitive to the whole vector) and ``ifnone`` in the kit's timing blocks, which are
  not simulated. Any other compiler line fails the check.
- Scan shift. The netlist is written from the level's database, and the kit's RVT models stand in for
  every threshold voltage. The models have no delay, so each flop and latch is wrapped with 10 ps on its
  output; without it a flop would change before a register later on the clock tree samples it. Every clock
  runs at 100 MHz with ``scan_en`` high, 256 random bits are shifted through each chain, and each bit must
  come out after exactly the chain's length with the polarity of the chain map (each SDFH inverts, so a
  chain of odd length inverts). On a mismatch the bench searches for the length and polarity that would
  explain the output. At the top, chains 0 to 31 run through the banks and take their lengths from the
  bank's map.
- Clock tree and flat timing. Each mode and corner is a fresh OpenSTA session that links the top's netlist
  with the bank's, reads the top's SPEF and the bank's once for each instance (``read_spef -path``), and
  reads the top's SDC of the mode with the tree marked built. A driver of a loaded net without parasitics
  fails the session. Latency is counted from the ``clk`` port to every register and SRAM clock pin of both
  levels, midway between early and late as sign-off counts it, and must be at most 595 ps with at most
  100 ps of skew at SS, FF and TT in every mode. OpenSTA passes no edge through a clock gate whose test
  enable is held at 1, so in the shift mode the scan enable is left free for the measurement; every
  session must reach the same clock pins. The largest slew at any clock-network pin is reported, and
  judged if the SDC sets ``set_max_transition -clock_path``. Flat timing reports WNS and TNS, and the worst
  paths through a bank pin, in the functional and BIST modes. Setup is judged at SS and hold at SS and FF.
- SLVT share. Cells with the ``_SL`` suffix over all standard cells (taps, fill and decap left out), for
  the bank, the top's own cells, and both levels with the bank counted eight times. The limit is 28%.
- IR sum. The drop of each rail is the bank's plus the top's, from the ``drop/NET`` items of the sign-off
  ``ir`` check, against 3% of the kit's typical supply (0.7 V, read from its TT Liberty), so 21 mV.
- Idle power. Standard-cell power is ``power_mw`` less ``macro_power_mw`` and ``pad_power_mw``. The spine
  and eight banks at idle must be at most 15% of the same at full load. The idle figures come from a second
  sign-off run of each level with ``power.from_ns`` and ``power.to_ns`` set to the bench's idle window
  (``build/signoff/LEVEL_idle/report.json``); both runs must have measured the same database.

Results so far
--------------

The top had reached placement and the bank its final database when these were run.

================ ===================================================================================
check            result
================ ===================================================================================
four_state       pass: ready 72 cycles after reset, miss answered with hit 0, no unknown in 600 cycles
scan_shift       bank pass on ``scan.odb`` and on ``final.odb``: chains of 980, 981, 980 and 981 flops;
                 top not stitched yet. On the top's placement netlist with the final bank, chains 0 to
                 31 passed through all eight banks (13 minutes in Icarus), and chains 32 to 39 failed
                 as expected, since they are still tied low
slvt_share       fails for want of the top's ``final.odb``; bank final 0.00%, top placement 0.25%,
                 both levels 0.05%
clock_tree       fails for want of the top's final netlist and SPEF
flat_timing      fails for want of the top's final netlist and SPEF
ir_sum           fails for want of both sign-off reports
idle_power       fails for want of the sign-off reports, and the bench prints no idle window yet
================ ===================================================================================

Seen to fail
------------

Each check was run once by hand on a bad input. The inputs were made in ``build/checks``.

=========== ============================================== =======================================================
check       bad input                                      printed
=========== ============================================== =======================================================
four_state  copy of the bench with both resets held high   ``FOUR_STATE UNKNOWN lookup_req_ready x at 16000`` and
            from the start                                 16,808 unknown samples, ``FAIL four_state: 24 problems``
slvt_share  bank ``cts.odb`` with every second logic cell  ``FAIL slvt_share stash_bank: 10037 SLVT of 23891 cells
            swapped to its SLVT twin                       (42.01%)``, both levels 34.40%
scan_shift  bank chain map giving chain 2 as 979 flops     ``SCAN_SHIFT CHAIN 2 FAIL 135 of 256 bits wrong from
            instead of 980                                 cycle 979; expected length 979 true, measured 980 true``
clock_tree  top placement netlist (no tree), bank          ``FAIL clock_tree func SS: clk latency 4769.6 to 5750.1
            ``cts`` netlist, no parasitics                 ps (at most 595), skew 980.5 ps``, and FAIL in all nine
                                                           sessions
flat_timing the same inputs                                ``FAIL setup func SS: WNS -4472.3 ps``, worst across a
                                                           bank boundary from ``clk_en[0]_reg`` to the bank's gate
ir_sum      hand-made reports, 4.9 mV bank and 17 mV top   ``FAIL ir_sum VDD: bank 4.9 mV + top 17 mV = 21.9 mV,
            on VDD                                         3.129% of 0.7 V (at most 3.0%, 21 mV)``
idle_power  hand-made reports, bank idle 1.5 of 4.5 mW     ``FAIL idle_power: 15 mW idle against 56 mW at full
                                                           load, 26.8% (at most 15%)``
bumps       the bank's ``pdn.odb``, which has no M9        ``FAIL bump_sources: net VDD has no M9 strap``, exit 1
=========== ============================================== =======================================================

The missing-input case was also seen for every check (for example ``FAIL ir_sum:
build/signoff/stash_bank/report.json is missing``). The hand-made reports follow the sign-off command's item
and figure names. Both scripts were then run on a real sign-off report of the bank, given for both levels to
test the parsing only: it reads ``drop/VDD`` as 5.45 mV (0.779%, over the bank's own 0.75%) and ``drop/VSS``
as 4.24 mV, and standard-cell power as 17.41 - 12.86 = 4.54 mW of the workload.
