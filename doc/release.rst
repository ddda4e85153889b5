Helene-STM release 1.0
======================

Release 1.0 is the stash manager as built from this repository at the release commit: the RTL of
both levels, the testbench, constraints by mode, the flow from synthesis to GDS, the sign-off
configuration, the hand-off views and the budget, scan and BIST records. The bank partition
(``stash_bank``) is signed off. The top (``helene_stm``) is not: it misses setup at SS on the lookup
chain and the port-skew bar of the clock check, as listed below. All figures come from the release
run (run record "Release run 1.0"), which ran ``make signoff`` in a fresh clone with an empty
``build/`` and then ``signoff run --release`` on both levels.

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
bank sign-off    SIGNOFF PASS, 27 checks
bank release     SIGNOFF PASS, 28 checks (``--release``: the record check compared as well)
top sign-off     SIGNOFF FAIL: 26 checks pass, clocks fails on port skew, slack is open
top release      SIGNOFF FAIL: 27 checks pass (the record check among them), slack and clocks fail
================ =================================================================================

Figures
-------

Timing of SRAM paths rests on the fakeram macros' typical-only view (derated 10%), and SRAM power on
the specification's 8 and 1.5 mW per macro, so those figures are estimates.

================================ ===================== ====================================================
figure                           target                release run
================================ ===================== ====================================================
setup at SS                      0 or more             bank +16.1 ps; top -68.2 ps on 19 endpoints
hold at FF                       0 or more             bank +12.1 ps; top +8.9 ps
throughput                       400 cycles an access  400, no write-back bubble
uncontended lookup               9 cycles              9
BIST                             2,000 cycles          1,303; each macro's fault sets only its own bit
IR drop, VDD and VSS             0.75% bank, 2.25% top bank 0.32% and 0.47%; top 0.47% and 0.59%
clock slew at TT                 60 ps                 bank 22.0 ps; top 51.5 ps
port skew                        50 ps                 bank 17.3 ps; top 78.3 ps (``ins_valid[7]_reg``)
mutants, all and control         85% and 70%           bank 26 of 30 and 15 of 20; top 27 of 30 and 17 of 20
coverage, lines and branches     90%                   bank 98.9% and 97.8%; top 99.6% and 99.3%
power, workload at TT            estimate              bank 16.84 mW; top 144.0 mW (134.7 mW SRAM)
die                              9,300 and 105,500 um2 bank 9,277.5 um2; top 105,168 um2
cells                            (planned)             bank 20,693; top 20,477 logic cells, 43,274 placed;
                                                       186,021 over both levels
================================ ===================== ====================================================

Own checks
----------

================================ =====================================================================
check                            release run
================================ =====================================================================
four-state                       PASS: no control output unknown after reset (600 cycles)
port registers                   PASS: 1,072 port bits registered at the edge
SLVT share                       PASS: 0.41% over both levels (top 1.96%, bank 0.06%), limit 28%
scan map and scan shift          PASS: 40 top chains (94 to 1,100 flops) and the bank's 4 (980 and 981)
IR sum of both levels            PASS: 0.78% on VDD and 1.06% on VSS, limit 3%
idle power                       PASS: 10.9% of full load, limit 15%
views                            PASS: LEF, netlists, Liberty and SPEF agree at both levels
flat timing                      FAIL: setup -67.9 ps at SS on the lookup chain; hold -6.3 ps at FF on
                                 the ``fill_data`` inputs, +16.3 ps at SS
clock tree                       FAIL: insertion 474.5 to 607.4 ps and skew 132.8 ps at SS (limits 595
                                 and 100 ps); slew 92.0 ps at SS at a leaf buffer's input (SDC 75 ps)
partition budget                 FAIL: ``rd_`` -217.4, ``ins_`` -137.7, ``stat_`` -77.6, ``bist_`` -60.5 ps
                                 of setup margin; output hold margins down to -57.0 ps
================================ =====================================================================

Open items
----------

These are the rows of ``signoff/pending`` at the release commit.

* ``helene_stm:slack``: setup -68.2 ps at SS in func and bist on 19 endpoints (release run): the lookup chain from the rd_kind outputs of u_bank0 and u_bank1 through the enable tree of g_read_row[0] and four rows of AO221 gates into u_lookup.beat_data (-68.2 ps, about 800 ps after the bank pin), u_fill.credit into three fill clock gates' enables (-34.1 ps) and lookup_rsp_ready into the response data gate's enable (-16.8 ps); three ECO rounds failed in the closure run, the beat registers now end the chain with the response logic behind them (-53.1 ps in the closure run, -76.3 ps routed in the trial, -68.2 ps after this run's ECO round), and another register stage would take the lookup to 10 cycles against its limit of 9, so the chain itself must get faster.
* ``helene_stm:clocks``: port skew 78.3 ps at SS (60.2 ps TT, 50.5 ps FF) against 50 ps, ins_valid[7]_reg clocked at 476.8 ps against the mean of 555.1 ps, 5 of 1,084 port registers over (release run): the write-back buffer's gated groups come 50 to 130 ps after the plain groups once routed and move the mean late, and the balance can only delay; found in the release run, not yet attempted.
* ``flat_timing``: setup -67.9 ps at SS in func and bist (u_bank0/rd_valid_reg to u_lookup.beat_data[0][106]_reg, the lookup chain as in helene_stm:slack); hold -6.3 ps at FF (TNS -211.6 ps) on the fill_data inputs into u_fill.port_data, whose input delay counts from the flat design's mean arrival, and +0.5 ps across the bank boundary into the late return registers; hold +16.3 ps at SS (release run).
* ``clock_tree``: clk insertion 474.5 to 607.4 ps at SS against 595 ps and skew 132.8 ps at SS (106.6 ps TT, 91.9 ps FF) against 100 ps, latest at u_writeback.u_buffer.data[14][59]_reg and earliest at ins_valid[7]_reg; clock slew 92.0 ps at SS and 84.0 ps at TT at clkbuf_leaf_16__17537_/A against the SDC's 75 ps (release run): the write-back buffer's sixteen gates each clock 256 flops spread over the whole buffer, and the routed tree runs about 85 ps later than its estimate at the clock-tree stage; the repeated gates-cluster wires removed the closure run's 122.1 ps.
* ``partition_budget``: setup: rd_ outputs -217.4 ps (u_bank0/rd_valid), ins_ inputs -137.7 ps (u_bank7/ins_data[0]), stat_ outputs -77.6 ps, bist_ inputs -60.5 ps (u_bank7/bist_en); output hold margins -7.6 to -57.0 ps on rd_, sel_ and scan_ against the 600/650 ps budget (release run); the read chains take about 800 ps after the bank's output, and the budget's minimum output delay of 0 ignores the bank's clock-to-output.

Beyond those rows, the locked ``cells`` limits (46,000 for the bank, 28,000 for the top) stand at
twice the specification's estimates of the two levels; the names and values were kept.
