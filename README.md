# Helene-STM

Helene-STM is the stash manager of a Path ORAM controller for one protected DDR5-4000 channel. It holds
the blocks of the path being read and the blocks that could not be written back yet, answers lookups from
the ORAM front end, and writes each path back leaf to root. It runs at 1.0 GHz with one 256-bit beat per
cycle on every data port, and is built in ASAP7 as eight hardened bank partitions (`stash_bank`, 32 slots
each, one 64x256 data SRAM and one 64x28 index SRAM) around a top-level spine (`helene_stm`).

![Routed top of release 1.2: eight banks in four mirrored pairs along the 45 um spine, the clock trunk in dark red, supply grid hidden](runs/helene_stm_final.png)

**Signed off: release 1.2, built from `7233cf0` and earlier. In progress: release 1.3, which closes the
partition budget at its cause and is not yet signed off.** Release run 1.2 (`runs/release_1_2.rst`)
gives `SIGNOFF PASS stash_bank` (28 checks; PASS with `--release`, 29 checks, at `790a097`) and `SIGNOFF
PASS helene_stm` (29 checks, recorded in `runs/signoff.csv`, at `f8ed020`). The top meets setup (+17.7
ps at SS) and hold (+4.2 ps at FF), port skew (34.8 ps against 50 ps) and clock slew (37.1 ps at TT). Of
the project's own checks every one passes on its final layouts except the partition budget, which stays
open (`signoff/pending`). With `--release` the top gives SIGNOFF PASS too, 30 checks, at `f8ed020`.
`make signoff` at `7233cf0` rebuilds release 1.2 (the inputs of every stage are those of `fb32cca`).

Release 1.3 (`runs/release_1_3.rst`). The commits from `4d07a61` on place the insertion registers in the
middle of the spine, register `stat_freed` beside each pair, give each pair its own copy of the BIST
enable register, split the bank's budget per port name, and hold a BIST for at least six cycles (a
serious fault that the review of the changes found, review entry R54). `make signoff` ran from an empty
`build/` in a fresh clone at `4d07a61`: the bank gave `SIGNOFF PASS stash_bank` (28 checks, setup +13.8
ps at SS, hold +6.6 ps at FF), and the partition budget check, read on the top's clock-tree database,
passed on every group (estimates: placement parasitics, none on the clock nets). The top's route stage
then failed before detailed routing: setup repair on global routes left -160.0 ps at SS
(`u_fill.credit_total[7]_reg`), and hold repair stopped on routing congestion (GRT-0232), so `make
signoff` exited with 2 (4 h 22 min). Global placement had drawn the fill port's registers and
`fill_ready` toward the insertion registers in the middle (median 172 um up the spine), and the credit
adders with them. A trial with the fill port's registers and `fill_ready` also held in the south band
(the current commit) kept them there (median 8 um up the die), but its global route again needed 34 extra
iterations, and before repair setup was -1,142.5 ps at SS, with even the clock trunk detoured
(`clk_trunk_1` driving 81.8 fF, 384.9 ps). The south half of the spine now carries the fill twice (port
registers up to the insertion registers, and down again to pairs 0 and 1), about 320 more vertical wires
than release 1.2 in a spine whose width the die area limit fixes. A second trial with the insertion
registers back at the south end and every other change kept routed its clock-tree database globally after
5 extra iterations (951,684 um of wire against 1,184,066; setup -1.5 ps at SS on global routes before
repair, against -1,142.5 ps, and +30.1 ps after it by repair's own figure), and the partition budget
passed there on every group but the scan inputs that the BIST counter's chain stages feed (-86.5 ps;
those stages now join `u_bank7`, not yet run). The table below therefore still gives release 1.2's
figures.

Where the figures come from. Release run 1.2 began in a fresh clone with an empty `build/`: the bank
from `b988e12` to `327e0a0` on 6 threads, the top from synthesis to detailed routing at `327e0a0` on 8.
The top's ECO round was rewritten for the top alone (`d3bab01` to `926ee58`) and ran five times on that
routed database; the fifth (`926ee58`) is the final layout, and the recorded sign-off ran at `f8ed020`.
`make signoff` then ran once end to end at `fb32cca`, in a fresh clone whose `build/` started empty
(3 h 46 min). Every checkpoint of both levels came out equal to release run 1.2's (the GDS, SPEF and
hand-off views but for their date and commit lines), both levels gave SIGNOFF PASS with the same
figures, and the own checks gave the same results, the partition budget failing as before
(`runs/release_1_2.rst`, last section). The target therefore ends with an error, on that check alone.

Release 1.1 (`fd39473`, `runs/release_1_1.rst`) signed off the bank; its top missed port skew by 2.4 ps.

## Targets and results

Figures are from release run 1.2 (see above): "bank run" and "top run" are `signoff run` on the final
databases, recorded in `runs/signoff.csv`, and "own checks" are the project's own checks on the same
layouts. Timing of SRAM paths rests on the fakeram macros' typical-only view (derated 10%), and their
power on the specification's 8 and 1.5 mW per macro, so those figures are estimates.

| target | specification | measured | source |
|---|---|---|---|
| throughput | 400 cycles per path access | 400, no write-back bubble | top run, bench workload |
| uncontended lookup | 9 cycles | 9, also from gated-off banks | top run, bench lookup |
| select loop | 8 cycles | 6 | RTL design, protocol model at 5 |
| BIST | all 16 macros, 2,000 cycles | 1,303 from the pin; each macro's fault sets only its own bit; passes in RTL and in gate simulation of the top's synthesized and final netlists | top run, bench bist and bist_fault; `runs/bist_map.rst` |
| setup at SS, 5% OCV, 30 ps | slack >= 0 | bank +20.2 ps; top +17.7 ps (`u_fill.credit[5][4]_reg` into the clock gate `_29423_`); flat across both levels +19.9 ps | bank run, top run, own checks |
| hold at SS and FF, 8 ps | slack >= 0 | bank +10.3 ps FF, +44.5 ps SS; top +4.2 ps FF, +37.7 ps SS; flat +10.0 ps FF, +37.7 ps SS | bank run, top run, own checks |
| port budgets | fill, wb 400 ps; lookup 500 ps; AHB 900 ps | every lookup and fill input registered at the edge (port check: 1,072 bits); port registers up to 34.8 ps from the mean at SS at the top (bar 50 ps; 25.1 ps TT, 24.5 ps FF), 6.7 ps in the bank | own checks, top run, bank run |
| partition budget | one budget for both orientations | 600 ps on the bank's inputs, 650 ps on its outputs; the spine misses it on `ins_` (-151.2 ps), `rd_` (-109.3 ps), `stat_` (-81.4 ps), `sel_` (-68.7 ps) and `bist_` (-7.7 ps) setup and on `sel_` input hold at FF (-10.3 ps); every output hold margin is +26.5 ps or more. A split per port name leaves only `ins_leaf` (-9.2 ps) on these layouts | bank run, `runs/partition_budget.rst`, `runs/partition_split.rst` |
| SLVT share | at most 28% | 0.30% of both levels (bank 0.02%, top 1.49%) | own checks |
| partition utilization | 52% | 51.3% (scan flops at their size) | floorplan check in CI |
| channels | at most 12 um | 6.48 um; spine 45.1 um (not a channel) | floorplan check of both levels |
| insertion and skew through the hierarchy | 595 ps, 100 ps | 501.9 to 580.1 ps at SS; skew 78.2 ps at SS (69.1 ps TT, 66.4 ps FF); the trunk reaches the bank pins at 365.5 to 373.9 ps against the plan's 230 | own checks |
| clock slew | 60 ps at TT on register clock pins | top 37.1 ps, bank 21.5 ps; the own check's 75 ps on every clock pin of both levels: 74.3 ps at SS, 69.1 ps at TT | top run, bank run, own checks |
| idle standard-cell power | at most 15% of full load | 13.1% (6.41 of 49.0 mW) | own checks |
| static IR drop | 3% per rail (0.75% bank, 2.25% top) | bank 0.32% and 0.35%; top 0.48% and 0.59%; summed 0.80% and 0.94% | bank run, top run, own checks |
| scan chains | at most 1,100 flops | bank 980 and 981; top 94 to 1,100 flops in 40 chains (39,232 flops with the banks' chains through their port stages); the shift simulation passes through all 40 top chains and the bank's four | `runs/scan_map.rst`, own checks |
| mutants | 26 of 30, 14 of 20 | top's draw 28 of 30 and 17 of 20 in the top run, 29 of 30 and 17 of 20 with the directed run's select case (mutation check alone at `cabe888`); bank's draw 26 of 30 and 15 of 20 | top run, bank run |
| coverage | 90% of lines and branches | top 99.6% and 99.3%; bank 98.9% and 97.8% | top run, bank run |
| cells | bank about 23,000, spine about 14,000 (estimates) | bank 23,006 synthesized; spine 22,829 synthesized, 45,711 placed in the routed top (fill and taps aside); 186,914 logic cells over both levels (buffers and ties aside) | bank run, top run, flow |
| outline | tall, near 1.6:1; die at most 105,500 um2 (top), 9,300 um2 (bank) | top 258.98 x 406.08 um (105,168 um2); bank 104.76 x 88.56 um (9,277.5 um2) | top run, bank run |
| power | estimate | top 145.4 mW (134.8 mW of it in the banks, SRAM estimates included); bank 16.85 mW | top run, bank run |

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

Closed for release 1.2 (at `7233cf0`): the specification, interface, integration notes, review table
(R1 to R47) and release notes; the Murphi models (`make model`); the RTL of both levels; the testbench
(twelve runs, all passing, mutant bars met at both levels); both levels through GDS with a passing
sign-off (the bank also with `--release`); the own checks other than the partition budget (four-state,
port registers, SLVT share, flat timing in func and bist at SS and FF, clock tree and clock slew through
both levels, scan map and scan shift, views, IR sum and idle power); the hand-off views, their check,
and the scan, BIST and budget records; `make signoff` from an empty `build/` (at `fb32cca`, equal to
release run 1.2); CI (9 steps passed at `b2a69aa` on a fresh clone with an empty environment and
`HOME`, 3 threads, about 25 minutes).

Done for release 1.3 at the current commit: the RTL and flow changes above; the review of the changed
design (R48 to R57), whose serious finding R54 is fixed and tested; the bench (twelve runs, the `bist`
run now with the short BIST cases, 16 of 16 items passing); the bank rebuilt against its split budget
and signed off (`make signoff` at `4d07a61`, `runs/signoff.csv`); the partition budget check on the
top's clock-tree database (all groups pass, estimates). The specification, interface, integration and
flow notes describe release 1.3.

Open (each with its figure in `signoff/pending` where it has one):

- Release 1.3's top: its route stage failed on global routes in `make signoff` at `4d07a61` (setup
  -160.0 ps at SS after repair, then GRT-0232 in hold repair, R57), so it has no routed layout, sign-off,
  hand-off views or own checks yet, and `make signoff` at the current commit has not run to its end. The
  middle placement of the insertion registers costs the south half of the spine about 320 more vertical
  wires, which global routing only resolves by long detours; with the registers at the south end and the
  rest of release 1.3 kept, a trial routed globally with ease and passed the partition budget at the
  clock tree on every functional group (`runs/release_1_3.rst`). That variant is the next full rebuild.
- Partition budget: release 1.2's layouts miss the bank's 600/650 ps split on `ins_`, `rd_`, `stat_`,
  `sel_` and `bist_` setup and on `sel_` input hold at FF; flat timing across both levels passes. The
  split per port name and the spine's changes of release 1.3 pass on the clock-tree database (estimates),
  and the routed figure waits for the top above. The pending row lists the four attempts.
- The read rows' slices: 74 pins over the flow's 100 ps slew target in release 1.2 (up to 261.8 ps);
  not examined again, since no top of release 1.3 was routed.
- The bank still uses the single-session ECO round (`flow/eco.tcl`). The rebuild of release 1.3 kept it,
  so that the bank repeats the trial whose sign-off had passed; it moves to `flow/eco_round.tcl` at a
  later rebuild.
- The top's ECO route stops twice on the same two scan flop pins without access points (DRT-1231) on
  nets it did not touch, and routes at the third session (release 1.2). Not traced; no ECO stage of
  release 1.3 ran.
- The bank's SDC comment on `rd_valid`, `rd_kind` and `stat_freed` still says that
  `stat_freed` feeds the credit logic in its cycle; correcting it rekeys every bank stage, so it waits
  for the next bank change.
- Mutants: the bank_select survivor of the top's draw is caught by the directed run's select case at
  `cabe888`, but the same term at slots 26 to 30 is out of that case's reach (`runs/mutants.rst`). The
  signed-off top run predates the case and still lists the survivor.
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
- `doc/release.rst`: the release notes of 1.2, with what changed since 1.1 and 1.0.
- `doc/protocol_models.rst`: the Murphi models and their counterexamples.
- `doc/flow.rst`: the physical flow, stage by stage.
- `tb/plan.rst`: the testbench runs.
- `runs/`: the run table and a record of each run that decided something.
