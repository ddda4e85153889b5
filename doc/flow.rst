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

Each level's OpenROAD stages run on a fixed number of threads, the bank on 6 and the top on 8
(``stash_bank_THREADS`` and ``helene_stm_THREADS`` in the Makefile), because the detailed router's result
depends on the count. At the same count a rebuild repeats the checkpoints exactly. ``make signoff`` signs
off the bank while the top is laid out, and runs the top's sign-off beside the own checks that read only
the layouts. The summed IR drop and idle power read both levels' sign-off reports and come last.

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
- Every flop keeps the name of its RTL register, since the ``rtl`` check pairs registers by name. Unpacked
  arrays are mapped to word registers before coarse synthesis, whose memory passes would widen them and
  move their address registers. At the top, each flop is a single bit marked ``keep`` until it is mapped, so
  that copies which the RTL writes on purpose (``sel_grant_valid`` for each bank, equal AHB read-data bits)
  are not merged. The BIST state machine then keeps its written encoding.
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
the cycle at its pins and the spine's trunks get the rest. The plan gave each side 350 ps. Release 1.2 signed
the bank off with every input arriving 600 ps after the clock and every output leaving 650 ps before the next
one, and the spine missed that split on five pin groups. Outputs hold 30 ps past the clock (an early output
delay of -30 ps). The budget is counted from the mean clock arrival at the bank's registers
(``at_mean_arrival``), so it holds for the R0 and the MY copy alike.

The bank's SDC now gives some ports their own share, taken per port name from release 1.2's flat timing
(specification, section "Partition budget", and the run record "Partition budget: a split from the flat
timing"). With an early input delay of 0 the bank's hold repair had put an ``HB4xp67`` (131 ps at SS) on
every data input, although the spine delivers the ``ins_`` and ``req_`` inputs at least 17 ps after the
reference at FF. Their early delay is therefore 10 ps, and sign-off's port entry of the bank allows an early
delay up to 0.01 ns. The spine's side of every early delay is judged by the partition budget check.

Top floorplan
-------------

The die is two bank columns and the spine across, and the south band, four banks, three channels and the
north band up: 259.0 x 406.1 um for the current bank, 1.57:1.

- Pair k holds ``u_bank{2k}`` on the west (R0) and ``u_bank{2k+1}`` on the east (MY), so every bank has its
  pins on the spine side.
- The spine is 45 um wide. It carries about 1,200 vertical trunk wires against about 64 vertical tracks per
  um on M3, M5 and M7 together before power, or 19 um at full use. Power, the spine's own cells and their
  wiring take the rest. At 35 um the global route after the clock tree did not converge (run record "Spine
  congestion at the top"). M7 over a bank can't carry trunks, because no free horizontal layer above the
  bank leads back into the spine.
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

Sign-off's IR check feeds the top at the bump pads that the chip will place over it, not along whole
straps. ``make bumps`` writes them from the top's power grid into ``signoff/helene_stm.bumps.toml``
(``scripts/bump_sources.py``): a 16 um pad on every second M9 strap of each rail, every 50 um up the
strap, the VSS pads half a pitch from the VDD pads in both directions, and three feed points on the
strap under each pad. That is 40 VDD and 35 VSS pads on the current outline.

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

At the top, global placement sees ideal clocks, so a clock gate's enable looks as if it had the whole
cycle; once the tree is built, the gate is clocked about 100 ps before its registers. A gate whose enable
comes from an input port (the ready of an output port) then has the port's late arrival and the gate's early
clock against it. In a trial of the lookup chain in two halves, placement left the NOR gate between
``lookup_rsp_ready`` and its gate's enable 150 um south of the port, beside the response's valid register,
and the path missed by 36 ps at the clock-tree stage. Moved north, the gate still drove the valid register's
logic too, and the repair's buffer tree for its output ran south and back (-9 ps). After global placement the
stage therefore searches from each input port's buffer through at most two logic gates
(``port_enable_depth``; buffers and inverters do not count) for clock gate enables, and gives each such path
a copy of its gates that drives those enables alone, placed at the centre of the port's buffer and of the
clock gates' registers, where the clock-tree stage puts the gates. The original gates keep their other
loads. The electrical repair and legalization follow. At the top the paths of ``lookup_rsp_ready`` (6 gates,
buffers included) and ``wb_ready`` (4) are copied, and in the trial the clock-tree stage then found no
port-enable path among its worst.

A level can hold named registers in boxes of its floorplan during global placement (``placement_anchors``:
a name pattern and a box in um). The stage lays each group out in name order over its box's rows and keeps it
fixed while global placement pulls the group's logic to it, then releases it for repair and legalization. The
top holds each bank's status stage (``bank_stat_freed``) at the spine's edge beside its bank, and each pair's BIST
enable copy (``pair_bist_en``) in the spine at the pair's height. The insertion registers (``ins_*``, 322
flops) have no box and stay at the south end: held in a box across the spine between pair rows 1 and 2,
they made the south half of the spine carry the fill twice, and the top's global route needed 34 extra
iterations and long detours. Nor have the fill port's registers and ``fill_ready``: a box in the south
band had kept them beside the fill pins while the insertion registers sat in the middle, but with both at
the south end it packed the rows over the fill pins to 90-99%, and the route stage's incremental global
route after repair detoured their nets by hundreds of um (run record "Release run 1.3"). A box packs its
group at full row density, so it suits a few registers, not hundreds.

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
- ``scan_en`` is 0 by case analysis in the functional and BIST modes. In the shift mode it is an input
  with the scan ports' 500 ps against the clock of each chain that it serves (``clk`` for chains 0 to 38,
  ``hclk`` for chain 39) and an early delay of 0, and a path that one clock launches and the other captures
  through it is bounded by one shift period. The bank gives it 5,000 ps, half the shift period, for the
  outside and the spine's trunk.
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

Back end
--------

The back end takes ``place.odb`` of a level to its final database, GDS and, for the bank, the views that
the top reads. Its rules are in ``flow/backend.mk``, keyed like the front end's, and its settings in
``flow/config/backend_LEVEL.tcl`` on top of ``flow/config/backend_common.tcl``. The top's trunk is in
``flow/config/backend_helene_stm_trunk.tcl``.

=========== ===================== ================ =======================================================
target      script                checkpoint       work
=========== ===================== ================ =======================================================
scan        ``flow/scan.tcl``     ``scan.odb``     scan flops, chains stitched by location, legalization
cts         ``flow/cts.tcl``      ``cts.odb``      clock tree, SDC read again, repair at SS and FF
route       ``flow/route.tcl``    ``route.odb``    global route, repair, fill, detailed route, extraction
eco         ``flow/eco*.tcl``     ``eco.odb``      routed timing from that SPEF, an ECO round where it misses
finish      ``flow/finish.tcl``   ``final.odb``    DEF, netlist, SPEF, SDC and the GDS (``flow/stream_gds.py``)
views       ``flow/views.tcl``    ``views.txt``    the bank's abstract LEF and its SS, FF and TT Liberty
handoff     ``flow/handoff.tcl``  ``manifest.txt`` hand-off views of both levels in ``build/views/LEVEL``
pictures    ``render_layout.py``  ``LEVEL.png``    pictures of both layouts in ``build/views/pictures``
=========== ===================== ================ =======================================================

``make stash_bank-finish`` runs the bank from placement to GDS and ``make stash_bank-views`` writes its
views into ``build/stash_bank/``, where the top's sign-off reads them. The top's back end reads these
final views too, because its tree is balanced against the bank's own clock latency. Each stage writes
``reports/STAGE_summary.txt`` with setup WNS and TNS at SS, hold WNS at SS and FF, the electrical
violations and the clock's latency at every register and macro clock pin.

Scan
~~~~

Every ``DFFHQNx*`` becomes the ``SDFHx*`` of the same drive and Vt, in place and under the same name. Both
have only QN, so the functional logic keeps its polarity, and each chain inverts once a flop. The
synchronizers stay out of the chains: the flops named ``sync_stage`` and, since synthesis names the last
stage after its output, the flop that is the only load of the last named stage. The reset synchronizers are
built from the same cell.

A clock's flops are cut into one band a chain with equal counts, and each chain runs a serpentine over
5.4 um strips from south to north, starting on the side of its ``scan_in`` pin. The bank cuts its bands by
height. The top cuts them by width, because its ``scan_in`` pins sit on the south edge and its ``scan_out``
pins on the north edge, so that each chain starts beside its input and ends beside its output. Cut by
height, chain 33 ended 300 um from its ``scan_out`` pin and missed the 500 ps output budget by 1.8 ps. ``scan_in`` gets a buffer at its pin,
and the tie that the RTL puts on ``scan_out`` gives way to the chain's last flop. At the top, clock gates
whose test enable synthesis tied low get ``scan_en``. Flops that a level names in ``scan_block_stages``
join a hardened block's chain instead, behind the block's scan output. Such a flop takes the block pin's net
at SI, and the port stage that this net reaches at D becomes a scan flop that takes the named flop at SI.
With ``scan_en`` low the port stage still captures the block pin and no block pin changes its driver, so
equivalence and the RTL check compare the same points as in the RTL. Stitched ahead of the block's scan
input instead, a bank pin carried the stage's functional value, and both failed on the 15 bank scan inputs
(review entry R59). At the top,
each bank's status stage joins the bank's chain 0, each pair's BIST enable copy chain 1 of the pair's west
bank, the three bits of the BIST length counter chains 1 to 3 of bank 7 beside them, and the fill's two
carried-block count bits chains 1 and 2 of bank 1 at the south end, so the spine's seven ``clk`` chains stay
within 1,100 flops (with the counter among them, chain 35 held 1,101, and with the count, chain 32). The chain map is ``reports/scan_chains.txt`` (chain,
clock, length, polarity at ``scan_out``, first and last flop), and ``reports/scan_order.txt`` lists every
flop with the polarity of its QN against the bit shifted in.

======= ========= ============== ==========
level   clock     chains         flops
======= ========= ============== ==========
bank    ``clk``   0 to 3         at most 1,100 each
top     ``clk``   32 to 38       at most 1,100 each
top     ``hclk``  39
======= ========= ============== ==========

The functional SDC holds ``scan_en`` at 0, which would leave every QN to SI path untimed. The back end
frees it after each read of the SDC and gives it the shift mode's early arrival of 0 against each clock, so
that hold repair covers the shift paths and the enable's own paths. Its late arrival is judged in the shift
mode only. Sign-off holds it at 0 in the functional and BIST modes and times it in the shift mode.

Bank clock tree
~~~~~~~~~~~~~~~

The tree starts at the root gate ``u_clock_gate``. The tree builder would give the SRAMs a tree of their
own and clock them well before the registers, so their clock pins are taken off the net before the tree is
built. Afterwards each gets a buffer of its own beside its pin, a copy of the leaf buffer nearest to it and
driven from the same parent, so that it sits at the registers' level. The tree is LVT buffers from
``BUFx4`` to ``BUFx12f`` in clusters of 16 sinks within 20 um, and its wires are estimated on M5, where it
is routed (19 ohm/um against the platform's 51). The tree builder is characterized to 55 ps at SS, as at
the top, against the SDC's 75 ps limit on every clock pin (``set_max_transition -clock_path``). Without a
target it took the Liberty's 320 ps, and release 1.1's bank left one upper net, a ``BUFx12f`` driving eight
``BUFx12f`` about 30 um away, at 81.3 ps at SS.

Once the tree is built, the SDC is read again with ``::clock_tree_built`` set, so that the port budgets
count from the tree's mean arrival. Setup is repaired at SS with 10 ps of margin and hold at SS and FF
together with 12 ps, since flat timing reads a block's hold 4 to 6 ps worse. The platform bars every
``*xp*`` cell, and with it the HB delay cells; hold repair may use them, mostly on the SRAM inputs, which
need 50 ps of hold at every corner. Slew and capacitance are repaired with 10% margin.

Top clock tree
~~~~~~~~~~~~~~

The top builds its trunk by script. Buffers every 70 um run from the ``clk`` pin at the south end up the
spine's centre line to the middle of the four pairs, where the trunk splits into two equal branches to the
middle of each half and then into two more to each pair. Each branch leaves the centre from a driver of
its own, the last trunk buffer for the southern one and a twin of it on the same input
(``clk_trunk_north``) for the northern one, since one buffer driving both branches' first buffers, about
47 um each way, routed to 78.8 ps of clock slew at SS at ``clk_branch_north_1/A`` in release run 1.5 at
``b08d3bd``. The trunk's nets, from the ``clk`` pin to the taps and the gates roots' chains and legs, are
routed at twice the spacing on M4 to M7 (``trunk_rule``), which lowers their coupling capacitance; pins
are reached at the default rule. Their width stays the default, since the kit allows on M4 to M7 only the
widths of its width table (on M4 0.024 um, then 0.12 um and up) and rectangles only: a trial route with
twice the width left 108 rect-only violations on M4 and M5 after 13 iterations.
At the end of each half the branch's last buffer
drives the lower tap's leg and a twin on the same input the upper one, since one buffer driving both legs
(about 96 um, 34.5 fF once routed in the south half) gave 79.3 ps of clock slew at SS at the south tap at
``92db78f``, over the constraints' 75 ps. Each pair's tap drives its two banks' clock pins,
which face the spine at mid-height, and a root buffer for the spine's registers nearest in height, whose
tree the tree builder makes (``-clk_nets``). The output net of every clock gate is listed too, since the
tree builder builds nothing behind a gate that it is not given. After the tree is built, each pair's
gates move to a root of their own ahead of the tap, because a gate's registers sit a gate and a second
tree below the others. That root leaves the trunk through a twin of the branch buffer that it starts from
(same input, same place; one twin serves both pairs of a half), so that the branch buffer drives the
branch ends alone: hung on the branch's own net, pair 0's root made ``clk_branch_south_1`` drive three
buffer inputs 47 um away, and that net routed to 77.7 ps of clock slew at SS at ``c2d6dd5``, where its
northern counterpart read 46.6 ps. A gate belongs to the pair whose tap is nearest in height once the
tree is built, since the tree builder moves a gate towards its registers: on release 1.4's layout it
moved one gate 62 um, from the height of pair 1 to that of pair 0, after the gate had been given to pair
1, and the leg to it routed to 133 ps of clock slew at SS. The gates of a pair are sorted by height and
split into clusters of six, each behind a ``BUFx12f`` at the cluster's centre, since one root driving up
to 28 gates along the spine gave 200 ps slews at TT and 127 ps of gate delay. Each cluster's leg starts
at a twin of the pair's gates root, on the root's input and beside the buffer that drives it: one root
driving all four to eight legs of its pair gave 72 to 86 ps of clock slew at SS at the legs' first inputs
once routed (up to 3 kohm and 28 fF a net), where the clock-tree stage's estimate read 29 to 48 ps, and
pair 0's ten twins placed beside the root, at the far end of its 48 um input wire, routed to 109 ps. The
chain from a gates root's branch point to its pair's height has a buffer every 35 um
(``gate_root_repeater_distance``), since one 48 um step with a single load routed to 67 ps. The SDC limits every clock pin to 75 ps
(``set_max_transition -clock_path``), and the tree builder is characterized to 55 ps at SS, so that the
register clock pins stay within sign-off's 60 ps at TT. The banks' registers are clocked the insertion delay of the bank's SS view after
the bank pin, so a chain of delay buffers ahead of each register root and each gate brings every group
of the spine's registers to the same mean latency. The timer's instance names lack the database's
escapes, so each clock pin is mapped back through its database instance. The budget of 230 ps ends at
the banks' pins. With buffers every 100 um the routed trunk took 318 to 339 ps at SS (run record "Clock
tree of the top with clock gates"), 40 to 60 ps a stage, so the buffers now stand 70 um apart.

Three steps came from reading the release run's routed tree against its estimate at the clock-tree stage
(latency of every clock pin at SS in both): the bank pins came 46.7 ps later than estimated, the spine's
registers 58 to 74 ps later, and the gated groups of the write-back buffer were already 45 ps late at the
clock-tree stage, since the balance can only add delay.

* Gate clones. A gate with more than 64 registers (``gate_clone_size``) is copied before the tree is built:
  its registers are halved along the longer side of their box until each part holds at most 64, and each
  part gets a copy of the gate with the same clock, enable and test enable at the part's centre. Each of the
  write-back buffer's sixteen gates clocked 256 flops over 48 by 116 um through a tree of three levels; its
  copies clock 64 flops through two. At the top, 21 gates get 71 copies.
* Gate roots. Each pair's gates root branches off the trunk one buffer ahead of the tap buffer
  (``gate_root_lead``), through repeaters to the pair's height, so that the gated groups start early and the
  balance brings them to the mean with delay buffers.
* Routing allowance. Each group is aimed 15 ps ahead of the banks' registers (``routing_allowance_ps``),
  since once routed the spine's trees below the taps grow about 18 ps more than the trunk to the bank pins,
  whose registers follow the bank view's fixed delay.

After release 1.1 two more steps followed. Sign-off's port skew missed by 2.4 ps on one register of pair
0's plain group: that group's mean was 11.4 ps short of its aim, less than half a delay buffer, so the
balance added none, and one leaf of its tree came 20 ps before the group's mean.

* Leaves. After the groups, each leaf of a group's tree (the buffer or gate that drives the registers,
  and nothing else) whose registers come more than half a delay buffer before the group's aim gets delay
  buffers ahead of its input, in two rounds like the groups: the first assumes 25 ps a buffer, the second
  takes the delay from the change that the first made.
* No useful skew. Release 1.1 clocked the write-back's return registers 60 ps late
  (``late_registers``), because the write-back chain crossed the die height in one cycle; that set the
  skew through the hierarchy at 149.5 ps. The chain now runs in halves that meet at the return registers
  in the middle of the spine, and the setting is gone.

Top repair
~~~~~~~~~~

The top's flow times each bank by budget views (``flow/budget_views.py``, written into
``build/helene_stm/budget`` before the floorplan): copies of the bank's views in which the setup time of
each input is at least the period less the setup uncertainty, the input's late delay in the bank's SDC and
the view's insertion delay. A path that meets such a setup time arrives at the bank pin within the late
input delay of the mean clock arrival at the bank's registers, which is how the partition budget check
reads it. The bank's own views give the setup of the short paths behind the pins: at
``u_bank7/ins_addr[28]`` -82 ps where the budget asks 76 ps, so on release 1.4's layout the flow saw
149 ps of slack on a path that used 7 ps more than the bank's 720 ps. Each input's hold time is likewise
at least the view's insertion delay plus the input's early delay, less the hold uncertainty, so that a
path meeting it arrives no earlier than the early input delay after that mean arrival: with the views'
own hold times the flow left ``u_bank6/req_leaf[2]`` 1.2 ps early at FF in release run 1.5. The hold
times carry 10 ps more, since the top's check at a bank pin takes back the clock reconvergence
pessimism of the trunk that launch and capture share, which the budget's fixed reference does not: in
release run 1.6 that pin read +19.5 ps in the flow and -0.4 ps against the budget. Outputs are
the views' own. Sign-off, the flat checks and the hand-off views read the bank's own views.

The fill trunk, the request broadcast and the read rows run the height of the spine. On the first pass
repair left ``BUFx2`` repeaters on 30 fF wires, read-row pins 20 ps over the 320 ps slew limit, and a
fill input that reached ``u_bank7`` with a 300 ps edge, behind which the bank's input hold cell took
558 ps. The top's repair therefore works to a design-wide limit of 100 ps (OpenSTA takes no transition
limit on a single pin), with repeaters at most 80 um apart and no ``BUFx2``, and with 20% margin on
slew and capacitance. A fanout limit of 24 was tried and dropped, because repair strung the read rows'
256-load enables into chains of five buffers (280 ps), where the slew limit alone builds trees of two.
Setup is repaired to a margin of 30 ps at the clock-tree stage and at global route, since the release
run's worst paths lost 20 to 45 ps between the clock-tree stage's estimate and sign-off; the ECO rounds,
on the routed wires, repair to 20 and then 25 ps (see ECO).

Routing and finish
~~~~~~~~~~~~~~~~~~

Global routing uses layer adjustments from 0.35 on M2 to 0.15 on M5 and above. After repair on the global
routes the stage stops, before detailed routing, at any overflow or with setup missed by more than 50 ps.
Fill and decap of every Vt go in before detailed routing, so that the router sees them. The kit has no
antenna rules, and ``check_antennas`` runs for the record.

``finish`` writes ``final.odb`` and ``final.def`` before extraction, which drops the router's patches, then
``final.v`` without the physical-only cells, ``final.spef`` from the kit's extraction rules and
``final.sdc``. ``flow/stream_gds.py`` streams the DEF in KLayout with the platform's layer map and the
cells' GDS, keeping cells as instances. Its LEF paths are absolute, because relative ones would count from
the DEF's folder and lose the vias with only a warning. At the top the bank's ``final.gds`` is read as well.
The kit ships no layout for the fakeram macros, so their cells stay empty. KLayout joins a wire's first or
last segment into its neighbour where that segment is shorter than half the width and has its own
extension, and the neighbour then loses its end extension. The script draws such wires again as
rectangles, as the DEF gives them.

The bank's views are written from ``final.odb`` and ``final.spef`` in one OpenROAD session a corner (FF,
TT, then SS, which also writes the abstract LEF), because with several corners loaded every view gets the
slow clock-to-output. They are read from an SDC without the driving cell, which ``write_timing_model`` would
add to every arc.

Hand-off views
~~~~~~~~~~~~~~

``make views`` also writes the hand-off views of both levels into ``build/views/LEVEL/`` and a picture of
each layout into ``build/views/pictures/`` (``flow/views.mk``), and ``make signoff`` builds them first.
``flow/handoff.tcl`` writes the Liberty in one session a corner, as above. The top's SDC sets the driving
cell whatever ``timing_view`` says, so ``set_driving_cell`` is made idle while that SDC is read. The SS
session also writes the abstract LEF, with obstructions on every layer that the level uses (M1 to M6 for the
bank, M1 to M9 for the top, whose supply pins are its M9 straps), and the netlist with supply pins. Each
mode then gets a session with all three corners loaded, which writes the mode's SDC as the timer holds it.
Every port budget then names the register nearest the mean clock arrival at all corners, and the file needs
none of the sign-off command's helpers.

``flow/handoff.py`` copies the GDS, the final netlist and the SPEF, puts the commit (``git describe
--always --dirty``) on the first line of every text view, and lists every view with its SHA-256 and size
in ``manifest.txt``. The kit has one set of extraction rules, and sign-off times every corner with one
extraction, so the SS, FF and TT SPEF files are copies of ``final.spef`` and say so on their second line.

``make check-views`` (``scripts/check_views.py``), one of the own checks, reads the views of each level
against each other. The LEF's signal pins, the ports of both netlists, the pins of the three Liberty files
and the ports of the three SPEF files must agree in name, direction and bus width, the supply pins of the
LEF must be the extra ports of the supply netlist and the supply pins of the Liberty, every port that an
SDC names must exist, and the LEF must have an obstruction on every routing layer of the level's DEF.
The manifest's checksums and the commit line of each view are read again.

``scripts/render_layout.py`` draws a level from its DEF without the supply grid. Cells are boxes by kind
(logic, registers, SRAMs, clock tree), the trunk from the clock port to the clock pins of the SRAMs or banks
is drawn in dark red with its wires, and of the signal wiring only segments of 15 um or more on M5 to M7
are kept. At the top each bank is drawn from its own DEF without its wires.

ECO
~~~

Extraction drops the router's patches from the database (min-area and end-of-line fill), so no stage
writes a database after ``extract_parasitics``. ``route`` writes ``route.odb`` first and then
``route.spef``, and ``eco`` times the routed database from that SPEF at SS and FF. Where setup, hold or
an electrical limit misses, it runs one round.

Both levels run the rounds of ``flow/eco_round.tcl`` and ``flow/eco_route.tcl``, described below, each
with settings of its own (``flow/config/eco_LEVEL.tcl``); the top since release run 1.2 and the bank since
release 1.4. The bank's rounds repair hold only where it misses, so that no delay cell lands on the insertion
inputs, whose setup the spine's 720 ps leave short. Until release 1.3 the bank ran a single round in one session, ``flow/eco.tcl``,
which stays in the tree outside make and built the bank at ``139130d``. That round removes fill, repairs between ``global_route
-start_incremental`` and ``-end_incremental``, and legalizes the new and resized cells with the others
locked, each new or resized cell with one free site on either side. Only the nets of cells that are new,
resized or moved, and the nets whose pins changed, lose their wires. A cell that moved under wires that
stayed can leave a pin of an untouched net without access points, and the router then stops
(DRT-1231, seen on a flop's ``SE`` pin in the bank and a ``D`` pin at the top). The round reads the
pins from the router's messages, takes the wires of their nets too and routes again, up to three times.
Only a route that still stops, or one that leaves markers, falls back to rerouting every signal net
along its guides.

In the closure run the bank's round had no retry yet and took that fallback (19 minutes, 0 markers).
The top ran no round then, after three rounds had failed there. Repair with a reroute of the changed
cells' nets stopped on pins without access, and a full reroute after that in the same session left
10,078 markers. A full reroute of the edited top from its guides took 30 minutes and left setup at
-121.6 ps against -53.1 ps before the round, since repair had sized its edits for the old wires.
Threshold-voltage swaps in place gave +9.8 ps in the flow's timing, but their 2,031 nets came out open
at the swapped pins, and rerouting those stopped on a pin without access again. Every stage runs on the
make's ``THREADS`` (8).

In the release run the bank's router stopped once and the retry routed with 0 markers (509 s on 6
threads). The top's round changed 1,279 cells and rerouted 1,556 nets, and its route ended with 0
markers at the first attempt. Repair estimated +10.0 ps at SS, and the extracted result was -68.2
ps, on the lookup chain, whose repeaters were rerouted on other tracks than the estimate assumed.

In release run 1.1 the bank's round repeated release 1.0's exactly (the bank's views came out with the
same checksums). The routed top missed setup by 6.7 ps at SS on three endpoints of the write-back chain
and had 60 nets over the flow's 100 ps slew target; its round buffered 578 nets for slew, resized 25
cells for setup and added 87 hold buffers, 687 cells in all, and the route ended with 0 markers at the
first attempt (round 1,444 s on 6 threads). The flow's final report gave setup +6.6 ps at SS and hold
+10.0 ps at FF. A trial of the same netlist before ``fd39473``, whose copied port-enable gates had output
nets named like the cells, changed 682 cells; its router stopped once on a pin without access, and the
retry and then the full reroute both ended with 382 markers (shorts and spacing on M2 and M3 along the
spine). The cause was not traced; the trial's SPEF could not be read back for those nets.

The top's round (``flow/eco_round.tcl``, settings in ``flow/config/eco_helene_stm.tcl``, read by the
``eco`` stage alone) works on the routed wires, which are what sign-off extracts, so it repairs to the
limits with no margin for wires still to be routed: slew and capacitance with no margin and no
repeater spacing, setup to 20 ps in the first round and 25 ps in later ones, and hold to 12 ps. It runs
in rounds: the first starts from the route stage's database and SPEF, each later one from the
round before's routed database (kept as ``eco_1.odb``, ``eco_2.odb``) and parasitics that a session of
its own (``flow/eco_extract.tcl``) extracts from it, so that it times the round before's own new wires.
Each round also gives every load pin whose routed slew is over 250 ps at SS a ``BUFx6f`` half way
between its net's driver and its slow loads, since ``repair_design`` plans its repeaters on a Steiner
estimate: in the end-to-end run at ``139130d`` the route stage's long-wire ``BUFx10`` in read row 1's
return slice 9 drove one gate input 74 um away over 53.7 fF of routed wire, 570.8 ps of slew at SS by
sign-off against 320 ps, and the rounds' ``repair_design`` left it. Rounds go on until a round's start
meets sign-off's bars (setup and hold, capacitance and fanout, load pins over 250 ps, the clock edges
below), at most five, and such a round ends the stage with its start's database. At the top, setup
counts as met from +5 ps at SS (``eco_setup_bar_ps``): in release run 1.6 the second round's start read
+0.3 ps, made no edit, and flat timing of both levels read that layout's worst path at -1.9 ps, since a
tap that drives two banks' clock pins is 1.8 ps faster there than with the banks' views. With three fixed rounds
the last round's own route was timed by none: at ``21223ec`` the third round estimated +12.0 ps of setup
at SS and its routed database read -41.8 ps; a fourth round, in a scratch session, routed to +12.0 ps
(review entry R63). The flow's 100 ps slew target on data pins no longer starts a round, since the read
rows' slices miss it in every round. In release run 1.3 a single round estimated +13.8 ps of setup at SS and read -6.5 ps once routed,
and the route had laid one new hold buffer's net over 141.5 um for 14.9 um between its pins (516 ps of
slew); the second round repaired both on their routed figures. A later round whose route stops in every
attempt leaves the stage with its start's database. Its session has each routed net's extracted
parasitics, but a net whose pins change (a new buffer, swapped pins) loses them and is timed as if it
had no wire (EST-0027). Setup is therefore repaired by sizing and threshold-voltage swaps alone, and a
swap of threshold voltage in place keeps the cell locked and its wires. In order, the round:

* moves each register clock pin slower than 55 ps at SS to the nearest buffer driven by the same net
  as its own leaf buffer, where that is nearer (a sibling leaf of the same level);
* moves each buffer of the tree builder's (``clkbuf_*``) whose input edge is slower than 70 ps at SS
  along the line to its driver, so that the long branch becomes its own net behind it
  (release run 1.3: ``clkbuf_leaf_20_clk_1_registers_out_regs``, 42 um from its driver, 105.8 ps
  against the constraints' 75 ps, 32.6 ps once moved in a trial, with its registers' pins at 39.2 ps
  or less). Aims at 1/2, 3/8, 5/8 and 1/4 of the way are tried in turn, each legalised at once with
  every other cell locked; a buffer keeps the first place within 2 um of its aim and stays locked
  through the round, and one that no aim takes stays where it was (release run 1.7: two buffers that
  legalisation put 8.2 and 10.5 um from their aims made their net's loads 157.1 ps slow once routed).
  A round whose only miss is such a buffer keeps its start. The trunk's own cells (``clk_*``: trunk,
  branches, taps, delay chains) set each pair's latency and stay: a trial that moved the tap of pair 0
  made ``u_bank1``'s clock 66 ps later;
* repairs slew and capacitance, then setup by sizing;
* gives each clock gate whose enable still misses setup one delay buffer (``BUFx4``) ahead of its clock
  pin, beside it, so that the check and the gate's registers come one buffer later;
* repairs hold, which then also covers paths from those registers;
* legalizes new and resized cells with the others locked, takes the wires of the nets whose cells
  changed or moved or whose pins changed, routes globally, places fill and writes ``eco_edit.odb``.

Each detailed route is then a session of its own (``flow/eco_route.tcl``) from that database: a route
that stops on pins without access points (DRT-1231) lists them with their nets and ends, and the next
session starts again from ``eco_edit.odb`` with those nets unrouted as well, up to five times; the fifth
attempt unroutes every signal net and routes it along its guides (a scratch route of that kind on the
first round's edited database of ``139130d``: 0 violations, no stop, 40 minutes on 6 threads). A route
stopped inside one session had left that session's router unable to recover: in release run 1.2's
first ECO round the third attempt in one session began with 43,599 markers for 857 rerouted nets, and
the full reroute after it stalled at 18,483. Every run of the round since stopped on the same two
pins, ``u_writeback.u_buffer.data[3][221]_reg/SE`` after 4 s and then ``data[9][84]_reg/D`` or
``data[1][63]_reg/D``, on nets the round had not touched and cells that had not moved, and routed with
0 markers at the third attempt. Why those pins lose their access point was not traced: a pin access
analysis of the edited database on its own gives every pin of the design a preferred access point. In
round E's edited database the three flops, every cell within 2 um of them in their own and the next rows, and the nets on their pins
(drivers, pin counts, wires) are as in the routed database, and each pin keeps its stored preferred
access point, so the stop does not come from an edit next to the pin.
The run record "Release run 1.2" has the five runs of the round that led to this form.

Bank results
~~~~~~~~~~~~

One run of the bank from its placed database, on 4 threads: scan 12 s, clock tree 68 s, routing 1,280 s
(of which detailed routing about 1,050 s), ECO 44 s with no edits, finish 52 s. The figures of sign-off
come from its own extraction and timing, one corner a session.

============================== ================ ================ =====================
figure                         flow             sign-off         target
============================== ================ ================ =====================
setup WNS at SS                +1.3 ps          +1.3 ps          0 or more
setup TNS at SS                0                0                0
hold WNS at FF                 +8.9 ps          +8.9 ps          0 or more
hold WNS at SS                 +45.3 ps         +45.3 ps         0 or more
global-route overflow          0                                 0
router violations              0                0                0
DRC markers (judged rules)                      0                0
clock latency at SS            187 to 219 ps    202 ps (mean)    330 ps
skew at SS / FF                31.2 / 21.3 ps   25.5 ps          100 ps
clock slew at TT                                22.4 ps          60 ps
standard-cell area             3,503 um2        3,470 um2
static IR drop, VDD                             0.779 %          0.75 %
============================== ================ ================ =====================

- The four chains hold 980, 981, 980 and 981 flops, and ``scan_out`` is inverted on chains 1 and 3.
- Hold repair placed 625 ``HB4xp67`` delay cells, most of them on the SRAM inputs.
- The SRAM clock pins are at 212 and 219 ps at SS against 187 to 213 ps at the registers.
- The flow area counts taps and no fill; sign-off's leaves taps out.

The first sign-off run failed routing (7,543 ``Min_Area`` markers on M2, and ``Corner_Spacing`` on M2 to
M6) and DRC (``V1.M2.EN.2`` and corner spacing). The router itself had reported no violation. The ECO
stage had extracted parasitics and then written its database, which dropped every patch. Since then
``route`` writes its checkpoint before extraction and ``eco`` reads the SPEF. LVS also failed on eight M2
stubs that KLayout had dropped when it joined a short last segment into its neighbour, and the stream
script now draws those wires again. Both then passed. IR drop still misses by 0.03 points at the index
SRAM, which belongs to the bank's grid.

Top status
~~~~~~~~~~

The figures of the first run through scan and the clock tree, before the spine's trunks were planned,
are in the run record "Spine congestion at the top". The top now runs through every stage; the flow's own
final report of release run 1.1 gives setup +6.6 ps at SS and hold +10.0 ps at FF, ``clk`` register
arrivals of 444.0 to 591.5 ps at SS (the write-back's return registers, balanced 60 ps late, last) and the
bank pins at 315.0 to 318.1 ps. Sign-off's figures are in the run record "Release run 1.1".
