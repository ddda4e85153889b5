# Helene-STM

Helene-STM is the stash manager of a Path ORAM controller for one protected DDR5-4000 channel. It holds
the blocks of the path being read and the blocks that could not be written back yet, answers lookups from
the ORAM front end, and writes each path back leaf to root. It runs at 1.0 GHz with one 256-bit beat per
cycle on every data port, and is built in ASAP7 as eight hardened bank partitions (`stash_bank`, 32 slots
each, one 64x256 data SRAM and one 64x28 index SRAM) around a top-level spine (`helene_stm`).

![Placed top: four mirrored pairs of banks along the spine](runs/helene_stm_place.png)

**Status: not signed off.** The bank partition is routed and streamed, and its last sign-off run
passed every check but its own draw of control mutants (13 of 20 after the last bench change, at
least 14). The top is placed and has a first clock tree. Open items are listed below and in
`signoff/pending`.

## Targets and results

Figures are from commit `6ddde00`, the tree that bank sign-off run 3 used. "Bank sign-off run 3"
is `signoff run signoff/stash_bank.toml` on the routed bank; "bench" is `signoff run signoff/helene_stm.toml --only design,bench,mutants`.
Timing of SRAM paths rests on the fakeram macros' typical-only view (derated 10%), so those
figures are estimates.

| target | specification | measured | source |
|---|---|---|---|
| throughput | 400 cycles per path access | 400, no write-back bubble | bench, workload run |
| uncontended lookup | 9 cycles | 7, also from gated-off banks | bench, lookup run |
| select loop | 8 cycles | 6 | RTL design, protocol model at 5 |
| BIST | all 16 macros, 2,000 cycles | 1,303 from the pin; passes in RTL and in gate simulation of the bank's synthesized and final netlists | bench, bank sign-off run 3 |
| setup at SS, 5% OCV, 30 ps | slack >= 0 | bank +25.1 ps (func, bist, shift); top -21.2 ps after its first clock tree, not routed | bank sign-off run 3; top flow report |
| hold at SS and FF, 8 ps | slack >= 0 | bank +12.1 ps FF, +45.6 ps SS; top +12.0 ps FF (flow, no routing) | bank sign-off run 3 |
| port budgets | fill, wb 400 ps; lookup 500 ps; AHB 900 ps | constraints pass early sign-off at both levels; the bank's port registers lie within 11 ps of the mean | early runs; bank sign-off run 3 |
| SLVT share | at most 28% | bank 0%; placed top 0.1% | flow reports |
| partition utilization | 52% | 51.3% (scan flops at their size) | floorplan check |
| channels | at most 12 um | 6.48 um; spine 34.8 um (not a channel) | floorplan check |
| insertion and skew through the hierarchy | 595 ps, 100 ps | bank alone 201 ps and 27 ps; top trunk reaches the bank pins at about 251 ps at SS (budget 230); through the hierarchy not measured | bank sign-off run 3; top flow report |
| idle standard-cell power | at most 15% of full load | not measured | |
| static IR drop | 3% per rail (0.75% bank, 2.25% top) | bank VDD 0.329%, VSS 0.361%; top not run | bank sign-off run 3 |
| scan chains | at most 1,100 flops | bank 980/981/980/981, shift simulation passes; top 1,085 to 1,086 (clk) and 89 (hclk), not simulated | scan report, own scan check |
| mutants | 26 of 30, 14 of 20 | top's draw 28 of 30, 17 of 20 | bench |
| cells | bank about 23,000, spine about 14,000 (estimates) | bank 23,006 synthesized (20,693 without buffers), 23,931 placed; spine 41,790 synthesized | flow reports, bank sign-off run 3 |
| outline | tall, near 1.6:1 | top 248.6 x 406.1 um (1.63:1); bank 104.76 x 88.56 um | floorplan reports |

`SLOTS` is 32: the bank came out at the requirement's 23,000 cells at 32 slots, and 32 is
above the throughput bound of about 24.

## What is closed and what is open

Closed: the specification, interface and review table; the Murphi models (`make model`); the
RTL of both levels at full size; the testbench (eleven runs, all passing, with the mutant bars met
on the top's draw); the flow through GDS for the bank, whose sign-off passes every check but IR,
the bank's own control-mutant draw and the run record.

Open (each with its figure in `signoff/pending`):

- The bank's own mutant draw catches 13 of 20 control mutants (at least 14); the survivors and the
  two cases that would catch more are in `runs/mutants.rst`.
- The top has scan chains and a first clock tree (setup -21.2 ps at SS on the bank read data into
  `wb_data`) but no routing or sign-off. Its global route does not converge in the lower spine,
  where the read trunks' joins crowd M3 and M5 (`runs/spine_congestion.rst`). A wider spine or a
  different trunk wiring has to be reviewed before the next route.
- Nothing across both levels has run yet: flat timing, insertion and skew through the hierarchy,
  the summed IR drop, the idle power (the bench does not yet mark an idle window) and the top's
  scan shift.
- The spine is about three times the 14,000-cell estimate, mostly the 16-beat write-back buffer.
  Its enabled registers get no clock gates, because their synchronous reset overrides the enable,
  so idle power is at risk.
- RTL freeze has not been declared, so coverage is not yet in CI.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: lock, reference model tests, bench and mutants on the RTL, the bank through placement with its floorplan check, early sign-off of both levels |
| `make stash_bank-place`, `make helene_stm-place` | one level through placement (`make place` both) |
| `make stash_bank-finish`, `make helene_stm-finish` | a level through scan, clock tree, routing, ECO and GDS |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the project's own checks |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make own-checks` | four-state simulation, scan shift, SLVT share, flat timing, clock tree, IR sum, idle power |

Tools the project needs: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS
counts as signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout
with its Python module, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, read in place. `build/` is the only output folder.

## Documents

- `doc/specification.rst`: the plan, clocks, resets, floorplan and the derivation of the sizes.
- `doc/interface.rst`: ports, registers and the outcome of every collision seen at the ports.
- `doc/integration.rst`: what chip integration must provide and what it receives.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `doc/protocol_models.rst`: the Murphi models and their counterexamples.
- `doc/flow.rst`: the physical flow, stage by stage.
- `tb/plan.rst`: the testbench runs.
- `runs/`: the run table and a record of each run that decided something.
