Release run 1.0
===============

This record covers the changes that followed the closure run, one trial of the top that judged
them, and the release run: ``make signoff`` in a fresh clone with an empty ``build/``, then
``signoff run --release`` on both levels.

Changes after the closure run
-----------------------------

The closure run left the top 55.3 ps short of setup at SS on four classes of path. Each got a fix
at its cause (review entries R31 to R33):

================================ ============ ==========================================================
path                             closure run  fix
================================ ============ ==========================================================
``wb_ready`` to the write-back   -55.3 ps     the output registers that load on a ready get a clock gate,
output registers                              so the ready meets one enable instead of a buffer tree and a
                                              multiplexer over 312 flops (the same for ``lookup_rsp_ready``
                                              and the 256 response flops, -33.9 ps)
lookup chain to                  -53.1 ps     the beat registers end the chain with no logic ahead of
``lookup_rsp_data``                           them, and the response register takes the first beat from
                                              them one edge later (lookup 9 cycles, the limit)
write-back chain to the return   -42.9 ps     the return registers' clock gate is balanced 60 ps late
registers
fill trunk to ``u_bank7``        -15.6 ps     the trunk's drivers keep a multiplexer and the plain
                                              registers' clock, 55 ps ahead of a gated group's
================================ ============ ==========================================================

The gates clusters' wires from their root are repeated every 50 um (the own clock check had
found 122.1 ps at one cluster buffer's input), and the ECO round reroutes the nets of pins that the
router finds without access points and routes again, up to three times, at both levels.

Top trial: the late group and the routed chain
----------------------------------------------

A trial of the top in the closure run's clone, on the closure run's bank views, first balanced the
whole plain register group of pair 1 60 ps late, because ``u_writeback.return_valid`` (a register
with a reset, so not behind the gate) sits in it. The tree now delays only a group whose registers
all match the pattern. The second trial met timing at global route (-4.6 ps at SS on
``u_fill.credit_total``) and came out of detailed routing 76.3 ps short on the lookup chain:

::

   u_bank1/rd_kind (stash_bank)              720.3
   g_read_row[0] enable tree, 3 buffers      959.7
   g_read_row[0..3] AO221 rows               1477.7
   u_lookup.beat_data[0][164]_reg/D          1520.9   required 1444.6   slack -76.3

The chain itself, without the response logic that the closure run had behind it, took 800 ps
from the bank's output. With repeaters between gates routed on other tracks than global routing
estimated, it varies by tens of ps between runs of the same netlist. A trial with the gates
clusters' wires repeated every 100 um in place of 50 narrowed the tree's spread at the clock-tree
stage from 110.8 to 103.7 ps only, and was not taken.

The release run
---------------

``make signoff THREADS=6`` ran in a fresh clone with an empty ``build/``, started at ``2d23703``. It
was brought to ``157bf43`` while the bank routed, before the top's clock-tree stage: that commit
changes the top's clock-tree configuration only (the late-group rule above) and the documents, so
no stage that had run was affected. The lock check is not applicable in the clone, which has no
lock beside it; CI runs it in the repository.

Bank. The ECO round had 3 setup endpoints, 5 slew violations and 16 hold endpoints to repair, changed
33 cells and rerouted their 59 nets. The router stopped as in the closure run, and the retry took
the one net with it:

::

   [ERROR DRT-1231] Pin slot_address\[544\]_reg/SE does not have access point
   ECO route 1 stopped: DRT-1231, 1 pins without access
   nets rerouted: 1
   [INFO DRT-0199]   Number of violations = 0.

The round took 509 s on 6 threads, against 19 minutes for the full reroute of the closure run, and
the flow's final report gave setup +20.8 ps at SS and hold +11.6 ps at FF.

Top. Routing left 0 overflow and 0 markers, 58.1 ps short at SS (TNS -1,467.9 ps). The ECO round
repaired 586 nets for slew, resized 219 cells for setup (to +10.0 ps in its own estimate) and added
420 hold buffers, 1,279 cells in all, and rerouted 1,556 nets. The router finished its first attempt
with 0 violations in 32 minutes. Extracted again, the top was 68.2 ps short (TNS -408.8 ps, 10
endpoints in the report), all on the lookup chain and on ``u_fill.credit`` into two clock gates'
enables:

::

   u_bank0 to u_lookup.beat_data[0][106]_reg/D   -68.2
   u_bank1 to u_lookup.beat_data[0][93]_reg/D    -59.3
   u_fill.credit[6][3]_reg to _28970_ (gate)     -34.1

Sign-off. ``make signoff`` stopped after the top's sign-off run, whose verdict was FAIL (exit 1);
the power windows and the own checks then ran by hand as the same commands, and the bank's
picture, missing from ``build/views/pictures`` after the run, was drawn again by ``make``. The
target now runs every sign-off run and check whatever the verdicts before, and fails at the end.

====================== ========================================================================
run                    result
====================== ========================================================================
bank sign-off          SIGNOFF PASS, 27 checks; setup +16.1 ps SS, hold +12.1 ps FF; IR 0.32% and
                       0.47%; clock slew 22.0 ps TT; port skew 17.3 ps; mutants 26 of 30 and 15
                       of 20; 16.84 mW
bank release           SIGNOFF PASS, 28 checks (the record check compared as well)
top sign-off           SIGNOFF FAIL, 26 checks pass; slack open: setup -68.2 ps SS on 19
                       endpoints, hold +8.9 ps FF; clocks fails on port skew (78.3 ps SS at
                       ``ins_valid[7]_reg`` against 50 ps); IR 0.47% and 0.59%; clock slew 51.5 ps
                       TT; mutants 27 of 30 and 17 of 20; gate simulation of all twelve runs on
                       both netlists; DRC and LVS pass; 144.0 mW (134.7 mW SRAM estimate)
top release            SIGNOFF FAIL with ``--release``: 27 checks pass (the record check among
                       them), slack and clocks fail, since nothing may be open in a release run
power windows          bank and top, full load and idle, each PASS for power
own checks             four-state, port registers (1,072 bits), SLVT share (0.41%), scan map and
                       scan shift (40 top and 4 bank chains), IR sum (0.78% and 1.06%), idle power
                       (10.9%), views: PASS; flat timing FAIL (setup -67.9 ps SS, hold -6.3 ps FF
                       on ``fill_data`` inputs, +16.3 ps SS); clock tree FAIL (insertion 474.5 to
                       607.4 ps and skew 132.8 ps at SS, slew 92.0 ps at a leaf buffer's input);
                       partition budget FAIL
====================== ========================================================================

Against the closure run, the top's failing endpoints fell from 274 to 19 and its total negative
slack from -5,049 to -405 ps, hold at FF rose from +1.0 to +8.9 ps and clock slew fell from 59.8 to
51.5 ps, but the worst setup path is 12.9 ps worse, and port skew went from 36.2 ps (pass) to 78.3 ps.
The routed tree clocks the write-back buffer's gated groups up to 130 ps after the plain groups
(``clk`` register arrivals 476.8 to 607.4 ps at SS in the flow's final report, against 416.9 to
527.7 ps estimated at the clock-tree stage), so the mean moved away from the plain groups that hold
most port registers. The lookup chain is the one class of path still open at its cause; a further
register stage would take the lookup to 10 cycles, so it needs a faster chain.
