Partition budget: a split from the flat timing
==============================================

Release run 1.2 left the partition budget open. The bank was signed off with one split for every pin
(inputs at 600 ps, outputs at 650 ps late, 0 and -30 ps early), and the spine missed it on five pin
groups (``signoff/pending``). This study asks whether a split per port name, taken from the flat
timing of release 1.2, holds at both sides on release 1.2's own layouts. Nothing was rebuilt.

Method
------

For every bank port name we took the spine's late arrival at SS and its early arrival at FF, the worst
over all eight instances (R0 and MY), from the partition budget's flat sessions of release run 1.2
(``build/checks/partition_budget``). The late budget was then set about halfway between the spine's
figure and the bank's room as read in the same sessions. Only the names that missed changed:

==================================== ============== ================= ===========
ports                                delay          release 1.2 (ps)  split (ps)
==================================== ============== ================= ===========
``bist_`` inputs                     late input     600               640
``ins_addr``, ``ins_data``           late input     600               720
``ins_leaf``                         late input     600               756, then 742
``sel_path_leaf``                    late input     600               715
``sel_read_slot``, ``sel_read_tag``  early input    0                 -25
``rd_kind``                          late output    650               767
``rd_valid``                         late output    650               757
``stat_freed``                       late output    650               746
==================================== ============== ================= ===========

The split was added to a scratch copy of the bank's SDC, outside the repository. Both sides were then
judged on the final databases of release run 1.2: the bank by ``signoff run signoff/stash_bank.toml
--only timing`` (own output folder), the spine by the partition budget check
(``scripts/partition_budget.py``, which reads the bank's budget from the same SDC).

Results
-------

With ``ins_leaf`` at 756 ps the bank missed setup by 14.3 ps on seven ``ins_leaf`` port registers,
and the ``sdc`` check failed because the first ``bist_*`` pattern also matched the ``bist_fail``
outputs. With the pattern limited to the inputs and ``ins_leaf`` at 742 ps:

::

   FAIL  slack        52 of 54 items passed, 169 s
           fail setup/func/SS: -0.000284 ns (at least 0), ins_leaf[3] to ins_leaf_q[3]_reg/D; 1 of 8145 endpoints miss
   PASS  sdc          29 of 29 items passed, 443 s
   figures: period_ns=1 setup_slack_ns=-0.000284 hold_slack_ns=0.003414

   FAIL ins_ inputs setup func SS: worst margin -9.2 ps at u_bank7/ins_leaf[15] (1297.9 against 1288.7)

Every other group holds at both sides. The partition check's worst margins, in ps:

========= ========= ===================== ================= ===================== =================
group     direction setup SS, release 1.2 setup SS, split   hold FF, release 1.2  hold FF, split
========= ========= ===================== ================= ===================== =================
``bist_`` input     -7.7                  +32.3             +26.0                 +26.0
``ins_``  input     -151.2                -9.2              +18.7                 +18.7
``sel_``  input     -68.7                 +46.3             -10.3                 +11.1
``rd_``   output    -109.3                +7.7              +50.6                 +50.6
``stat_`` output    -81.4                 +14.6             +26.5                 +26.5
========= ========= ===================== ================= ===================== =================

So no split of these layouts closes ``ins_leaf``: the spine delivers it 751.2 ps after the bank's
reference at SS, and the bank alone takes it up to 741.7 ps. The flat sessions had put the bank's room
at 760.6 ps, 19 ps more than the bank's own timing gives. The new early delay of ``sel_read_slot`` and
``sel_read_tag`` leaves the bank 3.4 ps of hold at FF.

Cause
-----

On the bank's side the ``ins_leaf`` port register waits behind a hold cell at the pin:

::

   0.7420    0.9625 v input external delay
   0.1310    1.0971 v hold3437/Y (HB4xp67_ASAP7_75t_R)
   0.0385    1.1356 v input325/Y (BUFx2_ASAP7_75t_L)

Every data input of the bank has one ``HB4xp67`` (131 ps at SS, 43 ps at FF) in its final netlist:
256 on ``ins_data``, 32 each on ``ins_addr`` and ``req_addr``, 24 each on ``ins_leaf``, ``req_leaf``
and ``sel_path_leaf``, 5 on ``sel_read_slot`` and 4 on ``sel_read_tag``. The bank's hold repair put them
there against the early input delay of 0, while the spine delivers ``ins_`` at least 18.7 ps and ``req_``
at least 16.8 ps after the reference at FF.

Trials with the bank rebuilt
----------------------------

Two trials then rebuilt the bank alone from synthesis against the split, in a scratch copy, with early
delays of 10 ps on every ``ins_`` and ``req_`` input. The sign-off configuration's port entry took the
same early delay (``input_ns = [0.01, 0.6]``), which the ``sdc`` check requires, and the spine's side of
it is judged by the partition check. Each trial's bank was judged by ``signoff run --only timing`` and
by the partition check against release run 1.2's top, which was not rebuilt, so the spine's timing is
that of the release layout and the banks' references move with the new trees.

================================= ============================== ==============================
figure                            ``ins_leaf`` at 756 ps         ``ins_leaf`` at 790 ps
================================= ============================== ==============================
bank stages to the views          1,350 s on 6 threads           1,411 s from the floorplan
hold buffers at the clock tree    656 (release: 489)             632
cell on each ``ins_leaf`` input   ``BUFx2`` (the setup repair    none but the port buffer
                                  sized the hold cell down)
bank sign-off timing              PASS: setup +13.8 ps, hold     FAIL: hold -15.6 ps at SS and
                                  +6.6 ps                        -7.8 ps at FF on 24
                                                                 ``ins_leaf`` registers
partition budget                  FAIL on ``ins_`` only: -5.2    PASS: setup ``ins_`` +19.7,
                                  ps at ``u_bank7/ins_leaf[15]`` ``rd_`` +3.8, ``stat_`` +12.8
                                                                 ps; hold at FF +5.2 ps or more
================================= ============================== ==============================

With the early delay of 10 ps the ``ins_leaf`` inputs lost their ``HB4xp67``, and the bank took them at
756 ps, 14 ps later than the release bank. At 790 ps the setup repair left no delay on them, and the
hold repair could not add one within the setup margin (RSZ-0064), so the bank failed hold. The window
that the bank can give ``ins_leaf`` with an early delay of 10 ps therefore ends between 756 and 790 ps,
and the spine needs 761.2 ps of it against the trial bank's reference. Every other group passed at both
sides in both trials.

A third trial set ``ins_leaf`` at 770 ps with an early delay of 20 ps (the spine delivers it at least
27.9 ps after the reference at FF). The partition check passed on every group, and the bank failed
sign-off timing on two other counts: setup -33.9 ps on four ``ins_data`` registers, whose input
``ins_data[214]`` came out with a ``BUFx2`` behind its ``HB4xp67``, and hold -3.9 ps at SS on six
``ins_leaf`` registers (flow: setup -35.4 ps, hold +2.8 ps at FF). The early delay of 20 ps thus did not
spare ``ins_leaf`` its hold delay at SS, and 720 ps on ``ins_data`` leaves the bank no room for a second
hold cell.

Proposal for the next rebuild
-----------------------------

Bring the spine's ``ins_`` arrivals earlier rather than move more of the cycle into the bank. The
``ins_leaf`` trunk to the north pair must gain about 10 ps, and ``ins_data`` has little room at either
side (the spine needs 701.6 ps, and at 720 ps the bank passed in the first trial and failed in the
third), so its trunk should gain some as well. With that, the split of the first trial holds at both
sides on its figures. Then rebuild both levels and sign them off again. The split was not adopted in release 1.2: the bank's
SDC is an input of every bank stage, so it rebuilds and signs off both levels (3 h 46 min for
``make signoff``), and that run was not made.
