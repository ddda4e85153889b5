Top sign-off run 1
==================

``signoff run signoff/helene_stm.toml -j 8 --record`` on the routed top of run ``route-2`` (spine 45 um,
clock gates, one ECO round), with the bank of bank sign-off run 4. It is the top's first whole run.

Database
--------

The route stage's global route had no overflow and -32.1 ps of setup at SS, and the detailed route ended
with 0 markers after 35 minutes on 8 threads. With extracted parasitics setup was -97.4 ps and hold at FF
-9.4 ps, with 41 slew misses, so the ECO stage ran one round. Its first form rerouted only the touched
nets, stopped on a scan-flop pin without an access point (DRT-1231), and after a retry stalled at 3,078
markers (the same had happened on ``route-1``). The ECO now reroutes every signal net along its guides,
which took 22 minutes on 14 threads and ended with 0 markers.

.. list-table::
   :header-rows: 1

   * - figure (flow, SS)
     - routed
     - after the ECO
   * - setup WNS / TNS (ps)
     - -97.4 / -13,808
     - -69.7 / -4,908
   * - hold WNS at FF (ps)
     - -9.4
     - +4.6
   * - slew misses
     - 41
     - 44
   * - spine registers' clock latency (ps)
     - 477 to 554
     - 478 to 556
   * - cells / SLVT share
     - 39,228 / 2.6%
     - 39,650 / 4.1%

Results
-------

The verdict was ``SIGNOFF FAIL``, in part because 14 rows of ``signoff/pending`` had nothing left
failing under them and now are gone. Without those rows the run is open on nine checks:

.. code-block:: text

   PASS  design       14 of 14 items passed, 75 s
   OPEN  crossings    4 of 6 items passed, 203 s
   OPEN  electrical   10 of 19 items passed, 308 s
   OPEN  slack        41 of 45 items passed, 312 s
   OPEN  lvs          6 of 7 items passed, 398 s
   PASS  bench        15 of 15 items passed, 399 s
   PASS  coverage     3 of 3 items passed, 511 s
   OPEN  clocks       21 of 24 items passed, 793 s
   OPEN  ir           0 of 2 items passed, 800 s
   OPEN  rtl          3 of 6 items passed, 1106 s
   PASS  mutants      2 of 2 items passed, 1940 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL helene_stm (not signed off): 7 passed; failed: gatesim, equiv, placement, grid, routing,
   power, drc, corners, parasitics, sdc, constrained, exceptions, levels, record; open: rtl, structure,
   crossings, macros, ir, lvs, slack, clocks, electrical

Every check named under "failed" failed only on its stale pending row: gatesim (the bench on the
synthesized and the final netlist, BIST included), equiv, placement, grid, routing (0 router markers),
power, drc (0 markers beyond the 18 rules that stock blocks break), corners, parasitics, sdc,
constrained, exceptions and levels (the bank's run 4 passes on the same GDS and RTL) pass.

.. list-table::
   :header-rows: 1

   * - figure
     - top run 1
   * - setup slack at SS, func and bist
     - -69.4 ps (293 of 19,034 endpoints)
   * - hold slack at FF / SS
     - +7.1 ps / +31.4 ps
   * - clock latency (mean of the top's registers, SS) / skew
     - 524.6 ps / 77.8 ps
   * - port skew
     - 43.4 ps
   * - IR drop, worst rail
     - 3.24% (VSS)
   * - power on the workload, TT
     - 142.8 mW (135.1 mW of it the banks' own runs, mostly SRAM estimates)
   * - coverage, lines and branches
     - 99.6% and 99.3%
   * - mutants (all, control)
     - 27 of 30, 17 of 20
   * - die, core
     - 258.98 x 406.08 um (0.105 mm2), 254.66 x 401.76 um
   * - cells of both levels
     - 187,427

The run wrote its figures to ``runs/signoff.csv`` (``--record``).

Causes and next steps
---------------------

- Setup (-69.4 ps at SS in ``func`` and ``bist``, 293 endpoints). The worst paths run from
  ``lookup_req_valid`` through about 390 ps of logic to the banks' ``clk_en`` registers and
  ``u_power.hold``, which the plan sets in the cycle of the request. With the port's 500 ps taken
  outside and 5% OCV on a clock of about 520 ps, the logic has about 380 ps. Next come the bank read data
  through the read chains of three rows into ``u_writeback.return_data`` and ``lookup_rsp_data``, where
  the repair left BUFx2 repeaters on 30 fF wires (200 ps slews). A register stage after
  ``lookup_req_valid`` (the lookup then answers in 8 cycles, within 9) and stronger chain repeaters are
  the next changes, the first an RTL change after freeze, with this report as its reason.
- After routing, the clock wires are slower than the M5 estimate: the trunk reaches the bank pins at
  318 to 339 ps (260 ps estimated), and the gates' roots, which drive up to 28 gates over the spine,
  put their registers about 50 ps after the register roots. The spine's registers lie between 478
  and 556 ps against 491 to 512 ps for the banks' registers.
- Slew: 32 to 43 pins of the read chains are over the kit's 320 ps, and 8 register clock pins are over
  60 ps at TT (``ins_valid[1]_reg``, 74.6 ps). The repair works to a 10% margin on estimated wires.
- IR drop: 2.94% on VDD and 3.24% on VSS at the top, against its 2.25% share, with the worst points at
  the banks' supply pins. The 16 SRAMs draw 135 mW of the 143 mW (estimate), through M7 straps of
  0.544 um every 10.8 um from an M8 and M9 mesh of 25 um pitch. Denser or wider M7 straps over the
  banks are the next change.
- The top was placed with the bank's placed abstract and routed with its final views, so ``macros``
  finds 12 differences between the LEF that the layout was made with and the bank's final LEF, and
  ``lvs`` finds a top wire shorted to the inside of ``u_bank6``. The top's floorplan must read the
  bank's final views once they exist.
- ``rtl``: 168 registers of the final netlist (``clk_en``, ``sel_read_slot``, ``u_writeback.queue_*``,
  all from two-dimensional arrays or ports of units) are not matched by name to the RTL, and the
  registers and outputs fed by them then differ. ``equiv`` (final against synthesized netlist) passes,
  and the bench passes on both netlists, so we take it for a naming difference of synthesis; it is
  not proved.
- ``crossings``: the configuration and status handshakes between ``clk`` and ``hclk`` had no
  ``[[crossing]]`` entries. ``structure``: six AHB read-data bits are constant (unused register bits)
  and ``ahb_htrans[0]`` is not read (the slave needs only ``htrans[1]``). With the entries added after
  the run, ``signoff run signoff/helene_stm.toml --only crossings,structure`` on the same layout passes
  both (crossings 9 of 10 and structure, failing only on their then stale pending rows, now removed).
