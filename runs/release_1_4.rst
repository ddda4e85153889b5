Release run 1.4
===============

Release 1.4 mends two faults of release 1.3 and lays out both levels anew from an empty build. The
persistent occupancy counted blocks of a path that was still filling after an early path end (review
entry R64), and ``scan_en`` was held by case analysis in every mode, so no path from it was timed at
either level (R65). Both mends change the design's inputs, the bank's through its SDC and the top's
through its RTL and SDC, so this is a new run of both levels rather than an ECO.

Changes
-------

=========== =============================================================================================
commit      change
=========== =============================================================================================
``ec6949d`` SDC of both levels: ``scan_en`` held low in ``func`` and ``bist`` only; in ``shift`` the top
            gives it the scan ports' 500 ps against ``clk`` and ``hclk`` (early delay 0), and bounds the
            pairs that one clock launches and the other captures by one shift period; the bank gives it
            5,000 ps. The flow keeps its early arrival when it frees the enable, and every timing view
            frees it, so that the views carry its arcs
``a1c5913`` RTL, ``stm_fill``: the held blocks assigned between a write-back's end and its occupancy
            sample are carried over the sample instead of dropped
``4a7defb`` bank ECO: the rounds of ``flow/eco_round.tcl`` with the bank's own settings
            (``flow/config/eco_stash_bank.tcl``); ``flow/eco.tcl`` stays in the tree outside make
``37805f5`` bank ECO: the rounds repair hold only where it misses
``93fd32c`` RTL: the carried count is two bits, and they join chains 1 and 2 of ``u_bank1``
``ff76014`` bench: run ``occupancy`` (also part of ``directed``); the scoreboard counts the stored blocks
            of paths whose write-back has ended
=========== =============================================================================================

Occupancy after an early path end
---------------------------------

``excluded`` restarted from zero at every occupancy sample. A path admitted as a write-back ends, while
another path is still open, is held, and its first block can reach a bank inside the five cycles
between the write-back's end and its sample. That block was excluded from that sample and then dropped,
although its path was still filling at the next sample. Only a path that ends early lets a path be
admitted there. The count of such blocks is now carried over the sample. At most two first beats fit in
the four cycles before a sample, so two bits hold it.

The ``occupancy`` run builds the case at the ports with THRESHOLD 0, with ``fill_last`` of the middle
path on beat 41 and again on beat 40. On the fill of ``04f641b`` it fails:

::

   BENCH FAIL STATUS occupancy 2, overflow 1 after the write-back of path b, expected 0 and 0 with path c still filling (fill_last on beat 41) (cycle 892)
   BENCH FAIL STATUS occupancy 1, overflow 1 after the write-back of path b, expected 0 and 0 with path c still filling (fill_last on beat 40) (cycle 2042)
   BENCH FAIL 6 errors in test occupancy

On the mended fill it passes, and the bench passes 16 of 16 items (``signoff run --only bench`` at
``ff76014``: 400 cycles per path access, no write-back bubble, lookup 9 cycles, BIST 1,303 cycles).
The bench's own scoreboard had the same blind spot: it counted blocks by their held mark, so it
expected 1 where the rule gives 0 once a path is held by the later of two open paths. It now counts the
stored blocks of paths whose write-back has ended.

The nine-bit count of ``a1c5913`` put 7,708 flops into the spine's seven ``clk`` chains, and the scan
stage stopped on chain 32 with 1,101 flops. The two-bit count's flops join bank chains behind
``u_bank1``'s scan outputs 1 and 2, so the spine's chains keep 7,699 flops.

``scan_en`` in the shift mode
-----------------------------

Sign-off now times ``scan_en`` in the shift mode at both levels. An early sign-off of the new SDCs on the
placed bank and the synthesized top passed ``sdc``, ``constrained`` and ``exceptions``; on the top the two
cross-clock bounds matched no path before the chains were stitched, as expected.

Bank
----

The bank's stages ran from an empty build at ``ec6949d`` (6 threads). The route stage's hold repair now
covers ``scan_en``'s paths (657 hold buffers after the tree, against 656 in release 1.3), and the route
came out at -15.7 ps of setup at SS, on the port queue's count into the beat address registers through
a ``BUFx12f`` with 73 loads.

============================================== =============== ============== ==============================
ECO                                            setup SS (flow) hold FF (flow) sign-off
============================================== =============== ============== ==============================
single round of ``flow/eco.tcl`` (``ec6949d``) -2.7            +5.4           ``slack`` fails, -2.7 ps at SS
rounds, hold margin 12 ps (``4a7defb``)        -24.9, -39.7    +5.3           stopped
rounds, hold repair only below 0 (``37805f5``) -24.0, +7.0     +5.4           SIGNOFF PASS
============================================== =============== ============== ==============================

The single round estimated +14.2 ps after sizing and pin swaps and routed to -2.7 ps. Its partial
sign-off passed ``electrical``, ``clocks``, ``constrained``, ``sdc``, ``exceptions`` and every shift-mode
item of ``slack``. With the route stage's 12 ps as their hold margin, the rounds put delay cells timed
with no wire on the insertion inputs, whose setup the spine's 720 ps leave short: an ``HB4xp67`` of
128 ps before ``ins_addr_q[11]`` in the first round and one before ``data_write_data[243]`` in the
second. Repairing hold only where it misses, the first round resized 18 cells and its route laid the
net of ``place2477`` (43 loads) so that seven of its loads read 333 to 341 ps at SS; the second round
split that net with a ``BUFx6f`` and resized 19 cells, and routed to +7.0 ps; the third found nothing
to repair.

The bank's sign-off in ``make signoff`` gives SIGNOFF PASS, 27 passed: setup +7.0 ps at SS, hold +6.9 ps
at FF, 16.85 mW. Its ``--release`` run failed only ``record``, since ``scan_en``'s paths raise the timed
endpoints from 25,500 to 29,423; with the new rows in ``runs/signoff.csv`` (``24d10ae``) it gives SIGNOFF PASS,
29 passed, the lock compared.

Top
---

The top's stages ran from synthesis at ``93fd32c`` on the new bank's views (8 threads): placement 475 s,
clock tree 427 s (setup +27.8 ps at SS, hold +9.9 ps at FF in the flow), route stage 3,221 s (global
route with 0 overflow, 0 markers after detailed routing), ECO 2,283 s, finish 127 s. The ECO rounds:

===== ================================== ================= ================ ===========================
round start                              setup SS (flow)   hold FF (flow)   edits
===== ================================== ================= ================ ===========================
1     route stage                        +9.3              -23.1            205 hold buffers, one long
                                                                            net split, five Vt swaps;
                                                                            route stopped once on
                                                                            DRT-1231, second attempt
                                                                            clean
2     round 1 routed                     -6.0              -4.3             65 cells resized (55 Vt),
                                                                            8 hold buffers
3     round 2 routed                     +26.0             +12.1            none: met
===== ================================== ================= ================ ===========================

The ECO rounds left every trunk cell in place, as designed, and printed the trunk inputs over 70 ps at
SS in each round: the gate balance buffer ``clk_delay_1_gate_76_0_0`` at 133.0 ps, and the gate roots'
twins ``clk_1_gates_*`` and ``clk_2_gates_*`` at 71.5 to 86.2 ps. The first was already at 133.5 ps on
the route stage's database, so its input wire is long from the trunk's own placement, not from a round.

Sign-off and own checks
-----------------------

``make signoff`` at ``93fd32c`` (the testbench at ``ff76014``) gave, for the top:

::

   PASS  slack        45 of 45 items passed
   PASS  electrical   19 of 19 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed, 2397 s
   FAIL  crossings    10 of 11 items passed
           fail unlisted/shift: 3 crossings with no [[crossing]] entry: hresetn (asynchronous) to
           u_fabric_reset_core_sync.sync_stage[0]_reg (clk), ...
   SIGNOFF FAIL helene_stm (not signed off): 27 passed; failed: crossings

With ``scan_en`` no longer held at 1 in the shift mode, the crossing check follows both resets into
their synchronizers there too. The reset entry listed ``func`` and ``bist`` only; ``c3550d0`` lets it hold
in every mode, and ``--only crossings`` then passed 11 of 11. The top's ``--release`` run at ``c3550d0``
on the same layout, from the working checkout with the lock compared and ``runs/signoff.csv`` holding
this run's figures (``a1a1770``), gives SIGNOFF PASS, 30 passed, ``record`` 23 of 23. Top figures: setup +26.0 ps at SS, hold +12.1 ps at FF, 145.4 mW,
clock slew 34.4 ps at TT, 67,986 timed endpoints, 24,209 of them under the two ``scan_en`` cross-clock
bounds of the shift mode.

Own checks on both layouts:

==================== ======== =====================================================================
check                result   figure
==================== ======== =====================================================================
four-state           pass     0 problems
port registers       pass     1,072 port bits registered at the edge
SLVT share           pass     0.31% of both levels (bank 0.02%, top 1.53%)
flat timing          pass     setup +6.9 ps at SS, hold +10.8 ps at FF, func and bist
clock tree           fail     insertion 496.5 to 592.7 ps at SS, skew 96.1 ps (pass); clock slew
                              133.0 ps at SS at ``clk_delay_1_gate_76_0_0/A`` against 75 (fail)
partition budget     fail     ``ins_`` setup -6.9 ps at ``u_bank7/ins_addr[28]``, ``req_`` setup -7.8 ps
                              at ``u_bank1/req_addr[24]``, both at SS; every other group passes
scan map, scan shift pass     40 top chains and the bank's four; spine chains 1,099 and 1,100 flops
views                pass     both levels
IR sum               pass     0.78% (VDD) and 0.94% (VSS) of 0.7 V
idle power           pass     13.2% (6.44 of 48.9 mW)
==================== ======== =====================================================================

Flat timing covers the functional and BIST modes; ``scan_en`` in the shift mode is timed by each
level's sign-off, the top's through the bank's views. The partition budget misses come with flat
timing met, so the spine reaches those bank pins later than the bank's split budget assumes while the
bank's own paths behind them leave room. Neither miss was mended in this release: either needs a new
layout of the top (a trunk cell's move changes a pair's latency, and the spine's insertion and request
trunks were placed by this run), and none fitted.

``make ci`` at ``603c03d``, in a fresh clone with an empty ``HOME``: 9 of 9 steps pass (a first run without
pytest installed failed the reference model step only, which ``.ci/run`` installs).

Open
----

- The own clock slew and partition budget misses above.
- ``make signoff`` therefore exits with an error at this release.
- The top's first ECO round stopped once on DRT-1231 (``u_writeback.u_buffer.data[10][16]_reg/D``)
  and routed at the second attempt; the router's cause is still not known.
