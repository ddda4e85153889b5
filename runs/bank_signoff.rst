Bank sign-off
=============

Three whole runs of ``signoff run signoff/stash_bank.toml`` on the routed bank.

Run 1
-----

.. code-block:: text

   FAIL  routing   rules/Corner_Spacing/M2: 348 ...
   FAIL  drc       gds/wires: 8 wires, vias or pins of the database are missing from the GDS
   FAIL  lvs       gds/wires: 8 wires, vias or pins of the database are missing from the GDS
   FAIL  ir        drop/VDD: 0.77886 % (at most 0.75), 5.45 mV at u_index_ram.u_macro (85.291, 48.48)

The ECO stage extracted parasitics and then wrote its database, and extraction drops the
router's patches, so the database had Min_Area and corner-spacing faults on M2 to M6. The route
stage now writes its database before extraction and hands the ECO stage a SPEF. The missing GDS
wires were M2 segments shorter than half the wire width at a wire's end, which the stream joined
into their neighbour. The streaming script draws those segments again as rectangles.

Run 2
-----

Routing, DRC and LVS passed. The drop on VDD stayed at 0.779%, at the index SRAM, which the
power grid fed through M5 straps at 2.16 um over the macros and M6 straps at 5.4 um. We halved
the M5 pitch over the SRAMs to 1.08 um and set the M6 pitch to 4.32 um, and rebuilt the bank from
the power grid on.

Run 3
-----

.. code-block:: text

   PASS  ir        drop/VDD: 0.32943 % (at most 0.75), 2.31 mV at u_index_ram.u_macro
   OPEN  mutants   control: 60 % (at least 70), 12 of 20 caught
   FAIL  ir        pending/drop/VDD: nothing fails under the pending row: remove the row
   FAIL  record    pending/*: nothing fails under the pending row stash_bank:record: remove the row
   SIGNOFF FAIL stash_bank (not signed off): 25 passed; failed: ir, record; open: mutants

The two failures are pending rows that the run itself made stale, and both rows are gone. The
run wrote ``runs/signoff.csv`` (``--record``). The bank's own draw of control mutants is the one
open item.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
     - run 3
     - run 4
   * - setup slack at SS (ps)
     - +1.3
     - +1.3
     - +25.1
     - +25.1
   * - hold slack at FF / SS (ps)
     - +8.9 / +45.3
     - +8.9 / +45.3
     - +12.1 / +45.6
     - +12.1 / +45.6
   * - router markers
     - 348 and more
     - 0
     - 0
     - 0
   * - drop on VDD / VSS
     - 0.779% / 0.605%
     - 0.779% / 0.605%
     - 0.329% / 0.361%
     - 0.349% (worst rail)
   * - clock insertion (mean, SS) / skew
     - 202 ps / 25 ps
     - 202 ps / 25 ps
     - 201 ps / 27 ps
     - 201 ps / 27 ps
   * - power on the workload, TT
     - 17.41 mW
     - 17.41 mW
     - 17.41 mW (12.86 mW of it the SRAMs, an estimate)
     - 16.89 mW (12.65 mW of it the SRAMs, an estimate)
   * - control mutants caught
     - 
     - 
     - 12 of 20
     - 15 of 20

Not judged by these runs: anything across both levels (see ``own_checks.rst``).

Run 4
-----

Run 4 is the same layout as run 3 with the bench of the two new directed cases (``mutants.rst``) and
the spine RTL with its clock gates, through which the bank is tested. It is the first whole run that
passes:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 956 s
   PASS  gatesim      22 of 22 items passed, 1091 s
   PASS  mutants      2 of 2 items passed, 1262 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS stash_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Coverage reached 98.9% of lines and 97.8% of branches, mutants 26 of 30 and 15 of 20, and the run
recorded its figures in ``runs/signoff.csv``. The workload's power fell from 17.41 to 16.89 mW
because the workload run is longer and ends in its idle window.
