# Helene-STM

Helene-STM is the stash manager of a Path ORAM controller for one protected DDR5-4000 channel. It holds
the blocks of the path being read and the blocks that could not be written back yet, answers lookups from
the ORAM front end, and writes each path back leaf to root. It runs at 1.0 GHz with one 256-bit beat per
cycle on every data port, and is built in ASAP7 as eight hardened bank partitions (`stash_bank`, 32 slots
each, one 64x256 data SRAM and one 64x28 index SRAM) around a top-level spine (`helene_stm`).

![Routed top of release 1.3 at 21223ec: eight banks in four mirrored pairs along the 45 um spine, the clock trunk in dark red, supply grid hidden](runs/helene_stm_final.png)

**Signed off: release 1.2, built from `7233cf0` and earlier. Release 1.3 is built and checked but not signed off: no layout of the top passes both sign-off and every own check yet (below).** Release 1.3
(`runs/release_1_3.rst`) closes the partition budget at its cause: the status stages beside each pair,
a BIST enable copy beside each pair, the bank's budget split per port name, the insertion registers at
the south end, and ECO rounds on the top's routed database.

What the figures rest on. The bank's figures come from `make signoff` at `139130d` (fresh clone, empty
`build/`: `SIGNOFF PASS stash_bank`, 27 passed, the same figures as at `661c83d`) and its `--release`
run at `21223ec` (`SIGNOFF PASS`, 29 passed); its inputs have not changed since `4d07a61`. The top's
come from its layout at `21223ec`: that `make signoff` at `139130d` built the top to its final database
(`139130d` hangs the gates' roots of each half on a twin of its branch buffer, R61), and the top's ECO
and finish stages then ran again in the same build at `6b6f67e` and `21223ec` (8 threads), which change
only the ECO stage (R63, R56). On that layout:

- at `139130d`, from the end-to-end run: every own check passes, the clock tree check among them
  (insertion 482.2 to 571.4 ps at SS against 595, skew 89.2 ps against 100, clock slew 74.4 ps at
  `clk_branch_north_1/A` against 75), flat timing (setup +19.2 ps at SS, hold +11.7 ps at FF) and the
  partition budget at every bank in R0 and MY (least margin `rd_valid` of `u_bank0`, +2.0 ps). The
  top's sign-off there passed `slack` (45 of 45), `equiv`, `rtl`, `lvs`, bench (16 of 16) and gate
  simulation (24 of 24) among 22 checks and failed `electrical` on one pin, 570.8 ps of slew at SS
  against 320 ps in read row 1's return slice 9, where the route stage's long-wire buffer drives one
  input 74 um away over a detoured wire (R63); the run was stopped there, before `drc` and the mutants;
- at `21223ec` the ECO rounds split every routed net whose load slew is over 250 ps (the slice pin
  reads 42.4 ps, the slowest pin 225.8 ps), but the last round's route leaves setup at -41.8 ps at SS
  in the flow's final report (`u_writeback.head[1]_reg` to `wb_data[59]_reg`, through buffers that the
  rounds added), so that layout is not signed off: its sign-off run gives SIGNOFF FAIL, 27 passed, `slack` failed (the same -41.8 ps)
  and passes `electrical`, and the own checks pass but flat timing. A fourth ECO round on that database,
  in a scratch session, routed to +12.0 ps of setup at SS;
- at `7818a39` the ECO stage runs rounds until a round's start meets sign-off's bars (five rounds from
  the route stage of `139130d`): sign-off's `slack` and `electrical` pass on that layout (`--only
  slack,electrical`: setup +26.4 ps at SS, hold +5.3 ps at FF). Its whole sign-off run and the own
  checks on it were not read by the end of the session, so it is not signed off yet;
- `c2d6dd5` stays the last top layout with `SIGNOFF PASS` (setup +7.0 ps at SS, hold +10.5 ps at FF,
  recorded in `runs/signoff.csv`), and it misses the clock tree check (insertion 596.6 ps, clock slew
  77.7 ps at SS).

`make signoff` has run from an empty `build/` at `139130d`, through every layout stage of both levels,
the bank's sign-off and every own check (all passed); the top's sign-off there was stopped after its
`electrical` check failed (R63), so no end-to-end run has finished at the current commit.

Release 1.2 (`runs/release_1_2.rst`) gave `SIGNOFF PASS` on both levels, with `--release` too, and
`make signoff` at `7233cf0` rebuilds it; release 1.1 (`fd39473`) signed off the bank.

## Targets and results

Figures are from release 1.3 (see above): "bank run" is the bank's `signoff run` in `make signoff` at
`139130d` (the same figures as at `661c83d`), "top run" the top's `signoff run` on its layout at
`c2d6dd5` (or `f5feac2` where the row says so), both recorded in `runs/signoff.csv`, and "own checks"
the project's own checks on the layouts of `make signoff` at `139130d`, whose top fails sign-off's
`electrical` on one pin (above). Timing of SRAM paths
rests on the fakeram macros' typical-only view (derated 10%), and their power on the specification's 8
and 1.5 mW per macro, so those figures are estimates.

| target | specification | measured | source |
|---|---|---|---|
| throughput | 400 cycles per path access | 400, no write-back bubble | top run, bench workload |
| uncontended lookup | 9 cycles | 9, also from gated-off banks | top run, bench lookup |
| select loop | 8 cycles | 6 | RTL design, protocol model at 5 |
| BIST | all 16 macros, 2,000 cycles | 1,303 from the pin; each macro's fault sets only its own bit; passes in RTL and in gate simulation of the top's synthesized and final netlists | top run, bench bist and bist_fault; `runs/bist_map.rst` |
| setup at SS, 5% OCV, 30 ps | slack >= 0 | bank +13.8 ps; top +7.0 ps at `c2d6dd5`; flat across both levels +19.2 ps at `139130d` (worst across a bank boundary +33.2 ps, `u_bank0/rd_valid` into a clock gate); the top at `21223ec` misses by 41.8 ps in the flow's report | bank run, top run, own checks |
| hold at SS and FF, 8 ps | slack >= 0 | bank +6.6 ps FF; top +10.5 ps FF at `c2d6dd5` (-5.9 ps at `f5feac2`, R62); flat +11.7 ps FF, +36.6 ps SS at `139130d` | bank run, top run, own checks |
| port budgets | fill, wb 400 ps; lookup 500 ps; AHB 900 ps | every lookup and fill input registered at the edge (port check: 1,072 bits); port registers up to 30.7 ps from the mean at SS at the top (bar 50 ps; 25.5 ps TT), 6.2 ps in the bank | own checks, top run, bank run |
| partition budget | one budget for both orientations | passes at all eight banks in R0 and MY, func and bist, setup at SS and hold at SS and FF, at `139130d`; least setup margin `rd_valid` +2.0 ps at `u_bank0` (`runs/partition_budget.rst`, written on that layout; `rd_` had +14.2 ps at `c2d6dd5`) | own checks |
| SLVT share | at most 28% | 0.37% of both levels (bank 0.09%, top 1.55%) at `139130d` | own checks |
| partition utilization | 52% | 51.4% (scan flops at their size) | floorplan check |
| channels | at most 12 um | 6.48 um; spine 45.1 um (not a channel) | floorplan check of both levels (release 1.2; floorplans unchanged) |
| insertion and skew through the hierarchy | 595 ps, 100 ps | 482.2 to 571.4 ps at SS, skew 89.2 ps (76.5 ps TT, 69.1 ps FF) at `139130d`, passing; 596.6 ps at `c2d6dd5` (R61); the trunk reaches the bank clock pins at 350.1 to 363.9 ps at SS against the plan's 230 | own checks, flow |
| clock slew | 60 ps at TT on register clock pins | top 32.0 ps, bank 21.6 ps (top run, `c2d6dd5`); the own check's 75 ps on every clock pin of both levels: 74.4 ps at SS at `clk_branch_north_1/A` at `139130d` (passes; 77.7 ps at `c2d6dd5`) | top run, own checks |
| idle standard-cell power | at most 15% of full load | 13.1% (6.38 of 48.9 mW) | own checks |
| static IR drop | 3% per rail (0.75% bank, 2.25% top) | bank 0.32% and 0.35%; top 0.52% and 0.59%; summed 0.83% and 0.94% | bank run, top run, own checks |
| scan chains | at most 1,100 flops | bank 980 and 981; top 94 to 1,100 flops in 40 chains, the status stages, BIST enable copies and BIST counter behind bank scan outputs; the shift simulation passes through all 40 top chains and the bank's four | `runs/scan_map.rst`, own checks |
| mutants | 26 of 30, 14 of 20 | top's draw 29 of 30 and 17 of 20, with the directed run's select case; bank's draw 26 of 30 and 15 of 20 | top run, bank run |
| coverage | 90% of lines and branches | top 99.6% and 99.3%; bank 98.9% and 97.8% | top run, bank run |
| cells | bank about 23,000, spine about 14,000 (estimates) | bank 23,006 synthesized; spine 22,668 synthesized, 45,908 standard cells in the routed top (taps included, fill aside) | bank run, top run, own checks |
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
registers (release run 1.1, R38; no cycle added). Coverage runs in CI.

## What is closed and what is open

Closed for release 1.2 (at `7233cf0`): both levels signed off, with `--release`; its records stay in
`runs/release_1_2.rst`.

Closed for release 1.3 at the current commit: the RTL and flow changes (`runs/release_1_3.rst`,
"Changes"); the review of the changed design (R48 to R58), whose serious finding R54 is fixed and
tested; the bench (twelve runs, 16 of 16 items, in the top runs at `f5feac2` and `139130d`); the bank
rebuilt against its split budget and signed off (`make signoff` at `139130d`, and `--release` at
`21223ec`); the partition budget, which passes at every bank instance in both orientations, in func
and bist, setup at SS and hold at SS and FF (R48 to R52; at `c2d6dd5` and `139130d`); the clock tree
check, insertion and clock slew, at `139130d` (R61); the top's route with the insertion registers at
the south end (R57, R58); the equivalence of the bank scan inputs, with the chain stages behind the
bank scan outputs (R59); the scan map and scan shift, the views and their check.

Open (each with its figure in `signoff/pending` where it has one):

- No top layout passes both sign-off and every own check. `c2d6dd5` gives SIGNOFF PASS and misses the
  clock tree check; `139130d` passes every own check and fails sign-off's `electrical` on one detoured
  net (570.8 ps at SS, R63); `21223ec` splits such nets in the ECO rounds and its last round's route
  leaves setup at -41.8 ps at SS. At `7818a39` the ECO stage runs rounds until met, and sign-off's
  `slack` and `electrical` pass on its layout; the whole sign-off run, `--release` and the own checks
  on that layout remain to be read. A round still times the nets it changes as if they had no wire.
- `--release` on the top, and `make signoff` to its end at the final commit (the run at `139130d` was
  stopped in the top's sign-off after `electrical` failed; every step before it passed).
- The clock slew at `clk_branch_north_1/A`: 74.4 ps at SS against 75 ps, a margin of 0.6 ps (R61).
- The read rows' slices (R51): nets over 250 ps at SS are now split in the ECO rounds; pins up to 225.8
  ps remain over the flow's 100 ps target (below sign-off's 320 ps).
- The bank still uses the single-session ECO round (`flow/eco.tcl`); its inputs were kept, so that its
  signed-off database stands, and it moves to `flow/eco_round.tcl` at its next rebuild.
- The top's first ECO round stops on flop pins without access points (DRT-1231, R56): on unchanged
  cells with unedited neighbours, moving from pin to pin as each stopped net is unrouted; the fourth
  attempt routed in every run so far, and the fifth now routes every signal net along its guides. The
  cause in the router was not found.
- The bank's SDC comment on `rd_valid`, `rd_kind` and `stat_freed` still says that `stat_freed` feeds
  the credit logic in its cycle; correcting it rekeys every bank stage, so it waits for the next bank
  change.
- Mutants: the bank_select term that the directed run's select case catches at slots 8 to 25 is out of
  its reach at slots 26 to 30 (`runs/mutants.rst`).
- Release 1.3's plan held the insertion registers in the middle of the spine; they stay at the south end,
  where the fill trunk takes 104.5 ps per 100 um and keeps +26.9 ps at the north pair, since the middle
  made the top's global route fail (R48, R57).
- The locked `cells` limits (46,000 for the bank, 28,000 for the top) stand at twice the
  specification's estimates; the names and values were kept.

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
- `doc/release.rst`: the release notes of 1.2 and of release 1.3 so far, with what changed since 1.1 and 1.0.
- `doc/protocol_models.rst`: the Murphi models and their counterexamples.
- `doc/flow.rst`: the physical flow, stage by stage.
- `tb/plan.rst`: the testbench runs.
- `runs/`: the run table and a record of each run that decided something.
