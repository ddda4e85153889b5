# Helene-STM

Helene-STM is the stash manager of a Path ORAM controller for one protected DDR5-4000 channel. It holds
the blocks of the path being read and the blocks that could not be written back yet, answers lookups from
the ORAM front end, and writes each path back leaf to root. It runs at 1.0 GHz with one 256-bit beat per
cycle on every data port, and is built in ASAP7 as eight hardened bank partitions (`stash_bank`, 32 slots
each, one 64x256 data SRAM and one 64x28 index SRAM) around a top-level spine (`helene_stm`).

![Routed top of release 1.6 at 294e786: eight banks in four mirrored pairs along the 45 um spine, the clock trunk in dark red, supply grid hidden](runs/helene_stm_final.png)

**Not signed off.** `make signoff` from a fresh clone at `294e786` with an empty `build/` (release 1.6,
`runs/release_1_6.rst`), run once without a restart, gives SIGNOFF PASS for the bank, and the top's
sign-off fails only on the pending row of release 1.5's hold miss, which the run closed (setup +0.3 ps
at SS, hold +10.6 ps at FF). With the rows updated, `signoff run signoff/helene_stm.toml --release`
from this checkout on that build gives SIGNOFF PASS for the top (30 passed, the lock and the record
compared). Two of the project's own checks fail, each in `signoff/pending`: flat timing reads setup at SS
-1.9 ps on one path inside the top (`u_writeback.offer_mask[17]_reg` to `sel_grant_mask[11]_reg`), and
the partition budget `req_` hold at FF -0.4 ps at `u_bank6/req_leaf[2]`. Release 1.6 closed the top's
hold (-9.8 to +10.6 ps at FF) and the clock slew (78.8 to 65.4 ps at SS): each trunk branch now has a
driver of its own and the trunk's nets twice the spacing; insertion fell to 519.2 ps and skew to 64.7
ps at SS.

Release 1.7 (`runs/release_1_7.rst`) is `make signoff` from a fresh clone at `0cf0550`, which holds
`b0bc5d6`, with an empty `build/`: the bank gives SIGNOFF PASS again (27 passed, setup +7.0 ps, hold
+6.9 ps), and the record holds the top through its route stage (0 overflow, 0 violations after
detailed routing) and its first ECO round, which made the clock worse (R70, below); the top's later
ECO rounds, sign-off and own checks are not recorded there, so the figures below stay release 1.6's. `.ci/run` at `0cf0550` with an empty `HOME` passed 9 of 9 steps.

Release 1.8 (`runs/release_1_8.rst`) is `make signoff` at `4ae9cc7`, which keeps a clock buffer's ECO
move only where legalisation puts it within 2 um of its aim (R70), on release 1.7's build: stages up to
the route stage were kept by their keys, the bank's ECO stage ran again with the same database, and the
bank gives SIGNOFF PASS (27 passed). The top's ECO stage ended after three rounds with setup +26.2 ps
at SS and hold +10.7 ps at FF in the flow and the clock as at the route stage (latest register arrival
507.4 ps at SS). Its top sign-off gives SIGNOFF FAIL on `grid`, `lvs`, `routing` and `ir` (24 passed):
two clock buffers that the ECO round tried to move and put back lost their orientation and their
supply pins (R71, mended at `0df2041`, which no run has laid out yet); every other check passes,
`slack` (setup +26.2 ps at SS, hold +10.3 ps at FF), `electrical`, `drc`, `bench` and `gatesim` among
them. The own IR sum fails with `ir`; idle power passes (13.1%). On that layout the own checks
that release 1.6 missed pass: flat timing (setup +7.0 ps at SS, hold +10.7 ps at FF) and the
partition budget (38,112 pin margins); so does the clock tree check (507.4 ps, skew 61.3 ps at SS).
It is not a run from an empty `build/`, and the table below stays release 1.6's.

Release 1.5 (`runs/release_1_5.rst`) closed release 1.4's gate balance buffer slew and the budget's
setup, and left the three misses that release 1.6 worked on. Release 1.4 (`runs/release_1_4.rst`) mended
the persistent occupancy after an early path end (review entry R64) and timed `scan_en` in the shift
mode at both levels (R65). Release 1.3 (`runs/release_1_3.rst`) was built and checked but never signed
off on one layout; release 1.2 (`runs/release_1_2.rst`) gave `SIGNOFF PASS` on both levels, and `make
signoff` at `7233cf0` rebuilds it. The bank's single-session ECO script `flow/eco.tcl`, which `make` no
longer runs, built the bank of releases 1.2 and 1.3 (at `139130d`).

## Targets and results

Figures are from release 1.6's `make signoff` at `294e786` (above): "bank run" and "top run" are the
levels' `signoff run` in it, recorded in `runs/signoff.csv`, and "own checks" the project's own checks
on its layouts. Timing of SRAM paths rests on the fakeram macros' typical-only view (derated 10%), and
their power on the specification's 8 and 1.5 mW per macro, so those figures are estimates.

| target | specification | measured | source |
|---|---|---|---|
| throughput | 400 cycles per path access | 400, no write-back bubble | top run, bench workload |
| uncontended lookup | 9 cycles | 9, also from gated-off banks | top run, bench lookup |
| select loop | 8 cycles | 6 | RTL design, protocol model at 5 |
| BIST | all 16 macros, 2,000 cycles | 1,303 from the pin; each macro's fault sets only its own bit; passes in RTL and in gate simulation of the top's synthesized and final netlists | top run, bench bist and bist_fault; `runs/bist_map.rst` |
| setup at SS, 5% OCV, 30 ps | slack >= 0 | bank +7.0 ps; top +0.3 ps; flat across both levels fails: -1.9 ps on `u_writeback.offer_mask[17]_reg` to `sel_grant_mask[11]_reg` inside the top (worst across a bank boundary +59.2 ps) | bank run, top run, own checks |
| hold at SS and FF, 8 ps | slack >= 0 | bank +6.9 ps FF; top +10.6 ps FF (+35.5 ps SS); flat +11.3 ps FF, +35.5 ps SS | bank run, top run, own checks |
| port budgets | fill, wb 400 ps; lookup 500 ps; AHB 900 ps; `scan_en` 500 ps in shift | every lookup and fill input registered at the edge (port check: 1,072 bits); port skew figure 32.1 ps at the top and 8.2 ps in the bank, and sign-off's `clocks` check passes at both levels; `scan_en` timed in the shift mode at both levels | own checks, top run, bank run |
| partition budget | one budget for both orientations | fails on one pin: `req_` hold at FF -0.4 ps at `u_bank6/req_leaf[2]`; every setup group passes (`ins_` +27.8 ps, `req_` +34.4 ps at SS) and every other group passes at all eight banks in R0 and MY, func and bist (`runs/partition_budget.rst`) | own checks |
| SLVT share | at most 28% | 0.31% of both levels (bank 0.02%, top 1.53%) | own checks |
| partition utilization | 52% | 51.4% (scan flops at their size) | floorplan check |
| channels | at most 12 um | 6.48 um; spine 45.1 um (not a channel) | floorplan check of both levels (release 1.2; floorplans unchanged) |
| insertion and skew through the hierarchy | 595 ps, 100 ps | 454.5 to 519.2 ps at SS, skew 64.7 ps (55.8 ps TT, 50.9 ps FF), passing | own checks |
| clock slew | 60 ps at TT on register clock pins | top 27.0 ps, bank 21.3 ps (sign-off's `clocks`); the own check's 75 ps on every clock pin of both levels: 65.4 ps at SS at `clkbuf_3_4__f__17544__clone_3/A`, passing | top run, bank run, own checks |
| idle standard-cell power | at most 15% of full load | 13.2% (6.43 of 48.9 mW) | own checks |
| static IR drop | 3% per rail (0.75% bank, 2.25% top) | summed 0.86% (VDD) and 0.94% (VSS); top 0.59% | bank run, top run, own checks |
| scan chains | at most 1,100 flops | bank 980 and 981; top 94 to 1,100 flops in 40 chains, the status stages, BIST enable copies, BIST counter and the fill's carried count behind bank scan outputs; the shift simulation passes through all 40 top chains and the bank's four | `runs/scan_map.rst`, own checks |
| mutants | 26 of 30, 14 of 20 | top's draw 29 of 30 and 17 of 20; bank's draw 26 of 30 and 15 of 20. At `4422585`, which checks the first `fill_ready` edge after a core reset, `--only mutants` gives the top 29 of 30 and 17 of 20 and the bank 27 of 30 and 15 of 20 (`runs/mutants.rst`) | top run, bank run, `--only` runs |
| coverage | 90% of lines and branches | top 99.6% and 99.3%; bank 98.9% and 97.8% | top run, bank run |
| cells | bank about 23,000, spine about 14,000 (estimates) | bank 23,006 synthesized; spine 22,909 synthesized, 45,468 standard cells placed in the routed top | bank run, top run |
| outline | tall, near 1.6:1; die at most 105,500 um2 (top), 9,300 um2 (bank) | top 258.98 x 406.08 um (105,168 um2); bank 104.76 x 88.56 um (9,277.5 um2) | top run, bank run |
| power | estimate | top 145.3 mW (134.8 mW of it in the banks, SRAM estimates included); bank 16.85 mW | top run, bank run |

`SLOTS` is 32: the bank came out at the requirement's 23,000 cells at 32 slots, and 32 is
above the throughput bound of about 24.

## RTL freeze

The RTL was frozen at commit `664121c`. Five changes followed with a sign-off run as their reason:
`5e64f3b` registers the lookup request at the port and `a570b5c` the fill inputs (top run 1, review
entry R22), `36b5f4f` ends the lookup chain at the beat registers, which takes the lookup to 9
cycles (closure run, R31), and `fe0695a` runs the lookup chain in two halves that meet at the beat
registers in the middle of the spine, with each row joined in kept 16-bit slices (release run 1.0,
R35; still 9 cycles), and `66c2a54` does the same for the write-back chain, which meets at the return
registers (release run 1.1, R38; no cycle added). Release 1.4's `a1c5913` and `93fd32c` mend the fill's
persistent occupancy after an early path end (R64; no cycle added). Coverage runs in CI.

## What is closed and what is open

Closed for release 1.6 (`make signoff` at `294e786`): the top's hold (+10.6 ps at FF; R67's sign-off
miss), the clock slew of every clock pin of both levels (65.4 ps at SS; R67), insertion and skew
(454.5 to 519.2 ps, 64.7 ps at SS), the partition budget's setup on every group, the bank's sign-off
(SIGNOFF PASS), the top's sign-off (SIGNOFF PASS with `--release` on the run's build once the stale
pending row was removed), SLVT share, four-state, port registers, scan map and shift, IR sum and idle power. Release
1.4 closed the persistent occupancy after an early path end (R64) and `scan_en` in the shift mode
(R65). The documents give the select loop's pace, the crossings' true ages, the status word's age after
`hresetn` and a bound for every wait at the ports.

Open (the top's grid, LVS, routing and IR checks stand in `signoff/pending`; the own IR sum fails with
them, as it reads sign-off's IR result):

- Flat timing (passes on release 1.8's layout, which fails `grid`, `lvs`, `routing` and `ir`): setup at SS -1.9 ps in func and bist on `u_writeback.offer_mask[17]_reg` to
  `sel_grant_mask[11]_reg`, inside the top (R69). The top's sign-off reads +0.3 ps: in flat timing the
  tap `clk_tap_2_1`, which drives two banks' clock pins, is 1.8 ps faster than with the banks' views.
  The ECO rounds stop at a flow setup of 0 ps at SS, so none kept a margin for that.
- Partition budget (passes on release 1.8's layout, as above): `req_` hold at FF -0.4 ps at `u_bank6/req_leaf[2]`, one pin of 38,112 (R68). The
  budget views raise the bank inputs' hold times to the budget, but the top's check at the bank pin
  takes back 31.4 ps of clock reconvergence pessimism on the shared trunk and read +19.5 ps, which the
  flow's 12 ps hold margin does not cover against the budget's fixed reference.
- For both, `b0bc5d6` asks 10 ps more hold in the budget views and makes the top's ECO rounds count
  setup as met from +5 ps at SS. One trial ECO round with it on this run's build passed flat timing
  (setup +6.9 ps), the partition budget (`req_` hold +3.0 ps) and sign-off's `slack` (setup +25.1 ps);
  the rest of sign-off and the other own checks were not run on that trial layout. `make signoff` at
  `4ae9cc7`, which holds it, passes both on its layout (`runs/release_1_8.rst`), and that layout fails
  sign-off's `grid`, `lvs`, `routing` and `ir` (R71).
- The top's sign-off in the run failed `slack` on the pending row of the hold miss that the run closed;
  the row is removed.
- `make signoff` therefore exits with an error.
- The ECO round's clock buffer moves (R70): in release 1.7's run the top's first round moved two clock
  buffers half way to their driver, legalisation put them 8.2 and 10.5 um from that aim, and the net's
  loads then read up to 157.1 ps at SS (72.9 ps before; its new route has twice the capacitance), with hold at FF from -3.8 to -25.8 ps in the
  flow. Since `4ae9cc7` a move is kept only where legalisation puts the buffer within 2 um of its aim;
  in release 1.8's run (`runs/release_1_8.rst`) the ECO stage left the clock as it was (latest register
  arrival 507.4 ps at SS) and no clock buffer input over 70 ps, but one kept move made four other loads
  of its net slower once routed (up to 82.9 ps, mended by the next round): the ECO route reaches the
  pins of a rerouted clock net through M2 and M3 (18.9 um there, 1.9 um before).
- The top's sign-off `grid`, `lvs`, `routing` and `ir` checks (R71, in `signoff/pending`): in release 1.8's run
  `clkbuf_3_0__f__17543__clone_3` and `clkbuf_3_1__f__17543__clone_3` are cut off from VDD and VSS;
  the ECO round put them back in their places after trial moves but in the orientation of the rows
  they were tried in. `0df2041` puts them back in their places and orientations (seen in a trial of
  the round's edits); the top has not been laid out with it.
- The read rows' slices (R51): nets over 250 ps at SS are split in the ECO rounds; pins below that stay
  over the flow's 100 ps target (sign-off's 320 ps passes).
- The ECO route can stop on flop pins without access points (DRT-1231, R56): in release 1.5's run the
  top's first round stopped once on `u_writeback.u_buffer.data[0][239]_reg/SE` and the second attempt
  routed; release 1.6's rounds did not meet it. The cause in the router was not found.
- Mutants: the bank_select term that the directed run's select case catches at slots 8 to 25 is out of
  its reach at slots 26 to 30 (`runs/mutants.rst`).
- The insertion registers stay at the south end, not in the middle of the spine as release 1.3's plan
  had it, since the middle made the top's global route fail (R48, R57).
- The locked `cells` limits (46,000 for the bank, 28,000 for the top) stand at twice the
  specification's estimates; the names and values were kept.
- The bank's SDC comment on `rd_valid`, `rd_kind` and `stat_freed` says that `stat_freed` feeds the
  credit logic in its cycle; since release 1.3 it passes a status stage first.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: lock, reference model tests, bench, mutants and coverage on the RTL, the bank through placement with its floorplan check, early sign-off of both levels |
| `make stash_bank-place`, `make helene_stm-place` | one level through placement (`make place` both) |
| `make stash_bank-finish`, `make helene_stm-finish` | a level through scan, clock tree, routing, ECO and GDS |
| `make signoff` | every level from a clean checkout to GDS (the bank's stages on 6 threads, the top's on 8), the hand-off views, the bump map, `signoff run` on each level (recorded in `runs/signoff.csv`) and on its full-load and idle windows, and the project's own checks; the bank's sign-off runs beside the top's layout, and the top's beside the own checks |
| `make views` | the hand-off views of both levels into `build/views/` (GDS, LEF, Liberty at SS, FF and TT, netlists with and without supplies, SPEF, SDC of each mode, manifest) and a picture of each layout |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make own-checks` | four-state simulation, port registers, scan map and scan shift, SLVT share, flat timing, partition budget, clock tree and clock slew, IR sum, idle power, and the views' agreement |
| `make bist-map` | the BIST map (`runs/bist_map.rst`) from the RTL, the final netlists and the bench logs of the top's sign-off run |

Tools the project needs: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS
counts as signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout
with its Python module, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, read in place. `build/` is the only output folder.

## Documents

- `doc/specification.rst`: the plan, clocks, resets, floorplan and the derivation of the sizes.
- `doc/interface.rst`: ports, registers and the outcome of every collision seen at the ports.
- `doc/integration.rst`: what chip integration must provide and what it receives.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `doc/release.rst`: the release notes of 1.2 to 1.8, with what changed since 1.1 and 1.0.
- `doc/protocol_models.rst`: the Murphi models and their counterexamples.
- `doc/flow.rst`: the physical flow, stage by stage.
- `tb/plan.rst`: the testbench runs.
- `runs/`: the run table and a record of each run that decided something.
