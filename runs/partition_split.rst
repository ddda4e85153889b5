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

====== ========= ===================== ================= ===================== =================
group  direction setup SS, release 1.2 setup SS, split   hold FF, release 1.2  hold FF, split
====== ========= ===================== ================= ===================== =================
bist_  input     -7.7                  +32.3             +26.0                 +26.0
ins_   input     -151.2                -9.2              +18.7                 +18.7
sel_   input     -68.7                 +46.3             -10.3                 +11.1
rd_    output    -109.3                +7.7              +50.6                 +50.6
stat_  output    -81.4                 +14.6             +26.5                 +26.5
====== ========= ===================== ================= ===================== =================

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

Proposal for the next rebuild
-----------------------------

Take the split above with ``ins_leaf`` at the spine's 751.2 ps plus margin, and give the ``ins_`` and
``req_`` inputs an early delay of 10 ps, below what the spine delivers at FF. The bank's hold repair
then needs smaller cells on them, and an ``HB4xp67`` alone takes more than ten times the 9.5 ps that
``ins_leaf`` lacks at SS. The split was not adopted in this release: the bank's SDC is an input of
every bank stage, so it rebuilds and signs off both levels again (about five hours on this machine),
and that run was not made.
