# Helene-STM

Helene-STM is the stash manager of a Path ORAM controller for one protected DDR5-4000 channel. It holds
the blocks of the path being read and the blocks that could not be written back yet, answers lookups from
the ORAM front end, and writes each path back leaf to root. It runs at 1.0 GHz with one 256-bit beat per
cycle on every data port, and is built in ASAP7 as eight hardened bank partitions (`stash_bank`, 32 slots
each, one 64x256 data SRAM and one 64x28 index SRAM) around a top-level spine (`helene_stm`).

![Placed top: four mirrored pairs of banks along the spine](runs/helene_stm_place.png)

**Status: not signed off.** The RTL, the testbench and both levels through placement are in place; the
bank is routed and streamed; the top is placed. Open items are listed below and in `signoff/pending`.

## Targets and results

FIGURES_TABLE

## What is closed and what is open

STATUS_LISTS

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: lock, reference model tests, bench and mutants on the RTL, the bank through placement with its floorplan check, early sign-off of both levels |
| `make stash_bank-place`, `make helene_stm-place` | one level through placement (`make place` both) |
| `make stash_bank-final`, `make helene_stm-final` | a level through scan, clock tree, routing, ECO and GDS |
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
