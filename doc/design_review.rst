Helene-STM design review
========================

The plan was reviewed against the requirements before any design work. Every
finding was shown with a concrete failing case, and the plan was fixed as the
table states. Findings R16 to R19 came from a second pass over the ordering,
threshold and port-timing rules, R20 from the first trial route of the
placed top, R22 to R30 from reading the top's first sign-off run, the
project's own checks and the flow scripts, R31 to R34 from the closure
run and the release run, R35 to R37 from reading release run 1.0, R38 to
R41 from reading release run 1.1, R42 to R45 from the top's ECO stage in
release run 1.2, R46 and R47 from the partition split study and the mutant
check, R48 to R53 from release run 1.2's partition budget, R54 and R55 from a
review of the changed design that hunted faults across fill, lookup, select,
write-back, overflow, reset, BIST and scan shift, R57 and R58 from the top's route
stages of release 1.3, R59 to R61 from ``make signoff`` at ``661c83d``, R62 from the top at
``f5feac2``, R63 from ``make signoff`` at ``139130d``, R64 to R66 from release 1.4's fault
reports and its ``make signoff`` at ``93fd32c``, R67 and R68 from release 1.4's layout, R69 from
``make signoff`` at ``294e786``, R70 from the top's ECO stage in ``make signoff`` at ``0cf0550``, and R71 from the top's sign-off in ``make signoff`` at ``4ae9cc7``. The last
column says what has been run at this revision and what it gave. These runs count:

* ``make signoff`` at ``294e786`` (run record "Release run 1.6"), from an empty
  build: the bank gives SIGNOFF PASS; the top's sign-off fails only on the stale
  pending row of release 1.5's hold miss, and with the rows updated its
  ``--release`` run on that build gives SIGNOFF PASS; the own checks pass but flat timing (R69) and the partition
  budget (R68)

* ``make signoff`` at ``93fd32c`` (run record "Release run 1.4"), from an empty
  build: both levels' sign-off passes but the top's ``crossings`` (closed at
  ``c3550d0``), the top's ``--release`` run at ``c3550d0`` on that layout, and the
  own checks, which pass but the clock slew and the partition budget

* ``make signoff`` at ``139130d`` (run record "Release run 1.3"), from an empty
  build: the bank gives SIGNOFF PASS (and ``--release`` at ``21223ec``), every
  own check passes on both layouts, the clock tree check among them (R61), and
  the top's sign-off passes 22 checks, ``slack``, ``equiv``, ``rtl``, bench (16
  of 16 items with the directed run's select case and the short BIST cases)
  and gate simulation among them, and fails ``electrical`` on one pin (R63);
  the run was stopped there
* the top's ECO and finish stages again at ``6b6f67e`` and ``21223ec`` in the
  same build (R63, R56)
* the top's sign-off run on its layout at ``c2d6dd5`` (same record), SIGNOFF
  PASS, and at ``f5feac2``, which passes ``equiv``, ``rtl`` and ``levels`` and
  fails ``slack`` on hold at FF at the fill inputs alone (R62)
* the top's sign-off run on its layout at ``92db78f`` (same record), for entries
  whose last column names that layout
* ``make signoff`` at ``661c83d`` (same record): the bank gives SIGNOFF PASS
  against its split budget (the bank's inputs are unchanged since ``4d07a61``)
* ``make model``, in which every correct configuration of the protocol models
  passes and every broken one fails on the expected property
* the 23 tests of the reference model, which pass
* release run 1.2 of both levels (run record "Release run 1.2"), for the rows
  closed before release 1.3

The mutant check in the top's sign-off run at ``92db78f`` catches 29 of 30 mutants
(bar 26) and 17 of 20 in the control logic (bar 14), the bank's own draw 26 of 30
and 15 of 20, and the run record "Mutant check" gives the reasoning for each
survivor. At ``4422585`` the bench also checks the first ``fill_ready`` edge
after a core reset, and the mutation checks alone (``--only mutants``) give the
top 29 of 30 and 17 of 20 and the bank 27 of 30 and 15 of 20.

The bench runs named below are ``workload`` (sustained traffic through a
shared channel model whose tree model samples each bucket at read issue, with
prefetch), ``lookup``, ``bist`` and ``bist_traffic``, ``resets`` and
``fabric_reset``, the stress runs ``conflict`` (many addresses in few index
sets), ``overflow`` (near-full stash) and ``stalls`` (random stalls on every
port, run with two seeds), and ``directed`` (the counterexamples and error
cases). The project checks are the floorplan check, the skew and insertion
script, the IR sum of the two levels, the four-state simulation, sign-off
timing and the protocol models (message level, admission and select
pipeline).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 25 22 13

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - R1
     - Fill N+1 runs during write-back N and reads the root before N writes it.
       A block that N moves deeper comes back twice, and a block that N writes
       into the root is lost when N+1 overwrites it.
     - serious
     - Memory-order rule in the interface. Held blocks keep the candidates of
       a write-back fixed at its evict lookup.
     - Message-level protocol model with and without the rule, its
       counterexample in ``directed``, ``workload`` with long shared prefixes,
       reference model tests.
     - Passes in the top's bench (``workload``, ``directed``), the message
       model and the reference model tests. Without the rule the message
       model fails on ownership.
   * - R2
     - The index cannot tell a live way from a stale one. Trusting valid bits
       fills every set after about 128 inserts, the fill stalls before its last
       beat and no evict can follow. A same-set address stream fills a bank's
       overflow list with slots still free.
     - serious
     - Each slot keeps its index position, and a way is live only if its slot
       is valid and holds that position. A full set marks the slot unindexed
       and lookups also compare all unindexed slots, so no block is refused.
     - ``conflict`` (many addresses of few sets), ``workload`` (fills and
       empties the stash and checks every lookup), reference model test.
     - Passes in the top's bench (``conflict``, ``workload``) and the
       reference model test.
   * - R3
     - 400 beats per access over one channel is the channel's limit. Without
       overlap the stash adds about 17 cycles (417). At 20 slots admission
       fails whenever the stash and the open path hold more than 60 blocks.
     - serious
     - Budget of 400 cycles, bound by the channel, with the stash's latency
       hidden by the next fill. Slots sized by
       ``8 * SLOTS >= 100 + P + R``, planned 32.
     - ``workload`` (``cycles_per_access`` at most 400, ``wb_bubbles`` 0).
     - Passes in the top's bench with ``SLOTS`` = 32, ``cycles_per_access``
       400 and ``wb_bubbles`` 0.
   * - R4
     - ``wb_ready`` falls for two cycles and moves a write-back read onto the
       cycle of a fill write in the same bank. A beat is lost or a dummy goes
       out as data.
     - serious
     - Fill writes always win the SRAM port. Write-back reads are issued in
       bucket order against credits of the south buffer.
     - ``stalls`` (random ``wb_ready`` and ``fill_valid`` stalls with
       overlapping paths, data checked on every beat).
     - Passes in the top's bench (``stalls`` and ``stalls +seed=2``).
   * - R5
     - With the bank's root gate closed during reset, the bank sees no edge,
       keeps stale valid slots and writes them back later as duplicates.
     - serious
     - ``clk_en`` drives the gate directly and is forced on from the start of
       the core reset until every bank reports reset done. Minimum reset length
       16 cycles.
     - ``resets`` (random start state, each reset alone in mid-traffic and at
       its minimum length, an access in the first cycle after reset),
       ``lookup`` (sleeping banks), four-state simulation.
     - Passes in the top's bench (``resets``, ``lookup``) and in the
       four-state simulation.
   * - R6
     - A flag on total occupancy stays high through every access, and a
       threshold above the bound allows a persistent state in which no path is
       admitted and no write-back is pending.
     - serious
     - The flag compares the persistent occupancy sampled at each write-back's
       end. The threshold is clamped to ``8 * SLOTS - 102`` and a state with no
       admissible path sets error OCCUPANCY.
     - ``overflow`` (near full with background evictions), reference model
       tests.
     - Passes in the top's bench (``overflow``), the admission model and the
       reference model tests. The admission model deadlocks with the
       threshold one above the clamp.
   * - R7
     - After a reset of one domain the core and fabric copies of the
       configuration disagree, and a short fabric reset lets a stale
       acknowledge complete the next write.
     - serious
     - The fabric resends the whole configuration after either reset and
       traffic waits for it. A request starts only once the synchronized
       acknowledge reads low.
     - ``fabric_reset`` and ``resets`` (each reset in every cycle of a
       register transfer, then a read-back of every register and a check of
       the traffic).
     - Passes in the top's bench (``fabric_reset``, ``resets``).
   * - R8
     - One source point per bump at 50 um gives about 2.45% in the top and
       1.0% in the bank, 3.45% in all.
     - serious
     - Source points on every M9 strap under pads of at least 16 um, at most
       50 um apart per rail. Split 0.75% bank and 2.25% top.
     - IR check at both levels in sign-off, IR sum of the two levels per rail.
     - Passes in the bank after a denser grid over the SRAMs: bank sign-off
       run 3 gives 0.329% on VDD and 0.361% on VSS against the bank's 0.75%
       (run 2 had 0.779% on VDD). The top's IR check and the IR sum are not
       run yet.
   * - R9
     - The 35 um spine exceeds the 12 um channel limit if it counts as a
       channel.
     - serious
     - None to the width. About 1,200 trunk wires need more than the 770
       vertical tracks of 12 um, so the spine is the top's placement region
       and the limit binds the channels between rows.
     - Floorplan check (every gap between partitions, spine width with its
       derivation).
     - The floorplan check passes on the placed top: a 45.1 um spine (R21)
       and channels of 6.48 um.
   * - R10
     - The SRAM model starts unknown, so a miss to an unwritten set makes
       ``lookup_rsp_hit`` unknown.
     - minor
     - Each bank writes all 64 index rows after reset and BIST before it
       reports ready.
     - Four-state simulation, reference model test.
     - Passes in the four-state simulation (no control output unknown for
       600 cycles after reset, a miss answers ``lookup_rsp_hit`` 0) and the
       reference model test.
   * - R11
     - BIST starts during a write-back and rewrites data rows of valid slots,
       which later go out as real blocks with pattern data.
     - minor
     - BIST is destructive by specification. Traffic stops, the gates are
       forced on and the stash is cleared before ready returns.
     - ``bist_traffic`` (BIST entered in mid-traffic, then an empty stash and
       resumed traffic), ``bist``, reference model test.
     - Passes in the top's bench (``bist_traffic``, ``bist``) and the
       reference model test.
   * - R12
     - An SRAM clock lead of 30 to 50 ps at SS counts inside the 100 ps skew,
       and there are 300 SRAM inputs per bank.
     - minor
     - The skew figure counts SRAM clock pins. Delay cells on the SRAM inputs
       give the rest of the hold margin.
     - Skew and insertion script through the hierarchy, hold at FF and SS in
       sign-off.
     - Bank sign-off run 4 passes hold (+12.1 ps at FF, +45.6 ps at SS) with
       a clock skew of 27 ps. Through the hierarchy, with parasitics, the
       skew is 77.8 ps at SS and 68.1 ps at FF; flat hold at FF is -0.1 ps
       (own checks).
   * - R13
     - A two-cycle wake-up lead puts the first answer at 8 or 9 cycles instead
       of 7.
     - minor
     - The spine sets ``clk_en`` in the cycle it registers the request, so the
       bank takes it on its first gated edge.
     - ``lookup`` (``lookup_cycles``, worst uncontended case, idle included).
     - Passes in the top's bench, ``lookup_cycles`` 7 (worst case, which
       includes lookups after 300 idle cycles with gating allowed).
   * - R14
     - A register in front of the root gate sits about 270 ps earlier than the
       other port registers and fails the port-register skew check.
     - minor
     - ``clk_en`` goes straight to the gate enable and is timed as a
       clock-gating check with a partition input budget.
     - Sign-off timing of the bank in both orientations.
     - Bank sign-off run 2 passes setup (+1.3 ps at SS) and hold in
       ``func``, ``bist`` and ``shift``, with a port register skew of 9 ps.
       The MY instance is timed only in flat timing, which is not run yet.
   * - R15
     - A bank sized at 52% without macros reads 60% in sign-off, which counts
       them.
     - minor
     - Utilization is defined as cell area over core area less macros and
       halos, and the floorplan check computes it so.
     - Floorplan check on the placed bank.
     - The floorplan check on the placed bank reads 51.3% with the scan
       flops counted at their size (47.0% as placed before scan). Sign-off's
       own figure for the same bank is 60.8%.
   * - R16
     - Paths 10 and 12 share levels 0 to 5 and path 11 shares only the root.
       A rule against the previous path only lets the prefetch of level 5 for
       path 12 go before write-back 10 writes it, and a block placed there by
       write-back 10 is lost.
     - serious
     - The memory-order rule covers every earlier path, counted from read
       issue. It is stated in the interface and the integration notes.
     - ``workload`` (its tree model samples buckets at read issue, with
       prefetch), this case in ``directed``, the message-level protocol model,
       reference model tests.
     - Passes in the top's bench (``workload``, ``directed``), the message
       model and the reference model tests. With the rule against the
       previous path only and three paths in flight, the message model fails
       on ownership.
   * - R17
     - Several remap hits in one access, or a demand path admitted after the
       flag rose, let the persistent occupancy pass the threshold by more than
       the margin and reach a state with no admissible path.
     - serious
     - At most one remap hit per path access (a second sets REMAP), no remap in
       a path admitted while the flag is high, and the clamp
       ``8 * SLOTS - 102`` leaves the growth of two demand accesses.
     - ``overflow``, the REMAP case in ``directed``, reference model tests
       (threshold 2 reaches exactly 4).
     - Passes in the top's bench (``overflow``, ``directed``), the
       admission model and the reference model tests.
   * - R18
     - Port budgets counted from the clock pin instead of the registers' mean
       arrival differ by the insertion delay, so the chip's timing of the
       neighbouring logic would not match sign-off.
     - minor
     - Port delays count from the mean clock arrival at the port registers.
       The integration notes state the expected insertion (about 560 ps, at
       most 595 ps) that the chip must match at each corner.
     - Sign-off timing (port budgets against the mean arrival).
     - Bank sign-off run 4 passes with the port budgets counted from the
       mean arrival (201 ps at SS). Through the hierarchy the registers are
       clocked 478 to 556 ps after the pin at SS (own checks).
   * - R19
     - A fill that brings the root first cannot start before the previous
       write-back has written its root, so the two paths never overlap and an
       access takes about 407 cycles.
     - serious
     - Fill order leaf to root with the root last, stated in the interface.
     - ``workload`` (``cycles_per_access``).
     - Passes in the top's bench, ``cycles_per_access`` 400.
   * - R20
     - Synthesis turned the read trunks into one 8-way AND-OR in a single
       place, so the raw read data of every bank crossed the spine's middle
       and doubled the wires there. The trial global route of the
       first placement overflowed by 242,536.
     - serious
     - Each bank row joins its pair into the northward lookup chain and the
       southward write-back chain in ``stm_read_join``, which is kept whole in
       synthesis so that the chains are not rebalanced into one tree.
     - Trial global route of the placed top (run record "Spine congestion at
       the top").
     - The trial route of the second placement has 0 overflow without layer
       adjustment and 30,033 with 0.25. The 45 um spine (R21) routes.
   * - R21
     - With a 35 um spine, the global route of the top after its clock tree
       does not converge (35,826 overflow after two iterations, nine tenths
       of it vertical on M3 and M5 over the two middle pair rows), although
       the trunks are those of the plan.
     - serious
     - The spine is 45 um wide, for a die of 259.0 x 406.1 um (1.57:1). The
       channels and the banks are unchanged.
     - Trial global routes of the placed top at 45 and 52 um, and the top's
       route stage (run record "Spine congestion at the top").
     - The trial at 45 um routes with 0 overflow after three iterations
       (M3 32%, M5 33%). Both routed runs of the top at 45 um end with 0
       overflow and 0 router markers.
   * - R22
     - ``lookup_req_valid`` reached the banks' ``clk_en`` registers and
       ``u_power.hold`` through about 390 ps of logic after its 500 ps
       outside budget (-69.4 ps at SS in top sign-off run 1), and
       ``scan_out[33]`` missed its budget by 1.8 ps at the end of a chain
       that stopped 300 um from its pin.
     - serious
     - Every lookup and fill input is registered at the edge, and ready, the
       kind checks, the broadcast and the clock enables start from those
       flops. The uncontended lookup takes 8 cycles. The top's chains are cut
       by width, so that each starts beside ``scan_in`` and ends beside
       ``scan_out``.
     - ``scripts/port_registers.tcl`` on the synthesized top, the ``lookup``
       and ``directed`` runs, sign-off timing.
     - The port check fails on the frozen RTL's netlist (374 of 1,072 port
       bits) and passes on the new one; ``lookup_cycles`` 8. In the closure
       run's top sign-off no port path from lookup or fill misses;
       ``wb_ready``, which its handshake keeps unregistered, misses by 55.3
       ps (open), and ``scan_out`` passes.
   * - R23
     - One ``ins_data`` register at the south edge drives all eight banks. In
       flat timing it reached ``u_bank7`` 71.8 ps late at SS: the clock gate
       ahead of it took 127 ps behind a 200 ps edge, and a 300 ps edge at the
       bank pin slowed the bank's input hold cell to 558 ps.
     - serious
     - The gates' roots are trees (R26). The top's repair works to a 100 ps
       slew on every net, with repeaters at most 80 um apart and no
       ``BUFx2``.
     - Flat timing (func and bist, SS and FF), the partition budget table.
     - Flat timing of the closure run: the fill paths pass; the partition
       budget table shows ``ins_`` inputs 108.5 ps over the 600 ps budget at
       ``u_bank7`` (open).
   * - R24
     - The read rows that join the banks' read data into ``return_data`` and
       ``lookup_rsp_data`` were left with ``BUFx2`` on 30 fF wires, 32 to 43
       pins over the 320 ps slew limit, and their 256-load enables behind
       chains of five buffers.
     - serious
     - The repair limits of R23, 20% slew and capacitance margin at the top,
       and no fanout limit, so that the enables get trees of two buffers.
     - Sign-off's electrical and slack checks, flat timing.
     - Top sign-off of the closure run: electrical passes; the read rows miss
       setup by 53.1 ps and flat timing by 56.8 ps (open, a register stage is
       next).
   * - R25
     - The partition budget of 350 ps on each side of every bank pin did not
       hold: the spine needed up to 733 ps for the fill inputs and about
       800 ps from read data to the response register, while the bank's port
       paths took at most 325 ps.
     - serious
     - The spine takes 600 ps on the bank's inputs and 650 ps on its outputs
       (specification, "Partition budget"), the same for both orientations.
       The bank is signed off again with it.
     - Bank sign-off, the partition budget table of every pin group and
       instance, flat timing.
     - Bank sign-off of the closure run: SIGNOFF PASS (setup +16.8 ps at SS
       on ``req_addr[16]``, hold +11.7 ps at FF). The spine misses the new
       budget on ``rd_``, ``ins_`` and ``stat_`` (partition budget table,
       open).
   * - R26
     - Routed, each pair's gates' root drove up to 28 clock gates with about
       200 ps slews at TT, and 8 register clock pins were over sign-off's
       60 ps at TT. The SDC set no clock-path limit, so no check of ours
       judged it.
     - serious
     - The gates are clustered by height, six to a ``BUFx12f``. The SDC limits
       every clock pin to 75 ps, the tree is built to 55 ps at SS, the trunk
       buffers stand 70 um apart, and the clock check judges every clock pin
       of both levels against the SDC's limit at every corner and mode.
     - ``make check-clock-tree``, sign-off's clocks check.
     - Closure run: sign-off's clocks check passes (59.8 ps at TT), insertion
       495 to 578 ps and skew 83.2 ps through the hierarchy pass; the own
       check fails at one cluster buffer's input, 122.1 ps at SS (open).
   * - R27
     - The top dropped 2.94% on VDD and 3.24% on VSS against its 2.25% share,
       3.26% and 3.59% over both levels. The 1.6 um M8 and M9 straps every
       25 um carried most of it, and VSS had 35 pads against 40, with its
       pad columns 22 to 28 um from the banks' centre lines.
     - serious
     - M8 and M9 straps of 2.0 um, a pair every 6 um, M7 every 5.4 um over
       the banks, and 40 pads on each rail centred on the die, each feeding
       the M9 straps of its rail under it.
     - Sign-off's ir check, ``make check-ir-sum``.
     - Closure run: top 0.53% and 0.59%, bank 0.32% and 0.47%, summed 0.85%
       and 1.06%.
   * - R28
     - The top was placed with the placed bank's abstract and routed with its
       final views: 12 LEF differences and a top wire shorted into
       ``u_bank6``.
     - serious
     - The top's floorplan reads the bank's final LEF and Liberty, and make
       rebuilds the top when their content changes.
     - Sign-off's macros and lvs checks.
     - Closure run: macros and lvs pass at the top.
   * - R29
     - The ``rtl`` check left 194 registers, 5 AHB outputs and the banks'
       ``sel_grant_valid`` inputs unproved: synthesis widened the top's
       arrays, moved their address registers and merged registers that the
       RTL writes as copies.
     - serious
     - Arrays become word registers before coarse synthesis, and at the top
       each flop stays a single bit marked keep until mapping. The bank's
       netlist is unchanged.
     - Sign-off's rtl and equiv checks (run record "Register names through
       synthesis").
     - Closure run: rtl and equiv pass at the top.
   * - R30
     - After the ECO's edits a flop pin had no access point (DRT-1231) and
       the router stopped, at both levels. The cause is a cell moved or
       resized under the wires of nets that keep them. A full reroute after
       that error in the same session left 10,078 markers at the top, and a
       full reroute of the edited top from its guides cost 30 minutes and
       left setup at -121.6 ps, since the edits had been sized for the old
       wires.
     - serious
     - The bank's round reroutes every net after a pin without access. The
       top runs no round, after three failed ones (the last swapped
       threshold voltage in place). Every stage runs on 8 threads.
     - The ECO stage of both levels in ``make signoff``.
     - The bank's round rerouted every net in 19 minutes with 0 markers. At
       the top the swaps gave +9.8 ps in the flow's timing but left their
       2,031 nets open, and rerouting those stopped on a pin without access,
       so the top runs no round (open).
   * - R31
     - In the closure run the top missed setup by 55.3 ps at SS on two
       classes of path. ``wb_ready`` and ``lookup_rsp_ready`` reached the
       enables of about 570 output flops through a buffer tree and a
       multiplexer (500 ps after the 400 ps budget). The lookup chain ran
       about 800 ps from the bank pin through four rows and the response
       register's select logic, and the write-back chain into the return
       registers missed by 42.9 ps. The fill trunk's drivers, clocked by a
       gate late in the tree, missed at ``u_bank7`` by 15.6 ps.
     - serious
     - The beat registers end the lookup chain with no logic ahead of them,
       and the response register takes the first beat from them one edge
       later (lookup 9 cycles). The output registers that load on a ready
       get a clock gate, so the ready meets one enable. The fill trunk's
       drivers keep a multiplexer and the plain registers' clock. The return
       registers are balanced 60 ps late (useful skew).
     - The ``lookup`` run (``lookup_cycles``), sign-off timing, flat timing.
     - Release run: ``wb_ready``, the write-back chain and the fill
       trunk pass; the lookup chain misses by 68.2 ps at SS (rows 0 and 1
       into ``beat_data``, open), ``lookup_rsp_ready`` into its gate's enable
       by 16.8 ps and ``u_fill.credit`` into three gates' enables by 34.1 ps.
       19 endpoints miss, against 274 in the closure run. ``lookup_cycles``
       9. Release run 1.1 (R35, R36): every class passes, setup +6.6 ps at
       SS.
   * - R32
     - One gates cluster's buffer input saw 122.1 ps at SS against the SDC's
       75 ps: the wire from its pair's gates root ran unrepeated to the far
       end of the pair.
     - serious
     - The wire from a gates root to each cluster is repeated every 50 um.
     - ``make check-clock-tree``.
     - Release run: the own check's worst clock-network slew is now 92.0
       ps at SS at a leaf buffer's input below a gate (open, R34). The check
       reports the worst pin only, so the cluster inputs' own figures were
       not read.
   * - R33
     - The ECO's router stopped on pins without access points (DRT-1231) on
       nets that the round had not touched, at both levels, and the full
       reroute that followed cost 19 minutes at the bank and timing at the
       top.
     - serious
     - The round reads the pins from the router's messages, takes the wires
       of their nets too and routes again, up to three times, before the
       full reroute. Both levels run the same round.
     - The ECO stage of both levels in ``make signoff``.
     - Release run: the bank's router stopped once on
       ``slot_address[544]_reg/SE`` and the retry routed with 0 markers
       (round 509 s, against 19 minutes for the full reroute). The top's
       round changed 1,279 cells, rerouted 1,556 nets and routed with 0
       markers at the first attempt.
   * - R34
     - Routed, the spine's registers are clocked between 477 and 604 ps at
       SS (release run's flow figures), against 595 ps of insertion and
       100 ps of skew through the hierarchy. The write-back buffer's sixteen
       gates each clock 256 flops spread over the whole buffer, so each
       gate's own tree spans up to 70 ps, and the tree's estimate at the
       clock-tree stage (M5 wire) reads about 85 ps less latency than the
       routed tree.
     - serious
     - Open. Candidates are placing each buffer entry's flops together, or a
       larger tree below each gate with a routed-wire estimate at the
       clock-tree stage.
     - ``make check-clock-tree``, sign-off's clocks check.
     - Release run: sign-off's clocks check fails on port skew
       (``ins_valid[7]_reg`` 78.3 ps before the mean of 555.1 ps at SS, 5 of
       1,084 port registers over 50 ps), which passed in the closure run at
       36.2 ps (open). The own clock check finds insertion 474.5 to
       607.4 ps and skew 132.8 ps at SS (open). Fix since (R37): gates with
       more than 64 registers are copied, the gates roots branch off one
       trunk buffer earlier, and the groups are aimed 15 ps ahead of the
       banks. Release run 1.1: insertion 442.0 to 591.5 ps at SS (passes);
       skew 149.5 ps at SS, the return registers' 60 ps of useful skew
       included (open); port skew 52.4 ps at SS on one register (open).
   * - R35
     - Release run: the lookup chain, one OR chain from the south end to the
       beat registers at the north edge, took about 800 ps after the bank
       pin and missed setup by 68.2 ps at SS; rows 0 and 1 spent 250 ps of
       it in the fan-out of the answer gate (``rd_valid`` and not
       ``rd_kind``) to 512 data gates. Another register stage would take the
       lookup to 10 cycles.
     - serious
     - The chain runs in two halves that meet at the beat registers in the
       middle of the spine (pairs 0 and 1 northward, 3 and 2 southward), and
       each row joins it in sixteen kept slices of 16 bits with their own
       answer gates. The lookup stays at 9 cycles.
     - The ``lookup`` run (``lookup_cycles``), sign-off timing, flat timing.
     - Bench on commit ``fe0695a``: all runs pass, ``lookup_cycles`` 9. In a
       trial (release bank views) the clock-tree stage gave the worst beat
       register path +225.9 ps at SS, against +22.3 ps for the release run's
       chain at the same stage. Release run 1.1: sign-off's slack passes at
       every corner and mode (worst +6.6 ps at SS, on the grant registers),
       and flat timing passes (+4.3 ps at SS); ``lookup_cycles`` 9.
   * - R36
     - In that trial, placement with ideal clocks left the NOR gate between
       ``lookup_rsp_ready`` and its clock gate's enable 150 um south of the
       port, beside the response's valid register, and the path missed by
       36 ps at the clock-tree stage, where the gate is clocked about 100 ps
       before its registers. Moved north, the gate still drove the valid
       register's logic, and the repair's buffer tree ran south and back
       (-9 ps).
     - serious
     - After global placement, each path from an input port's buffer through
       at most two logic gates to clock gate enables gets a copy of its gates
       that drives those enables alone, at the centre of the port's buffer and
       of the gates' registers (``lookup_rsp_ready``, ``wb_ready``).
     - Sign-off timing (gating checks at SS).
     - Trial: the clock-tree stage's worst setup became +23.3 ps at SS with
       no port-enable path among the worst. Release run 1.1: the gating
       checks pass in sign-off; no port-enable path is among the worst.
   * - R37
     - Release run: routed, the bank pins came 46.7 ps after the clock-tree
       stage's estimate and the spine's registers 58 to 74 ps after it; the
       write-back buffer's gated groups were already 45 ps late at the
       clock-tree stage (three tree levels below each gate), and the balance
       can only add delay. The flat hold check missed by 6.3 ps at FF on the
       ``fill_data`` inputs, whose port registers came 60 ps after the banks'
       registers.
     - serious
     - Gates with more than 64 registers are copied per part of their
       registers; each pair's gates root branches off one trunk buffer ahead
       of the tap; each group is aimed 15 ps ahead of the banks' registers.
     - ``make check-clock-tree``, sign-off's clocks check, flat timing.
     - Trial: at the clock-tree stage the spine's groups (return registers
       aside) lie between 425 and 471 ps at SS against the banks' 457 ps,
       where the release run had 417 to 528 ps. Release run 1.1, routed: the
       spine's registers (return registers aside) lie at 444.0 to 527.7 ps
       and the banks' at 480.2 to 516.6 ps at SS; flat hold at FF passes
       (+2.6 ps); port skew misses by 2.4 ps on ``scan_in_stage[6]_reg``
       (open, R34).
   * - R38
     - Release run 1.1: the write-back chain, one OR chain from the north
       pair to the return registers at the south end, needed those registers
       clocked 60 ps late (useful skew), which set the skew through the
       hierarchy at 149.5 ps at SS against 100 ps; each bank's ``rd_valid``
       fanned out to 317 data gates in its row, and the partition budget's
       ``rd_`` outputs missed by 119.7 ps at ``u_bank7/rd_valid``.
     - serious
     - The write-back chain runs in two halves that meet at the return
       registers in the middle of the spine, joined in kept 16-bit slices
       with their own gates, like the lookup chain (R35); the useful skew
       goes. No cycle is added.
     - The ``workload`` run (``cycles_per_access``, ``wb_bubbles``),
       sign-off timing, ``make check-clock-tree``, the partition budget.
     - Bench on commit ``66c2a54``: all 16 items pass, 400 cycles per path
       access, no write-back bubble, ``lookup_cycles`` 9. Trial clock-tree
       stage (release 1.1 bank views): worst return-register path +217.7 ps
       at SS, against +108.6 ps with the 60 ps of useful skew in release 1.1.
       Release run 1.2, top: SIGNOFF PASS (setup +17.7 ps at SS); skew
       through both levels 78.2 ps at SS (own check); the partition budget's
       ``rd_`` outputs still miss, by 109.3 ps (open).
   * - R39
     - Release run 1.1: one net of the bank's own tree (a ``BUFx12f``
       driving eight ``BUFx12f`` about 30 um away) reached 81.3 ps at SS
       against the SDC's 75 ps clock-path limit; the bank's sign-off judges
       register clock pins only. A slew target for the tree builder
       (``configure_cts_characterization -max_slew``) changed no buffer.
     - moderate
     - After the tree is built, each tree net estimated over 45 ps at SS is
       split, its second half behind a copy of its buffer, in up to three
       passes; a split root buffer keeps its copies beside the root gate.
       The bank's SDC carries the 75 ps clock-path limit as the top's does.
     - ``make check-clock-tree`` (every clock pin through both levels),
       bank sign-off.
     - Bank clock-tree stage on commit ``327e0a0``: the worst tree net is
       the root gate's own, 57.8 ps at SS (estimate), where the release
       bank had 56.1 ps on the net that routed to 81.3 ps; setup +26.1 ps,
       register skew 22.1 ps. Release run 1.2, bank: SIGNOFF PASS; a bank
       timing session at SS on the final database and SPEF finds no clock
       pin over 60 ps (release 1.1: six over 70 ps). Own clock check on both
       levels of release run 1.2: 74.3 ps at SS and 69.1 ps at TT at most, on
       top nets (passes against 75 ps).
   * - R40
     - Release run 1.1: sign-off's port skew missed by 2.4 ps at SS on
       ``scan_in_stage[6]_reg``. The balance aims each group's mean, and
       pair 0's plain group was 11.4 ps short (less than half a delay
       buffer, so none was added), with one leaf 20 ps before the mean;
       registers that hang on an inner buffer of a tree come a level early.
     - serious
     - After the groups, every driver whose registers come more than half a
       delay buffer before their group's aim gets delay buffers ahead of its
       input, or, on an inner buffer, a chain of its own for its registers.
     - Sign-off's clocks check (port skew), ``make check-clock-tree``.
     - Trial clock-tree stage: 12 drivers trimmed, one of them an inner
       buffer; spine register latencies 422.6 to 471.6 ps at SS, against
       396.9 to 534.0 ps in release 1.1. Release run 1.2, top: port skew
       34.8 ps at SS (25.1 ps TT, 24.5 ps FF), clocks check passes.
   * - R41
     - Release run 1.1: the partition budget's output hold margins missed by
       up to 75.1 ps (``rd_``) and 18.5 ps (``scan_``) at SS, because the
       bank's SDC let its outputs change at the clock (early output delay 0)
       and the return registers were clocked 60 ps late.
     - moderate
     - The bank's outputs hold their value 30 ps past the clock (early output
       delay -30 ps), which its output registers give at every corner
       (release 1.1: 45 ps beyond a delay of 0 at FF); the useful skew goes
       (R38).
     - The partition budget, bank sign-off.
     - Release run 1.2, bank: SIGNOFF PASS with the early output delay of
       -30 ps (output hold +19.1 ps at FF). Partition budget of release run
       1.2: every output hold margin +26.5 ps or more (release 1.1: down to
       -75.1 ps).
   * - R42
     - Release run 1.2: the top's ECO round stopped three times in one
       session on pins without an access point (DRT-1231), each attempt
       routing more of the design again (43,599 markers after the third
       attempt's first iteration), and its full reroute stalled at 18,483
       markers. The pins lay on nets the round had not touched.
     - serious
     - The top's round writes its edited database, and each detailed route
       is a session of its own from it; a stop lists its pins' nets, which
       the next route session unroutes as well (up to five). The bank
       keeps its single-session round until it is next rebuilt.
     - The top's ECO stage in release run 1.2.
     - Five runs of the round on release run 1.2's routed top (``d3bab01``
       to ``926ee58``): each stopped on the same two pins and routed with 0
       markers in its third session.
   * - R43
     - Release run 1.2: the top's ECO round timed every net whose pins it
       changed as if it had no wire (EST-0027; the session has extracted
       parasitics only for the routed nets). A repeater put in for the
       80 um spacing cost the reset path 53 ps (-35.6 ps at SS), and pins
       swapped on two clock-gate enable paths were counted as a repair that
       the extracted result did not show (+20.9 ps estimated, -11.6 ps).
     - serious
     - The round repairs setup by sizing and threshold-voltage swaps alone,
       which keep each net's extracted parasitics; it adds no repeaters for
       spacing, a swap of threshold voltage keeps its cell and wires, and
       only the nets of edited cells are rerouted.
     - Sign-off timing of the top after the round.
     - Round D (sizing alone) estimated the two enables at -5.4 and -5.1 ps,
       as they were routed before the round. Round E: the flow read +17.7 ps at SS,
       sign-off +17.7 ps (SIGNOFF PASS).
   * - R44
     - Release run 1.2, round A: sign-off's clock slew failed on one
       register clock pin (``sel_read_slot[4]_reg/CLK``, 90.2 ps at TT
       against 60 ps), 44 um from its leaf buffer, where the tree builder's
       cluster had left it.
     - moderate
     - The round moves a register clock pin slower than 55 ps at SS to the
       nearest buffer driven by the same net as its own leaf buffer.
     - Sign-off's clocks check on the top.
     - Rounds C to E moved that pin (96.9 ps at SS) to a sibling leaf 23.7 um
       away. Sign-off of round E: clock slew 37.1 ps
       at TT, no register clock pin over 60 ps.
   * - R45
     - Release run 1.2: two clock gates of the north pair's select registers
       (``_29423_``, ``_29393_``) missed setup on their enables by 5.4 ps in
       the routed wires (a path from the fill credits across the die), and
       sizing could not close them.
     - moderate
     - A clock gate whose enable still misses after the round's sizing gets
       one delay buffer ahead of its clock pin, before hold repair, which
       then covers paths from its registers (+594 ps of setup from them at
       SS).
     - Sign-off timing of the top, the clock-tree check.
     - Round E: +17.1 and +17.3 ps estimated after the buffer. Sign-off of round E: setup +17.7 ps at
       SS (into ``_29423_``), hold +4.2 ps at FF; the clock-tree check passes
       (skew 78.2 ps at SS).
   * - R46
     - Release run 1.2: a split of the partition budget per port name, judged
       on the final layouts, holds at both sides but for ``ins_leaf``, which
       the spine delivers 751.2 ps after the bank's reference at SS while the
       bank alone takes it up to 741.7 ps. Every data input of the bank waits
       behind an ``HB4xp67`` hold cell (131 ps at SS) at its pin, put there
       against an early input delay of 0, although the spine delivers those
       inputs at least 17 ps after the reference at FF.
     - moderate
     - The split per port name, with an early delay of 10 ps on the ``ins_``
       and ``req_`` inputs so that the bank's hold repair needs smaller
       cells. Not adopted in release 1.2, since it rebuilds and signs off
       both levels again.
     - Bank sign-off timing at the split, the partition budget.
     - Study on the release layouts (run record "Partition budget: a split
       from the flat timing"): bank timing -0.3 ps at ``ins_leaf[3]``,
       partition budget -9.2 ps on ``ins_`` and every other group passing.
       Bank rebuilt with the early delay of 10 ps: at 756 ps on
       ``ins_leaf`` the bank passes and the budget misses by 5.2 ps; at
       790 ps the budget passes and the bank misses hold by 15.6 ps; at
       770 ps with an early delay of 20 ps the budget passes and the bank
       misses setup by 33.9 ps (open).
   * - R47
     - The top's draw of mutants in release run 1.2 left the ``count_sum``
       term ``a[2] & b[0]`` stuck at 1 in slot 23 of bank 1's far prefix
       (``g_far[2]``) alive: no run had a fourth select offer right above
       exactly three eligible slots there.
     - moderate
     - The directed run gives every bank the same slot layout and puts a
       fourth offer above exactly three eligible slots at every slot from 9
       to 26. Slots 27 to 31 stay out of its reach.
     - The mutation check on the top.
     - Mutation check at ``cabe888``: caught in ``+test=directed``, 29 of 30
       and 17 of 20.
   * - R48
     - Release run 1.2: the insertion registers drove every bank from the
       south end of the spine, and the partition budget's margin on the
       ``ins_`` inputs fell by about 130 ps per pair pitch (95 um), from
       +242.8 ps at pair 0 to -151.2 ps at ``u_bank7/ins_leaf[15]``.
     - serious
     - The bank gives ``ins_addr`` and ``ins_data`` 720 ps and ``ins_leaf``
       756 ps, with an early delay of 10 ps so that its hold repair puts no
       delay cell behind them, and the spine keeps the rest of the cycle for
       the trunk. No cycle is added. Holding the insertion registers in the
       middle of the spine (``4d07a61``) halved the trunk but made the
       top's global route fail (R57); they stay at the south end
       (``a8a7d8a``).
     - The partition budget check, flat timing, the bench's ``workload``
       (400 cycles per path access).
     - Top at ``92db78f`` (two ECO rounds; run record "Release run 1.3"),
       partition budget check on its routed layout: ``ins_`` +26.9 ps of
       setup at SS (``u_bank6/ins_addr[31]``), +4.4 ps of hold at FF
       (``u_bank0/ins_data[218]``), in func and bist, R0 and MY. Routed trunk
       104.5 ps per 100 um (``make signoff`` at ``661c83d``). Closed.
   * - R49
     - Release run 1.2: ``sel_`` inputs missed the budget by 68.7 ps at
       ``u_bank7/sel_path_leaf[13]`` (one register in the write-back unit for
       all eight banks) and their hold by 10.3 ps at FF at
       ``u_bank2/sel_read_slot[1]`` (registers beside the middle pairs).
     - moderate
     - No register stage, so the select loop keeps 6 of its 8 cycles (25
       levels in 150 cycles, within the 200 beats of a write-back). The bank
       gives ``sel_path_leaf`` 715 ps and takes ``sel_read_slot`` and
       ``sel_read_tag`` from 25 ps before its reference. The hold is thus
       met by the bank's side of the budget, not by delay in the spine.
     - The partition budget check, bank sign-off timing.
     - Top at ``92db78f``: ``sel_`` inputs +121.9 ps of setup at SS, +4.0 ps
       of hold at FF (``u_bank0/sel_path_leaf[9]``), bank side of the budget
       as stated; bank sign-off PASS (``make signoff`` at ``661c83d``).
       Closed; the hold rests on the bank's early delay, not on the spine.
   * - R50
     - Release run 1.2: ``stat_freed`` missed its output budget at five banks
       (-81.4 ps at ``u_bank1``): it ran through the credit adders at the
       south end in the same cycle, the south pair's too.
     - moderate
     - A status register beside each pair, ahead of the credit adders, so a
       freed slot returns its credit one cycle later. The persistent
       occupancy is sampled five cycles after the write-back ends instead of
       four, and ``lookup_overflow`` changes seven edges after the last
       write-back handshake instead of six (the interface allows eight).
     - The partition budget check, the bench's ``workload`` and
       ``overflow``, the BIST cases of R54 with frees in flight.
     - Bench in the top's sign-off run at ``92db78f``: passes, 400 cycles
       per access, no bubble. Partition budget: ``stat_`` outputs +311.9 ps
       of setup at SS, +54.8 ps of hold at FF. Closed.
   * - R51
     - Release run 1.2: ``rd_kind`` missed its output budget by 109.3 ps at
       ``u_bank1``, and the flow's final report had 74 pins inside the read
       rows' slices at up to 261.8 ps of slew against its 100 ps target.
     - moderate
     - The bank gives ``rd_kind`` 767 ps and ``rd_valid`` 757 ps, which its
       output registers allow. The lookup keeps 9 cycles and the write-back
       read its fixed return.
     - The partition budget check, the bench's ``lookup`` (9 cycles).
     - Top at ``92db78f``: ``rd_`` outputs +8.0 ps of setup at SS
       (``u_bank0/rd_hit``); with one ECO round ``rd_kind`` of ``u_bank6``
       missed by 23.4 ps (``make signoff`` at ``661c83d``), closed by the
       second round's sizing (R60). Lookup 9 cycles in the bench. The slices'
       slew is still open: 29 pins inside read row 1's slices over the flow's
       100 ps target at SS, up to 291.3 ps (below the sign-off limit of 320
       ps). Their nets are routed at two to three times their pin spread in
       the south half of the spine (186.5 um for 65.9 um behind a ``BUFx6f``),
       and repair on the routed database did not buffer them. Cause (scratch
       sessions on the layout at ``92db78f``): the route stage's repair
       inserts repeaters on the chains from read row 0 into row 1, and the
       incremental global route that follows, with no congestion
       iterations, takes the new nets round the full south corridor; the
       detailed router follows those guides, nothing checks slew after
       them, and the ECO's ``repair_design`` has no parasitics source to
       build a buffer tree from. Routing every net again with congestion
       iterations after that repair left no read row 1 pin over 100 ps at
       the global-route estimate (worst of the 28 pins 67.9 ps), a trial
       that was not detail-routed. Planned for the route stage, which the
       bank shares. Open.
   * - R52
     - Release run 1.2: ``bist_en`` missed its budget by 7.7 ps at
       ``u_bank7``, behind the spine-wide fan-out of ``bist_active``.
     - minor
     - Each pair takes ``bist_en`` from its own copy of ``bist_active``'s
       register, placed beside the pair. Same cycle as before.
     - The partition budget check in the ``bist`` mode, the bench's ``bist``
       (1,303 cycles) in RTL and gate simulation.
     - Top at ``92db78f``: ``bist_`` inputs +191.5 ps of setup at SS, +49.9 ps
       of hold at FF. Bench ``bist`` passes (1,303 cycles) in the top's
       sign-off run. Closed.
   * - R53
     - The new registers (eight status stages, four BIST enable copies) would
       take the spine's seven ``clk`` chains past 1,100 flops, and all 40
       scan ports are in use.
     - moderate
     - The flow stitches each into a bank chain ahead of the bank's scan
       input (``scan_block_stages``): bank ``b``'s status stage into its
       chain 0, pair ``p``'s copy into chain 1 of bank ``2p``.
     - The scan map and the scan shift simulation through every chain.
     - Scan map and scan shift on the top at ``92db78f``: 40 chains, 94 to
       1,100 flops, the stages in bank chains 0 to 3 as stated, every chain
       shifts. The partition check passes on ``scan_`` (+79.7 ps). But the
       stages break the equivalence of the bank scan inputs (R59). Open.
   * - R54
     - Review of the changed design: with ``mbist_en`` high for one cycle, a
       bank whose clock was gated never saw ``bist_en`` and kept its blocks
       while its credits were reset; with two or three cycles,
       ``banks_ready`` still held the old ``stat_ready`` when ``bist_active``
       fell, so the fill took beats while the banks rewrote their index and
       those blocks were lost. Present since release 1.0.
     - serious
     - ``bist_active`` stays high for at least six cycles once raised, and
       the pairs' copies load the same next value.
     - The bench's ``bist`` run: BIST of three cycles with a path offered
       once ``fill_ready`` falls, of one cycle with the banks' clocks gated
       off, of two cycles with a path, and BIST raised at each of the first
       eight cycles of a write-back of a full stash.
     - Bench at ``644e751``: passes. On the RTL before the fix the ``bist``
       run fails (blocks of the offered path miss).
   * - R55
     - Review of the changed design: after a pulse of ``mbist_en`` shorter
       than the synchronizer's latency, a front end that starts a path while
       ``fill_ready`` is still high loses that path's first beat, and its
       blocks' beats pair wrongly from then on.
     - minor
     - None in the RTL. The interface already abandons every handshake up to
       four cycles after ``mbist_en`` rises. The bench's short BIST case
       waits for ``fill_ready`` to fall before it offers the next path.
     - The bench's ``bist`` run (short BIST cases).
     - Passes with the wait. Without it, the three-cycle case failed on
       these lost beats with the fix of R54 as well (run of the review).
   * - R56
     - Release run 1.2: the top's ECO route stopped on pins that the round
       had not touched (DRT-1231, ``u_writeback.u_buffer`` flops), and
       routed only at its third session.
     - minor
     - Not fixed; the round keeps its retries. Traced as far as this: in
       ``make signoff`` at ``661c83d`` the first round stopped on
       ``header_leaf[2][6]_reg/SE`` and ``data[3][233]_reg/D`` again, and
       the cells within one row and 0.6 um of both flops are the same, in
       the same places, in the route stage's database and in the round's
       edited one; ``hold45161``, which abuts the SE pin's side, came from
       the route stage's repair. So the round's new cells do not block the
       pins, which had access points in the route stage's detailed route.
       The second round, on the first round's database, routed in one
       session.
       In ``make signoff`` at ``139130d`` the first round stopped in three
       sessions on three flops of the write-back buffer, one a session
       (``data[9][38]_reg/D``, ``header_leaf[2][6]_reg/SE``,
       ``data[0][175]_reg/D``), and routed in the fourth. On that round's
       edited database against the route stage's, each stopped flop keeps
       its place and size, no new, moved or resized cell lies within
       2 um of it, and every wire within 0.4 um of its pin belongs to a
       net that the round did not unroute; unrouting each stopped net
       only moved the stop to another pin. The round's last attempt now
       unroutes every signal net and routes it along its guides; on that
       edited database, in a scratch session, such a route ended with
       0 violations after 47,871 nets (6 threads, 40 min), and no
       DRT-1231.
     - The top's ECO stage.
     - Cause inside the router's pin access of an ECO route not found
       (open); the fallback of the last attempt is in the flow.
   * - R57
     - ``make signoff`` at ``4d07a61``: with the insertion registers held in
       the middle of the spine, global placement drew the fill port's
       registers (median 172 um up the spine), ``fill_ready`` (219 um) and
       the credit adders toward them. The route stage's global route needed
       34 extra iterations, repair buffered 2,612 nets, and setup was
       -160.0 ps at SS after setup repair (``u_fill.credit_total[7]_reg``);
       hold repair then stopped on routing congestion (GRT-0232), before
       detailed routing.
     - serious
     - The insertion registers stay at the south end (``a8a7d8a``), so
       nothing draws the fill port's registers up the spine; the box that
       held them in the south band was taken out again (R58).
     - The top's route stage (its gate at global route), sign-off timing.
     - ``make signoff`` at ``661c83d``: the route stage routed globally after
       4 extra iterations (943,045 um, no overflow) and in detail with 0
       violations; the top at ``92db78f`` meets setup (+28.4 ps at SS by the
       flow) and hold (+12.0 ps at FF) and passes sign-off's timing. Closed.
   * - R58
     - Route stage at ``a8a7d8a``: the box that held the fill port's
       registers and ``fill_ready`` in the south band (x 72 to 106 um, y 2.7
       to 16.2 um), with the insertion registers at the south end as well,
       packed the rows over the fill pins to 90-99%. Repair on global routes
       reached +30.5 ps of setup at SS, and the incremental global route
       after it then detoured the fill inputs' nets (89.8 fF on the net into
       ``input1342``, whose cells lie within 20 um) to -1,887.5 ps at
       ``u_fill.port_data[162]_reg``, with no overflow reported.
     - serious
     - The box is gone (``661c83d``); the fill port's registers are placed
       freely, as in release 1.2. Boxes stay for single registers only.
     - The top's route stage (its gate at global route), sign-off timing.
     - Route stage at ``661c83d`` (in ``make signoff``): after repair and the
       incremental global route +19.2 ps of setup at SS and no overflow;
       detailed routing with 0 violations. Closed.
   * - R59
     - ``make signoff`` at ``661c83d``: sign-off's ``equiv`` and ``rtl``
       find 15 of the 3,544 macro inputs different from the synthesized
       netlist and the RTL, each a bank scan input behind a chain stage of
       R53 (``u_bank0/scan_in[0]`` and ``[1]`` to ``u_bank7/scan_in[0]``
       to ``[3]``). With ``scan_en`` at 0 the pin carries that stage's
       functional value, where the RTL has the scan port stage, and a
       hardened block's inputs are compared points; only top ports can be
       declared as rewired by scan.
     - serious
     - None yet. Two ways change no compared point: a stage behind its
       chain's ``scan_out_stage``, ahead of the port (the scan output pins
       lie at the north edge, over 300 um from the south pairs' stages,
       which the shift mode's 100 MHz allows but the 500 ps budget that
       the common SDC also gives ``scan_out`` at 1 GHz in ``func`` and
       ``bist`` does not, without an exception), or each stage's
       connection to its bank's scan input written in the RTL as the flow
       wires it. Either needs the top rebuilt from its scan stage or from
       synthesis.
     - Sign-off's ``equiv`` and ``rtl``; the scan map and scan shift.
     - Top at ``92db78f``: both fail on these 15 pins alone. ``f5feac2``
       puts each stage behind its bank's scan output, ahead of the chain's
       ``scan_out_stage``, which becomes a scan flop. Top at ``f5feac2``:
       ``equiv`` and ``rtl`` pass (3,544 of 3,544 macro inputs), the scan
       map traces the 15 stages in their bank chains, and the scan shift
       simulation passes through all 40 chains. Closed.
   * - R60
     - ``make signoff`` at ``661c83d``: the top's single ECO round
       estimated +13.8 ps of setup at SS after sizing, and its routed
       database read -6.5 ps at the clock gate of the write-back return
       registers behind ``u_bank6/rd_kind``; its route laid one new hold
       buffer's net over 141.5 um for 14.9 um (516 ps of slew at SS,
       sign-off limit 320 ps).
     - serious
     - A second ECO round on the first round's routed database and its
       own extracted parasitics (``92db78f``). Delaying that gate's clock
       was barred: its registers are clocked at up to 583.5 ps, and one
       delay buffer takes them past 595 ps.
     - Sign-off's ``slack`` and ``electrical``, flat timing, the partition
       budget check.
     - Top at ``92db78f``: setup +28.4 ps at SS and hold +12.0 ps at FF by
       the flow; sign-off's ``slack`` and ``electrical`` pass; flat timing
       +19.2 ps setup at SS, +11.4 ps hold at FF; ``rd_`` +8.0 ps. Closed.
   * - R61
     - ``make signoff`` at ``661c83d``: the clock tree check found clock
       edges of 105.8 ps at SS at the input of
       ``clkbuf_leaf_20_clk_1_registers_out_regs``, 42 um from its driver,
       and 79.1 ps at the input of ``clk_tap_0_1``, against the 75 ps of
       the constraints' clock paths.
     - moderate
     - The ECO round moves each tree buffer with an input over 70 ps at SS
       half way to its driver (``92db78f``). The trunk's taps stay: a trial
       that moved ``clk_tap_0_1`` made ``u_bank1``'s clock 66 ps later.
     - The project's clock tree check.
     - Top at ``92db78f``: the six leaf buffers moved, and the worst clock
       edge is now ``clk_tap_0_1/A`` at 79.3 ps at SS (69.8 ps at FF, 72.5 ps
       at TT), the south branch of the trunk's south half, whose north
       branch of the same length reads 62.1 ps. ``f5feac2`` gives each tap
       leg a driver of its own (a twin of the branch's last buffer). Top at
       ``f5feac2``: the tap inputs pass, and the worst edge moved one stage
       up to ``clk_branch_south_2/A`` (77.7 ps at SS), since
       ``clk_branch_south_1`` now drives four buffer inputs; insertion
       reads 596.5 ps at SS at the write-back buffer's gated group
       ``data[0]``, 1.5 ps over 595. ``139130d`` hangs each half's gates
       roots on a twin of its branch buffer, so that the branch buffer
       drives the branch ends alone. ``make signoff`` at ``139130d``: the
       clock tree check passes in every mode at SS, TT and FF, insertion
       482.2 to 571.4 ps at SS, skew 89.2 ps, and the slowest clock edge
       74.4 ps at SS at ``clk_branch_north_1/A`` (0.6 ps inside the
       limit), where the trunk's middle buffer drives four buffer inputs
       47 um away. Closed for insertion, skew and clock slew at
       ``139130d``; the 0.6 ps margin at ``clk_branch_north_1/A`` is
       listed as open.
   * - R62
     - Top at ``f5feac2``: sign-off reads -5.9 ps of hold at FF from
       ``fill_data`` to the fill port registers (35 endpoints), where the
       flow read +12.0 ps. The SDC's ``at_mean_arrival`` picks the
       register nearest the mean at every corner loaded, and the flow
       loads SS and FF together, so its reference came 29.2 ps later at
       FF than sign-off's, one corner a session.
     - serious
     - The ECO round lowers the early delay of every input timed against
       ``clk`` by that distance, on the same reference pin, before its
       figures and hold repair (``c2d6dd5``).
     - Sign-off's ``slack``; flat timing at FF.
     - A scratch session on the layout at ``f5feac2`` read -9.7 ps at the
       worst fill register with the lowered delays (sign-off -5.9 ps).
       Top at ``c2d6dd5``: sign-off's ``slack`` passes (hold +10.5 ps at
       FF) and the run gives SIGNOFF PASS; flat timing +10.5 ps at FF.
       Closed.
   * - R63
     - ``make signoff`` at ``139130d``: sign-off's ``electrical`` fails on
       one pin, 570.8 ps of slew at SS against 320 ps at
       ``g_read_row[1].u_read_join/g_return_slice[9].u_slice/_09_/C``. The
       route stage's long-wire ``BUFx10`` ``wire48396`` stands 4 um from
       its driver and drives that one input 74 um away over 53.7 fF of
       routed wire; the slew was already 574.2 ps at the route stage, and
       ``repair_design`` in both ECO rounds left it, since it plans its
       repeaters on a Steiner estimate of the net.
     - serious
     - A third ECO round (``6b6f67e``) left it as well (570.1 ps). Each
       round now gives every load pin over 250 ps at SS on the routed
       parasitics a ``BUFx6f`` half way between its net's driver and its
       slow loads (``21223ec``).
     - Sign-off's ``electrical``; the ECO log lists each split net.
     - ``21223ec``: the rounds split three, one and no nets; the slice
       pin reads 42.4 ps and the slowest pin 225.8 ps at SS on the final
       database (scratch timing session), but the third round, which
       estimated +12.0 ps of setup at SS, left -41.8 ps once routed, on
       buffers that the rounds' ``repair_design`` added on the write-back
       head's select tree; no round timed the last round's route, since
       the flow's 100 ps slew target started every round. A fourth round
       in a scratch session routed that layout to +12.0 ps of setup at SS
       and 225.8 ps of slew at most. The stage now runs rounds until a
       round's start meets sign-off's bars, at most five. ``7818a39``:
       five rounds, the fifth found nothing to repair; sign-off's
       ``slack`` (setup +26.4 ps at SS, hold +5.3 ps at FF) and
       ``electrical`` pass on that layout (``--only slack,electrical``).
       That layout was not read further. Release 1.4's layout, built with
       the same ECO stage, passes ``electrical`` and ``slack``. Closed.
   * - R64
     - A path admitted as a write-back ends, while another path is still
       open, is held, and its first block can reach a bank before that
       write-back's occupancy sample. The fill restarted its count of
       excluded blocks from zero at every sample, so such a block was
       dropped from the count although its path was still filling at the
       next sample: STATUS read 1 or 2 and ``lookup_overflow`` rose with
       THRESHOLD 0. Only a path that ends early allows the case.
     - serious
     - The held blocks assigned between a write-back's end and its sample
       are carried over the sample (``a1c5913``, two bits at ``93fd32c``).
     - Bench run ``occupancy``, also part of ``directed``.
     - Fails six times on the fill of ``04f641b`` (STATUS 2 and 1,
       ``lookup_overflow`` high), passes on the mended fill; bench 16 of
       16 at ``ff76014``, and in the top's sign-off in ``make signoff`` at
       ``93fd32c`` (gate simulation 24 of 24). Closed.
   * - R65
     - ``scan_en`` was held by case analysis in every mode at both levels
       and had no input delay, so no path from it to a scan flop's select
       or a clock gate's test enable was timed, and the hand-off SDCs gave
       chip integration no arrival requirement for it.
     - serious
     - Held low in ``func`` and ``bist`` only. In ``shift`` the top times it
       with 500 ps against ``clk`` and ``hclk`` (early delay 0), with the
       cross-clock pairs bounded by one shift period, and the bank with
       5,000 ps. The flow keeps its early arrival for hold repair, and the
       timing views carry its arcs (``ec6949d``).
     - Sign-off's ``slack``, ``constrained``, ``sdc`` and ``exceptions`` in
       the shift mode, at both levels.
     - Bank: SIGNOFF PASS with the shift mode's ``scan_en`` paths timed
       (29,423 endpoints against 25,500). Top: ``slack``, ``constrained``,
       ``sdc`` and ``exceptions`` pass (67,986 endpoints, 24,209 of them
       under the cross-clock bounds); ``crossings`` then needed the reset
       entry in the shift mode too (``c3550d0``). Closed.
   * - R66
     - With ``scan_en``'s hold paths in its repair the bank routed to
       -15.7 ps of setup at SS, and the single ECO round of
       ``flow/eco.tcl`` estimated +14.2 ps after its edits and routed to
       -2.7 ps, which sign-off read too.
     - serious
     - The bank runs the top's ECO rounds until a round's start meets
       sign-off's bars (``4a7defb``), repairing hold only where it misses,
       since delay cells on the insertion inputs took their setup
       (``37805f5``).
     - Sign-off's ``slack``.
     - The second round routed to +7.0 ps at SS, the third found nothing;
       bank SIGNOFF PASS (setup +7.0 ps at SS, hold +6.9 ps at FF).
       Closed.
   * - R67
     - The own clock tree check failed clock slew on release 1.4's layout:
       133.0 ps at SS at ``clk_delay_1_gate_76_0_0/A`` and 71.5 to 86.2 ps at
       the gates roots' legs. The tree builder had moved clock gate
       ``_29562_`` 62 um towards its registers after the gate had been given to
       pair 1 by its placed height, so it hung at the end of a 44 um leg; each
       gates root drove all legs of its pair.
     - serious
     - Gates join the pair nearest their place once the tree is built, and
       each leg starts at a twin of its root (``375fd54``); the twins stand
       beside the root's driver and the gates roots' chains step every 35 um
       (``b08d3bd``). Each branch leaves the centre from a driver of its own,
       and the trunk's nets are routed at twice the spacing on M4 to M7
       (``69093a3``, ``294e786``; twice the width breaks the kit's width
       table and rect-only rule).
     - The own clock tree check.
     - ``make signoff`` at ``b08d3bd``: every clock pin under 75 ps but the
       centre trunk net, 78.8 ps at ``clk_branch_north_1/A`` at SS.
       ``make signoff`` at ``294e786``: insertion 454.5 to 519.2 ps, skew
       64.7 ps, clock slew 65.4 ps at SS (the branch input 47.8 ps on the
       route stage's extraction). Closed.
   * - R68
     - The top's flow timed the bank pins by the bank's own views, whose
       setup and hold times are those of the short paths behind each pin, so
       nothing held the spine to the bank's split budget: ``ins_`` and
       ``req_`` setup missed by 6.9 and 7.8 ps at SS on release 1.4's layout
       while flat timing passed.
     - serious
     - The top's flow reads budget views (``flow/budget_views.py``,
       ``375fd54``): the bank's views with each input's setup raised to what
       the bank's SDC grants the spine, and its hold time to the view's
       insertion plus the early input delay less the hold uncertainty
       (``63987e0``).
     - The own partition budget check.
     - ``make signoff`` at ``b08d3bd``: every setup group passes; ``req_``
       hold at FF -1.2 ps at ``u_bank6/req_leaf[2]``. ``make signoff`` at
       ``294e786``: every setup group passes (``ins_`` +27.8 ps, ``req_``
       +34.4 ps at SS); ``req_`` hold at FF -0.4 ps at the same pin, the only
       one of 38,112 under budget. The top's check there takes back 31.4 ps
       of clock reconvergence pessimism on the shared trunk and read +19.5
       ps, which the budget's fixed reference does not; the flow's 12 ps
       hold margin does not cover the difference. ``b0bc5d6`` asks 10 ps
       more hold in the budget views; a trial ECO round on that build gave
       +3.0 ps at every ``req_`` pin. ``make signoff`` at ``4ae9cc7``,
       which holds it (run record "Release run 1.8"): the partition budget
       passes at all 38,112 pin margins, on a layout whose sign-off fails
       ``grid``, ``lvs``, ``routing`` and ``ir`` (R71). Open until a layout passes
       both.
   * - R69
     - Flat timing of both levels read setup at SS -1.9 ps on
       ``u_writeback.offer_mask[17]_reg`` to ``sel_grant_mask[11]_reg``, a
       path inside the top, where the top's sign-off reads +0.3 ps: in flat
       timing the tap ``clk_tap_2_1`` that drives two banks' clock pins is
       1.8 ps faster than with the banks' views. The ECO rounds stop at a
       flow setup of 0 ps at SS, so no round kept a margin for it.
     - minor
     - The top's ECO rounds count setup as met from +5 ps at SS
       (``b0bc5d6``).
     - The own flat timing check.
     - ``make signoff`` at ``294e786``: -1.9 ps at SS in func and bist;
       hold +11.3 ps at FF. A trial ECO round with ``b0bc5d6`` on that build:
       +6.9 ps at SS. ``make signoff`` at ``4ae9cc7``, which holds it (run
       record "Release run 1.8"): flat timing passes, setup +7.0 ps at SS,
       hold +10.7 ps at FF, on a layout whose sign-off fails ``grid``,
       ``lvs``, ``routing`` and ``ir`` (R71). Open until a layout passes
       both.
   * - R70
     - The top's first ECO round in ``make signoff`` at ``0cf0550`` moved
       two loads of ``clknet_0__17543__clone_3`` half way to their driver,
       but legalisation placed them 8.2 and 10.5 um from their aims, and once
       routed the net's loads read 89.7 to 157.1 ps at SS where they had
       read up to 72.9 ps; the ECO route of the net doubled its
       capacitance (17.5 to 35.0 fF) and raised its wire resistance from
       2,143 to 5,441 ohm in the flow's extraction. The registers' latest clock arrival rose from
       507.4 to 545.7 ps at SS and hold at FF fell from -3.8 to -25.8 ps.
     - serious
     - Each slow buffer tries aims at 1/2, 3/8, 5/8 and 1/4 of the way to
       its driver, legalised at once with every other cell locked, and
       keeps the first place within 2 um of its aim; a buffer that no aim
       takes stays where it was (``7793b2e``, ``4ae9cc7``).
     - The ECO rounds' own figures; the own clock tree check.
     - ``make signoff`` at ``0cf0550``: seen in the ECO stage's log (run
       record "Release run 1.7"). ``make signoff`` at ``4ae9cc7`` on that
       run's build (run record "Release run 1.8"): eight moves kept within
       1.78 um of their aims, three left; one kept move in round 2 made
       four other loads of its net slower once routed (up to 82.9 ps at
       SS), and round 3's moves of three of them left no clock buffer input
       over 70 ps; the registers' latest arrival stayed at 507.4 ps at SS
       and the ECO stage ended with setup +26.2 ps at SS and hold +10.7 ps
       at FF in the flow. Its sign-off fails ``grid`` on two of the
       buffers that the round put back (R71). Open.
   * - R71
     - The top's sign-off in ``make signoff`` at ``4ae9cc7`` fails
       ``grid``: ``clkbuf_3_0__f__17543__clone_3`` and
       ``clkbuf_3_1__f__17543__clone_3`` are cut off from VDD and VSS.
       The ECO round tried to move both toward their driver (R70's mend),
       legalisation flipped them to the orientation of the rows they were
       tried in, and the round put them back in their old places without
       their old orientations (R0 in an MX row, MX in an R0 row, read on
       ``route.odb`` and ``eco.odb``); ``check_placement`` passed the
       round.
     - serious
     - A refused buffer goes back in its old orientation as well
       (``df3ae7c``, ``0df2041``).
     - Sign-off's ``grid``, ``lvs``, ``routing`` and ``ir`` checks; the
       own IR sum.
     - ``make signoff`` at ``4ae9cc7`` (run record "Release run 1.8"):
       ``grid`` 5 of 7 items, ``lvs`` 5 of 7 (two shorts of VDD to VSS,
       two opens), ``routing`` 5 of 6 (one short), ``ir`` in an error
       (the rails not in one piece); SIGNOFF FAIL with 24 passed and every
       other check passing. The own IR sum fails with ``ir``, as it has
       no top figure to add. ``df3ae7c`` set the
       orientation after the place, which moved the place: a trial of
       round 1 legalised both buffers up to 6.4 um away. ``0df2041`` sets
       it first; in the same trial both come back in their places and
       orientations. No run has laid out the top with it yet. Open.
