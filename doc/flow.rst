Physical flow
=============

The flow is our own Yosys and OpenROAD Tcl, one script per stage, driven by ``make``. It reads the ASAP7
platform in place from ``$FLOW_HOME/platforms/asap7`` and copies nothing of it into the repository. The only
copies are the unzipped combinational Liberty files in ``build/lib``, because ABC reads no gzip. The bank
``stash_bank`` is hardened first, and the top ``helene_stm`` places its eight copies as blocks.

Stages
------

Each stage writes one checkpoint into ``build/LEVEL/`` and its log into ``build/LEVEL/logs/``.

=========== ===================================== ================== ==========================================
target      script                                checkpoint         work
=========== ===================================== ================== ==========================================
synth       ``flow/synth.tcl``                    ``synth.v``        read_slang, flat synthesis, ABC at 1000 ps
floorplan   ``flow/floorplan_LEVEL.tcl``          ``floorplan.odb``  outline, macros or banks, pins, rows, taps
pdn         ``flow/pdn_LEVEL.tcl``                ``pdn.odb``        power grid
place       ``flow/place.tcl``                    ``place.odb``      port buffers, global placement, repair, legalization
abstract    ``flow/abstract.tcl``                 ``abstract/``      the placed bank's abstract and its SS, FF and TT Liberty views
=========== ===================================== ================== ==========================================

``make stash_bank-place`` or ``make helene_stm-place`` runs a level up to placement; ``make place`` runs both.
``make check-floorplan`` runs ``scripts/check_floorplan.py`` on the placed bank, and
``make check-floorplan-helene_stm`` on the placed top. Settings live in
``flow/config/LEVEL.tcl`` (constraints, floorplan, power grid, placement) and ``flow/config/LEVEL_synth.tcl``,
and the RTL and SDC lists in ``flow/config/LEVEL.mk``.

A stage reruns when the content of its inputs changes, not their dates. Each checkpoint depends on a key
file that holds a hash of its input files (scripts, settings, SDC, RTL, the previous checkpoint) and of the
tool's version, and make rewrites the key only when that hash differs. The clock tree, routing and finishing
stages join the same way, one ``stage_rule`` line each.

Synthesis
---------

Both levels are synthesized flat, because sign-off reads the layout flat and the constraints name flat leaf
cells. The bank's units are small and share the port registers, so a flat bank also lets ABC optimize across
them. At the top each bank is read alone and kept as a black box with its RTL ports. The SRAMs are black
boxes from their Liberty and the behavioural models in ``rtl/macros`` are never read.

- The clock gate wrapper ``stm_clock_gate`` is a black box while the RTL is read, and a techmap turns it into
  ``ICGx2_ASAP7_75t_R``.
- At the top, ``clockgate`` puts an ``ICGx1_ASAP7_75t_R`` on every group of at least eight registers that load
  under one enable.
- Flops map to ``DFFHQNx1`` only, whose scan twin is ``SDFHx1``.
- ABC maps for 1000 ps with the SS libraries, LVT and RVT. SLVT is left to timing repair, and every
  checkpoint's summary (``reports/*_summary.txt``) gives the share of each Vt against the 28% limit.

Bank floorplan
--------------

Partition utilization is standard-cell area (scan flops and taps included, at placement) over the core less
the macros and their keep-outs, and the target is 52%. The floorplan script sizes the core from the netlist:

=================================================== =============
item                                                area (um2)
=================================================== =============
standard cells at synthesis                         3,023
scan flops (3,922 flops, 0.073 each over DFFHQNx1)  286
port buffers and repair at placement (1%)           33
taps                                                64
expected standard-cell area                         3,406
core at 52%, without macros                         6,550
data SRAM with its east and north keep-outs         1,734
index SRAM with keep-outs on all sides              196
core                                                8,480
=================================================== =============

The figures are those of the current netlist, which the script reads at every run. The core is 100.4 x
84.2 um and the outline 104.8 x 88.6 um, with 2.16 um from die to core edge. Its height
over width (0.84) is chosen so that the top's die comes near 1.6:1. Keep-outs are 2.16 um round each SRAM,
and rows are cut there.

- The data SRAM sits in the south-west corner of the core, mirrored (MY), so that its pins, on the west edge
  in its LEF, face the logic and the bank's pins.
- The index SRAM (R0) sits 10 um inside the east edge at mid-height, between the slot registers and the
  pins, with its pins toward the lookup compare.
- All 796 signal pins are on the east edge, alternating between M4 and M6, 0.103 um apart. From south to
  north they follow the data flow: read data beside the SRAM's read port, fill data beside its write port,
  then the lookup, select, BIST, status and scan pins. ``clk``, ``clk_en`` and ``rst_n`` sit at mid-height,
  where the bank's tree starts.
- Positions snap to a 2.16 um grid, on which rows (0.27 um) and M4 tracks (0.048 um) coincide, so the SRAM
  pins are on track.

Bank port budget
----------------

Every bank port but ``clk_en`` and the scan ports is registered inside the bank, so the bank needs little of
the cycle at its pins and the spine's trunks get the rest. A trunk crosses up to about 300 um of the die in one
cycle. At SS a repeated M5 or M7 wire costs about 0.8 ps/um, so a trunk takes about 240 ps, plus about 50 ps
of clock-to-output in the spine register and 60 ps of gates where the pair joins. An input therefore arrives
350 ps after the clock at the bank pin, and an output must leave 350 ps before the clock, which gives the
trunk back to the spine the same 350 ps. The bank keeps 1000 - 350 - 30 = 620 ps for each port path, of which
a port buffer and a register use about 100 ps. Minimum delays are 0. The budget is counted from the mean
clock arrival at the bank's registers (``at_mean_arrival``), so it holds for the R0 and the MY copy alike.

Top floorplan
-------------

The die is two bank columns and the spine across, and the south band, four banks, three channels and the
north band up: 248.6 x 401.8 um for the current bank, 1.62:1.

- Pair k holds ``u_bank{2k}`` on the west (R0) and ``u_bank{2k+1}`` on the east (MY), so every bank has its
  pins on the spine side.
- The spine is 35 um wide. It carries about 1,200 vertical trunk wires against about 64 vertical tracks per
  um on M3, M5 and M7 together before power, or 19 um at full use. Power, the spine's own cells and their
  wiring take the rest. M7 over a bank can't carry trunks, because no free horizontal layer above the bank
  leads back into the spine.
- Each pair's lower edge sits on an 8.64 um grid, on which the top's rows (0.27 um) and its M4 and M6 tracks
  (0.192 um together) coincide, so every bank pin is on a top track in both orientations. The channels
  between the banks of a column are at least 4.32 um, rounded up to that grid (6.48 um with the current
  bank), under the 12 um limit. The banks' row keep-out above and below is
  half a channel, so no row and no top logic is left in a channel.
- Lookup and AHB pins are on the north edge and fill and write-back on the south, alternating between M5
  and M7. Each edge has a 120 um pin window centred on the spine, in three segments: lookup (north) and
  fill (south) on the west up to the spine, the spine's own width, and AHB (north) and write-back (south) on
  the east. The spine segments hold the clocks, resets, scan and BIST pins: ``clk``, ``rst_n``, ``scan_en``,
  ``scan_in`` and ``mbist_en`` at the south end, where the clock trunk starts, and ``hclk``, ``hresetn``,
  ``scan_out``, ``mbist_done`` and ``mbist_fail`` at the north end.
- The south band (15.12 um) holds the fill and write-back port registers and the north band (12.96 um)
  the lookup and AHB ones. Their height is set by the horizontal wiring from the pin windows into the spine
  (about 340 fill wires cross into the spine at one edge) more than by their cells.

Power grid
----------

The bank has M1 and M2 rails, M5 straps (0.12 um, 5.4 um pitch), M6 straps (0.288 um, 5.4 um pitch) and
denser M5 straps (2.16 um pitch) over the SRAMs' M4 supply pins. Its M6 straps are its supply pins. The top
adds M7 straps (0.544 um) that cross the banks' M6 pins, and an M8 and M9 mesh (1.6 um straps) whose M9
straps are the top's supply pins. The kit gives M8 and M9 no resistance, so every top session sets the
extraction rules' 8.4e-3 and 8.9e-3. The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias
0.114 um, as the kit's spacing rules need.

Placement
---------

The stage stops on a constraint that names nothing (in every stage that reads the SDC), and on an
unconstrained endpoint, an unclocked register or a combinational loop (``check_setup``). The top allows
unconstrained endpoints for now, because the banks' scan outputs have no timing arcs until the chains are
stitched. The test enables held by case analysis (``scan_en``, and ``mbist_en`` at the top) are released
while ports are buffered and nets repaired, since both commands skip a constant net, and held again for
timing repair and the reports.

Ports are buffered, then global placement runs timing driven, ``repair_design`` fixes slew, capacitance and
fanout, and detailed placement legalizes. At the top, ``repair_timing`` (sizing, buffering and Vt swaps,
SLVT included) closes setup before legalization; the bank does not need it. The stage reports setup at SS in
the functional mode, with 30 ps of uncertainty and 5% derates, and hold at FF, both with ideal clocks, and it
runs ``check_placement`` and ``check_power_grid``.

The bank's views for the top's early stages are written from the placed bank into
``build/stash_bank/abstract/``, one corner a session, and ``block_views`` in the top's settings names the
folder that the top reads. Before the clock tree
the bank's clock net is unbuffered, so its views would carry several nanoseconds of clock tree delay; since
the top is also timed with ideal clocks then, ``flow/abstract.tcl`` sets the views' clock tree paths to zero.
Figures that rest on these views, or on the SRAMs' typical-only view, are estimates.

Constraints
-----------

Each level has one SDC per mode (``constraints/LEVEL_func.sdc``, ``_bist.sdc``, ``_shift.sdc``), which sets
the mode and reads the level's shared file. The flow reads the functional one. Clocks, derates, mode, loads
and port budgets follow in that order, and every exception carries its reason.

- ``clk`` is 1000 ps and ``hclk`` 2000 ps, and both are 10,000 ps in the shift mode. Uncertainty is 30 ps for
  setup and 8 ps for hold. Cells and nets carry 5% early and late derates, and the SRAMs 10%, since they
  have a typical view only.
- ``scan_en`` is 0 by case analysis in the functional and BIST modes and 1 in the shift mode.
- ``mbist_en`` is 0 by case analysis outside the BIST mode. In the BIST mode it is asynchronous, like
  ``rst_n`` and ``hresetn``: each is bounded by ``set_max_delay -ignore_clock_latency`` of one core period to
  its synchronizer and has no hold check.
- Paths between ``clk`` and ``hclk`` belong to the handshakes and the fabric reset's synchronizer. Each is
  bounded by one core period with ``set_max_delay -ignore_clock_latency``, and hold is not checked. No clock
  groups are used.
- Top port budgets are the specification's: fill and write-back 400 ps, lookup 500 ps and AHB 900 ps, all
  counted from the mean clock arrival.
- Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 4 fF at the bank and 10 fF at the top. The
  timing views are written without the driving cell, which ``write_timing_model`` would add to every arc.

Checks
------

``scripts/check_floorplan.py`` runs in OpenROAD's Python on a placed level and reads the level's settings.
For the bank it checks partition utilization at 52% within 2 points (flops not yet swapped for scan flops
count at the size of their scan twin), that no cell lies in an SRAM keep-out, the SRAMs' orientation and
position, every signal pin on the east edge on M4 or M6, supply pins on M6, and the routing layer. For the top
it checks the eight banks' pairs and orientations, every channel against 12 um, every pin's edge, and reports
the spine's width. Once scan flops exist, it traces each chain from its ``scan_in`` and holds it to 1,100
flops. Any failed item, or a check that can't run, exits non-zero.
