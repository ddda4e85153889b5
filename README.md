# Helene-STM

Helene-STM is the stash manager of a Path ORAM controller for one protected DDR5-4000 channel. It holds
the blocks of the path being read and the blocks that could not be written back yet, answers lookups from
the ORAM front end, and writes each path back leaf to root. It runs at 1.0 GHz with one 256-bit beat per
cycle on every data port, and is built in ASAP7 as eight hardened bank partitions (`stash_bank`, 32 slots
each, one 64x256 data SRAM and one 64x28 index SRAM) around a top-level spine (`helene_stm`).

![Routed top of release 1.1: eight banks in four mirrored pairs along the 45 um spine, the clock trunk in dark red, supply grid hidden](runs/helene_stm_final.png)

**Release 1.2: the bank is signed off; the top has no release 1.2 layout.** Since release 1.1 the write-back chain runs in two halves that meet in
the middle of the spine (`66c2a54`), the top's clock balance trims early leaves, and the bank's clock
tree splits its slow nets (`09c3d5d`, `327e0a0`). Release run 1.2 (a fresh clone with an empty
`build/`; `runs/release_1_2.rst`) gives `SIGNOFF PASS stash_bank` (28 checks) and PASS with
`--release` (29 checks, at `790a097`) on the rebuilt bank: setup +20.2 ps at SS, hold +10.3 ps at FF,
clock slew 21.5 ps at TT on register pins, port skew 6.7 ps. The top's run of release 1.2 did not get past
its ECO stage: the round's incremental route stopped three times on scan flop pins without an access
point (DRT-1231) among the write-back buffer's flops, and the full detailed route it then fell back to
did not converge (18,483 markers after eight iterations) and was stopped. Everything below about
the top, and the own checks, is therefore still release 1.1's at `fd39473`, whose RTL had the
write-back chain in one piece.

**Release 1.1. Status: the bank is signed off; the top meets timing and misses one bar.** The release
run (`make signoff` in a fresh clone with an empty `build/`, uninterrupted at `fd39473`, then `signoff
run --release` on both levels; `runs/release_1_1.rst`) gives `SIGNOFF PASS stash_bank` (and PASS with
`--release`). The top meets setup (+6.6 ps at SS) and hold (+9.8 ps at FF), and 27 checks pass, but
its clocks check fails on port skew by 2.4 ps at SS (52.4 ps against 50 ps, one of 1,080 port
registers), so the top is not signed off. Its verdict in the `make signoff` run was FAIL: the pending
row for slack, under which nothing failed any more, was still listed; `--release` then failed on clocks
alone (29 checks pass). Of the project's own checks, the clock tree (skew through both levels, and
clock slew inside the banks) and the partition budget fail; the other nine pass. The release notes are
`doc/release.rst`.

## Targets and results

Figures are from release run 1.1: the final databases were built by the flow at `fd39473`, "bank
run" and "top run" are `signoff run` on them, and "own checks" are the project's own checks on them.
`runs/signoff.csv` now holds release 1.2's bank figures (setup +20.2 ps, hold +10.3 ps; see above)
beside release 1.1's top figures. Timing of SRAM paths rests on the fakeram macros' typical-only view
(derated 10%), and their power on the specification's 8 and 1.5 mW per macro, so those figures are
estimates.

| target | specification | measured | source |
|---|---|---|---|
| throughput | 400 cycles per path access | 400, no write-back bubble | top run, bench workload |
| uncontended lookup | 9 cycles | 9, also from gated-off banks | top run, bench lookup |
| select loop | 8 cycles | 6 | RTL design, protocol model at 5 |
| BIST | all 16 macros, 2,000 cycles | 1,303 from the pin; each macro's fault sets only its own bit; passes in RTL and in gate simulation of the top's synthesized and final netlists | top run, bench bist and bist_fault; `runs/bist_map.rst` |
| setup at SS, 5% OCV, 30 ps | slack >= 0 | bank +16.1 ps; top +6.6 ps (`u_writeback.offer_mask` into the grant registers); flat across both levels +4.3 ps | bank run, top run, own checks |
| hold at SS and FF, 8 ps | slack >= 0 | bank +12.1 ps FF; top +9.8 ps FF, +25.0 ps SS; flat +2.6 ps FF (across a bank boundary into the return registers), +22.7 ps SS | bank run, top run, own checks |
| port budgets | fill, wb 400 ps; lookup 500 ps; AHB 900 ps | every lookup and fill input registered at the edge (port check: 1,072 bits); port registers up to 52.4 ps from the mean at SS at the top (`scan_in_stage[6]_reg`, bar 50 ps; 39.0 ps TT, 31.5 ps FF), 17.3 ps in the bank | own checks, top run, bank run |
| partition budget | one budget for both orientations | 600 ps on the bank's inputs, 650 ps on its outputs; the spine misses it on `rd_` (-119.7 ps, the write-back chain), `stat_` (-76.1 ps) and `ins_` (-56.8 ps), and on output hold margins down to -75.1 ps (`rd_`, `scan_`) | bank run, `runs/partition_budget.rst` |
| SLVT share | at most 28% | 0.40% of both levels (bank 0.06%, top 1.82%) | own checks |
| partition utilization | 52% | 51.3% (scan flops at their size) | floorplan check in CI |
| channels | at most 12 um | 6.48 um; spine 45.1 um (not a channel) | floorplan check of both levels |
| insertion and skew through the hierarchy | 595 ps, 100 ps | 442.0 to 591.5 ps at SS; skew 149.5 ps at SS (110.5 ps TT, 87.8 ps FF), of which 60 ps is the useful skew of the write-back's return registers; the trunk reaches the bank pins at 315 to 318 ps against the plan's 230 | own checks |
| clock slew | 60 ps at TT on register clock pins | top 44.1 ps, bank 22.0 ps; the own check's 75 ps on every clock pin fails inside the banks (81.3 ps at SS, 75.5 ps TT, at one buffer input of the bank's own tree) | top run, bank run, own checks |
| idle standard-cell power | at most 15% of full load | 12.9% (6.28 of 48.6 mW) | own checks |
| static IR drop | 3% per rail (0.75% bank, 2.25% top) | bank 0.32% and 0.47%; top 0.46% and 0.59%; summed 0.78% and 1.06% | bank run, top run, own checks |
| scan chains | at most 1,100 flops | bank 980 and 981; top 1,099 and 1,100 (`clk`), 94 (`hclk`), bank chains through their port stages (982 and 983); the shift simulation passes through all 40 top chains and the bank's four | `runs/scan_map.rst`, own checks |
| mutants | 26 of 30, 14 of 20 | top's draw 28 of 30 and 17 of 20; bank's draw 26 of 30 and 15 of 20 | top run, bank run |
| coverage | 90% of lines and branches | top 99.6% and 99.3%; bank 98.9% and 97.8% | top run, bank run |
| cells | bank about 23,000, spine about 14,000 (estimates) | bank 23,006 synthesized; spine 22,431 synthesized, 45,168 placed in the routed top (fill and taps aside); 186,413 logic cells over both levels (buffers and ties aside) | bank run, top run, flow |
| outline | tall, near 1.6:1; die at most 105,500 um2 (top), 9,300 um2 (bank) | top 258.98 x 406.08 um (105,168 um2); bank 104.76 x 88.56 um (9,277.5 um2) | top run, bank run |
| power | estimate | top 145.1 mW (134.7 mW of it in the banks, SRAM estimates included); bank 16.84 mW | top run, bank run |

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

Closed: the specification, interface, integration notes, review table (R1 to R37) and release
notes; the Murphi models (`make model`); the RTL of both levels; the testbench (twelve runs, all
passing, mutant bars met at both levels); the bank through GDS with a passing sign-off and release
run; the top through GDS with setup and hold met and 27 sign-off checks passing; the hand-off views,
their check, and the scan, BIST and budget records; CI (9 steps pass at `7d14f39` on a fresh clone
with an empty environment and `HOME`, 3 threads, about 33 minutes). Release 1.2's bank: SIGNOFF PASS
and PASS with `--release`, no clock pin of its tree over 60 ps at SS.

Open (each with its figure in `signoff/pending`, causes in `runs/release_1_1.rst`; the changes of
release 1.2 aimed at the three after the first, and its top has no sign-off run):

- Release 1.2's top: its ECO round's incremental route stops on scan flop pins without an access point
  (DRT-1231) where hold buffers were placed among the write-back buffer's flops, and falls back to a
  full detailed route, which did not converge (18,483 markers after eight iterations; stopped). The
  hold misses behind those buffers (scan shift between copies of the buffer's clock gates, and the return registers
  into the buffer, now that they are clocked on time) could be repaired before routing instead; the
  run record `runs/release_1_2.rst` has the state at this revision.
- Top port skew, 52.4 ps at SS against 50 ps: two registers under one branch of the pair-0 plain
  group's tree (`scan_in_stage[6]_reg` and `ins_data[150]_reg`) come about 20 ps before every other
  spine register, and the balance aims at each group's mean, not its earliest member.
- Clock tree through the hierarchy: skew 149.5 ps at SS against 100 ps, set by the return registers'
  60 ps of useful skew (the write-back chain crosses the die height in one cycle) and the two early
  registers above; 81.3 ps of slew at SS at one buffer input inside the banks against the SDC's 75 ps.
- Partition budget: the spine misses the 600/650 ps split on `rd_` (the write-back chain), `stat_` and
  `ins_`, and the output hold margins assume a clock-to-output of zero.
- The release run recorded SIGNOFF FAIL at the top with `--release`, on clocks.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: lock, reference model tests, bench, mutants and coverage on the RTL, the bank through placement with its floorplan check, early sign-off of both levels |
| `make stash_bank-place`, `make helene_stm-place` | one level through placement (`make place` both) |
| `make stash_bank-finish`, `make helene_stm-finish` | a level through scan, clock tree, routing, ECO and GDS |
| `make signoff` | every level from a clean checkout to GDS, the hand-off views, the bump map, `signoff run` on each level (recorded in `runs/signoff.csv`) and on its full-load and idle windows, and the project's own checks |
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
- `doc/release.rst`: the release notes of 1.1, with what changed since 1.0.
- `doc/protocol_models.rst`: the Murphi models and their counterexamples.
- `doc/flow.rst`: the physical flow, stage by stage.
- `tb/plan.rst`: the testbench runs.
- `runs/`: the run table and a record of each run that decided something.
