# Helene-STM

Helene-STM is the stash manager of a Path ORAM controller for one protected DDR5-4000 channel. It holds
the blocks of the path being read and the blocks that could not be written back yet, answers lookups from
the ORAM front end, and writes each path back leaf to root. It runs at 1.0 GHz with one 256-bit beat per
cycle on every data port, and is built in ASAP7 as eight hardened bank partitions (`stash_bank`, 32 slots
each, one 64x256 data SRAM and one 64x28 index SRAM) around a top-level spine (`helene_stm`).

![Routed top of release 1.6 at 294e786, the latest committed picture: eight banks in four mirrored pairs along the 45 um spine, the clock trunk in dark red, supply grid hidden](runs/helene_stm_final.png)

**Not signed off.** The status rests on `make signoff` at `4ae9cc7` (release 1.8, `runs/release_1_8.rst`),
run on the build that `make signoff` at `0cf0550` had begun from an empty `build/`, whose stages up to the
top's route stage it kept by their keys. The bank gives SIGNOFF PASS (27 passed). The top gives SIGNOFF
FAIL with 24 passed, failing `grid`, `lvs`, `routing` and `ir`, and of the project's own checks the IR sum
fails; every other check that the run applied and every other own check passes. All five have one
cause: the top's ECO round put two clock buffers (`clkbuf_3_0__f__17543__clone_3`, `clkbuf_3_1__f__17543__clone_3`) back in their places after
trial moves but in the other orientation, so their supply pins lie on the wrong rails. `grid` finds both
cut off from VDD and VSS, `lvs` two shorts of VDD to VSS and two opens, `routing` one short of VDD to
VSS on M1, and `ir` cannot measure rails that are not in one piece, so the IR sum has no top figure to
add. Each of the five stands in `signoff/pending` with its figure. `0df2041` puts such a buffer back in
its old orientation; no run has laid out the top with it, and `make signoff` from a clean checkout with
an empty `build/` at or after it is what closes them.

`doc/release.rst` gives each release's changes and status, and `runs/` the record of each run. Release
1.2 is the last release whose run gave SIGNOFF PASS at both levels with every own check passing;
`make signoff` at `7233cf0` rebuilds it. The bank's
single-session ECO script `flow/eco.tcl`, which `make` no longer runs, built the bank of releases 1.2
and 1.3 (at `139130d`).

## Targets and results

Figures are from `make signoff` at `4ae9cc7` (release 1.8), the layout the status above rests on: "bank
run" and "top run" are its levels' `signoff run`, and "own checks" the project's own checks on its
layouts. Rows that name another run take their figures from it. The committed layout picture,
`runs/signoff.csv`, `runs/partition_budget.rst` and `runs/scan_map.rst` are release 1.6's (`make signoff`
at `294e786`), since release 1.8's layout is not signed off. Timing of SRAM paths rests on the fakeram
macros' typical-only view (derated 10%), and their power on the specification's 8 and 1.5 mW per macro,
so those figures are estimates.

| target | specification | measured | source |
|---|---|---|---|
| throughput | 400 cycles per path access | 400, no write-back bubble | top run, bench workload |
| uncontended lookup | 9 cycles | 9, also from gated-off banks | top run, bench lookup |
| select loop | 8 cycles | 6 | RTL design, protocol model at 5 |
| BIST | all 16 macros, 2,000 cycles | 1,303 from the pin; each macro's fault sets only its own bit; passes in RTL and in gate simulation of the top's synthesized and final netlists (`gatesim` 24 of 24) | top run, bench bist and bist_fault; `runs/bist_map.rst` (generated on the closure run's layouts) |
| setup at SS, 5% OCV, 30 ps | slack >= 0 | bank +7.0 ps; top +26.2 ps; flat across both levels +7.0 ps (worst across a bank boundary +32.1 ps) | bank run, top run, own checks |
| hold at SS and FF, 8 ps | slack >= 0 | bank +6.9 ps at FF; top +10.3 ps at FF; flat +10.7 ps at FF, +28.7 ps at SS | bank run, top run, own checks |
| port budgets | fill, wb 400 ps; lookup 500 ps; AHB 900 ps; `scan_en` 500 ps in shift | every lookup and fill input registered at the edge (port check: 1,072 bits); sign-off's `clocks` check passes at both levels (top 24 of 24); `scan_en` timed in the shift mode at both levels | own checks, top run, bank run |
| partition budget | one budget for both orientations | passes at all 38,112 bank pin margins | own checks |
| SLVT share | at most 28% | 0.32% of both levels | own checks |
| partition utilization | 52% | 51.4% (scan flops at their size) | floorplan check |
| channels | at most 12 um | 6.48 um; spine 45.1 um (not a channel) | floorplan check of both levels (release 1.2; floorplans unchanged) |
| insertion and skew through the hierarchy | 595 ps, 100 ps | 446.1 to 507.4 ps at SS, skew 61.3 ps (50.3 ps TT, 45.7 ps FF), passing | own checks |
| clock slew | 60 ps at TT on register clock pins | sign-off's `clocks` passes at both levels; the own check's 75 ps on every clock pin of both levels: 65.3 ps at SS at `clkbuf_3_0__f__17543__clone_3/A` (one of the two buffers cut off from their supplies), passing | top run, bank run, own checks |
| idle standard-cell power | at most 15% of full load | 13.1% (6.42 of 48.9 mW) | own checks |
| static IR drop | 3% per rail (0.75% bank, 2.25% top) | bank passes; top not measured, VDD and VSS not in one piece (fails); summed: not computed (fails) | bank run, top run, own checks |
| scan chains | at most 1,100 flops | bank 980 and 981; top 94 to 1,100 flops in 40 chains (release 1.6's map); on release 1.8's layout the scan map and the shift simulation pass through all 40 top chains and the bank's four | `runs/scan_map.rst`, own checks |
| mutants | 26 of 30, 14 of 20 | top 29 of 30 and 17 of 20; bank 27 of 30 and 15 of 20 | `--only mutants` at `4422585` (`runs/mutants.rst`) |
| coverage | 90% of lines and branches | top 99.6% and 99.3%; bank 98.9% and 97.8% | `--only coverage` at `4422585` (top) and at `852dd82` (bank), the same RTL and bench |
| cells | bank about 23,000, spine about 14,000 (estimates) | bank 23,006 synthesized; spine 22,909 synthesized | bank run, top run |
| outline | tall, near 1.6:1; die at most 105,500 um2 (top), 9,300 um2 (bank) | top 258.98 x 406.08 um (105,168 um2); bank 104.76 x 88.56 um (9,277.5 um2) | floorplans (unchanged since release 1.2); size check in the top run and bank run |
| power | estimate | top 145.32 mW (SRAM estimates included); bank 16.85 mW | top run, bank run |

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

Closed on the layout of `make signoff` at `4ae9cc7`: the bank's sign-off (SIGNOFF PASS); every check of
the top's sign-off that applied but the four below, `slack` (setup +26.2 ps at SS, hold +10.3 ps at FF),
`electrical`, `drc`, `clocks`, `equiv`, `bench` and `gatesim` among them; and every own check but the IR
sum: flat timing, the partition budget, the clock tree and clock slew, port registers, four-state, SLVT
share, scan map and shift, the views' agreement and idle power. The persistent occupancy after an early
path end (R64) and `scan_en` in the shift mode (R65) are closed. The documents give the select
loop's pace, the crossings' true ages, the status word's age after `hresetn` and a bound for every wait
at the ports.

Open:

- The top's sign-off `grid`, `lvs`, `routing` and `ir`, and the own IR sum (R71, each in
  `signoff/pending`): two clock buffers put back in the wrong orientation by the ECO round, mended at
  `0df2041` and not yet laid out (above).
- The ECO route reaches the pins of a rerouted clock net through M2 and M3 (R70): in release 1.8's run
  one clock buffer move kept by round 2 made four other loads of its net slower once routed (up to 82.9
  ps at SS), and round 3 mended it.
- The read rows' slices (R51): nets over 250 ps at SS are split in the ECO rounds; pins below that stay
  over the flow's 100 ps target (sign-off's 320 ps passes).
- The ECO route can stop on flop pins without access points (DRT-1231, R56); the round then routes again
  in a new session with that pin's net unrouted too. In release 1.8's run rounds 1 and 2 stopped three
  times, and each next attempt routed. The cause in the router was not found.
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
