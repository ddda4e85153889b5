Mutant check
============

The first mutant run stopped before drawing: the workload run failed on the RTL as Yosys reads
it (``BENCH FAIL level 11: unknown block 00000000``) while it passed in Verilator. Replacing one
spine module at a time by its Yosys reading found ``stm_merge``, and a comparison of the two
readings on random offers gave, for offer mask ``201a0402`` with bank 0 first, grants
``000a0402`` in Verilator and ``201a0402`` from Yosys. The merge compared signed size casts
(``3'(step) <= distance``) and indexed with a signed difference, which the two tools read
differently. Part selects now keep that arithmetic unsigned. The synthesized top had carried the
same fault, so this mattered beyond the mutant check.

.. list-table::
   :header-rows: 1

   * - bench
     - all modules (at least 26 of 30)
     - control logic (at least 14 of 20)
   * - first complete bench
     - 21 of 30
     - 12 of 20
   * - SRAM stuck-bit hook, deep conflict and depth tests, lookup ready check
     - 28 of 30
     - 17 of 20
   * - the same draw moved by later RTL edits, with the two bank cases below
     - 27 of 30
     - 17 of 20
   * - release 1.2's draw, then the directed run's select case (``cabe888``)
     - 28 of 30, then 29 of 30
     - 17 of 20

The remaining survivors, with the reasoning that no legal traffic changes an output:

- ``bank_index`` way-1 liveness stuck live: blocks that would take way 1 become unindexed, and
  the unindexed compare finds them at the same stage with the same data and latency.
- ``stm_lookup`` ``collecting`` stuck or its clear inverted (three mutants): it only gates the
  banks' lookup answers, which banks give only after a broadcast request.
- ``bank_slots`` candidate recomputed every cycle: it differs only if an unheld block completes
  during a select loop, and every block that arrives while a path is open is held.

In the moved draw the same kinds survive (way-1 liveness stuck live, ``collecting`` three times,
the candidate reload), and one more: the reset value of ``wb_last`` inverted in
``stm_writeback``. It shows only while ``wb_valid`` is low after a reset, and no run checks
``wb_last`` outside a valid beat yet.

These figures are for the top's draw.

Release run 1.2's top draw (RTL at ``66c2a54``) also caught 28 of 30 and 17 of 20. Four of its five
survivors are of the kinds above (way-1 liveness stuck live, ``collecting`` twice, the candidate
reload). The fifth was the term ``a[2] & b[0]`` of ``count_sum`` stuck at 1 in
``u_bank1.u_select.g_far[2].total``. Read from the mutated netlist, it sits in slot 23, whose count
then always reads four or more, so the fourth offer loses slot 24 whenever exactly three eligible
slots lie at or below slot 23. No run had a fourth offer there.

The directed run now gives every bank the same slot layout and puts a fourth offer above exactly three
eligible slots at every slot from 9 to 26 (``tb/plan.rst``). A copy of ``bank_select`` with that term
stuck at 1 fails it at slots 8 to 25 of every bank, where all twelve runs passed before. The mutation
check on the top at ``cabe888`` (``--only mutants``, same draw) then caught it in ``+test=directed``,
for 29 of 30 and 17 of 20, with the four survivors of the kinds above. The same term at slots 26 to 30
is still out of reach, since with every bank alike at most 19 blocks per bank lie below a path's held
runs.

With release 1.3's RTL and bench (the status stage, the BIST enable copies, the BIST length counter and
the short BIST cases), the mutation check on the top (``signoff run --only
lock,design,bench,mutants,coverage``, the CI step, on the working checkout after ``257d1d5``) again
caught 29 of 30 and 17 of 20. Its four survivors are of the kinds above: the way-1 liveness stuck live
in ``bank_index``, ``collecting`` in ``stm_lookup`` twice, and the candidate recomputed in
``bank_slots``.

The top's sign-off run on its layout at ``92db78f`` (release 1.3, full run, same draw) caught 29 of 30
and 17 of 20, with the same four survivors: mutant 7, the way-1 liveness term of ``bank_index`` stuck
live in ``u_bank4``; mutants 96 and 108, ``collecting`` in ``stm_lookup`` with its clear inverted and
stuck; mutant 105, the candidate of ``bank_slots`` in ``u_bank1`` recomputed every cycle. The reasons
are those above. The bank's ``--release`` run on the bank of release 1.3 caught 26 of 30 and 15 of 20,
with the survivors of the bank draw below.

Bank draw
---------

The bank's own draw (``signoff/stash_bank.toml``) reached 26 of 30 and 12 of 20 in the bank's
sign-off runs. A remap of every stored block in the full stash (conflict run) then caught the
slot-21 remap enable, for 13 of 20 against the bar of 14. Two directed cases now catch two more:

.. list-table::
   :header-rows: 1

   * - bench
     - all modules (at least 26 of 30)
     - control logic (at least 14 of 20)
   * - full-stash remap (conflict run)
     - 26 of 30
     - 13 of 20
   * - slot-31 reuse (conflict run) and slot release (directed run)
     - 26 of 30
     - 15 of 20

- ``bank_index`` ``stage_slot`` never loaded (mutant 108). The slot number of the index stage
  keeps its power-up value, which is 31 in mutant runs, so every insert writes its index position
  into slot 31. A block that sits in slot 31 is found until another block of its index set
  arrives in the same bank, which moves slot 31 to the other way or overwrites its entry. The new
  end of the conflict run empties the stash with ``rst_n``, fills all slots but four with a held
  path behind an open one, and then brings blocks in the index sets of the held path's last 12
  blocks into every bank. The lookup of every stored block then misses the slot-31 block of each
  full bank (``BENCH FAIL lookup of 6da42205 missed, expected a hit``).
- ``bank_port`` ``release_hold`` never set (mutant 104). A granted block whose lookup answer still
  owes data rows loses its slot at its second write-back read, and the next fill block for that
  bank is written into it. The new rounds at the end of the directed run put one bank in charge of
  levels 24 and 23 of a write-back, so that its port is busy with reads from before the target's
  grant until after its release, and look the target up during the first level's reads while the
  next path streams (``BENCH FAIL lookup of dcbc9264: wrong data in beat 1``).

The remaining control survivors leave every output as it is in legal traffic, so no test at the
ports can catch them:

- ``bank_slots`` index position never written for slot 5 (mutant 90) or slot 10 (mutant 105).
  The slot keeps the unindexed mark that every insert sets, so the unindexed compare finds it at
  the same pipeline stage, with the same data and latency. Its index entry names a way that is
  never live, and the next insert of that set overwrites it.
- ``bank_index`` ``stage_valid`` reset condition inverted (mutant 92). Outside reset no index
  position and no index row is written, so every block is found by the unindexed compare. Lookups
  no longer wait for an insert write at the index port, so a lookup that meets one answers a cycle
  sooner. The interface bounds the uncontended latency at 9 cycles and fixes no latency under
  contention, and a shorter one breaks no bound.
- ``stash_bank`` ``stat_busy`` with ``sel_read_valid_q`` inverted (mutant 94). Busy stays high, so
  the spine never gates that bank's clock. Only power changes, because a gated bank takes a
  lookup on its first gated edge and answers at the same latency as a running one.
- ``bank_lookup`` ``answer_slot`` loaded in every cycle (mutant 101). Its sources (index row, way
  masks, tag) change only with a new request, and the spine sends one only after the last answer
  beat of the previous lookup has been taken, when every bank has answered.

Of the draw over all modules, mutants 3, 4 and 29 survive and leave every output at the top's ports
as it is in legal traffic; mutant 10 survived until the check of the first ``fill_ready`` edge after a
core reset. The mutant runs start every register at one, and all eight banks carry the same mutant.
The bank's mutation check at ``4422585`` (``--only mutants``) catches 27 of 30 and 15 of 20, with
mutants 3, 4 and 29 and the five control survivors above (90, 92, 94, 101 and 105).

- ``bank_index`` ``stage_valid`` without the bank's reset (mutant 3). Only ``flush`` clears it, and
  during reset it still loads ``ins_valid_q & ins_first_q``. The spine clears its ``ins_valid``
  register with ``core_rst_n``, and the bank sees the reset two spine stages and its own reset
  register later, so the bank's fill port register is already empty at every edge at which the reset
  acts. From arbitrary inputs at the bank's ports, a first beat registered as the reset arrives would
  write one index position into a slot that the reset empties, and that slot's next insert marks it
  unindexed before any read. This last case is reasoned, not proved.
- ``stash_bank`` ``stat_busy`` (mutant 4). The mutation holds the functional input of the reset
  multiplexer at one (release 1.2's notes called it the reset value): ``stat_busy`` is low in reset
  and high from the first edge after it. The spine reads it only in ``stm_power``, where it keeps that
  bank's clock enable high, which is the behaviour with clock gating disallowed in CONFIG, and the
  ``lookup`` run passes in that setting. Only idle power changes, and no bench run checks power, as
  for mutant 94.
- ``stm_clock_gate`` of the bank with its clock inverted at the gate (mutant 10), now caught. Every
  bank register and both SRAMs switch half a cycle after the spine's edge, so the spine sees each bank
  response one cycle sooner, with the same content and order, and all eight banks stay aligned on the
  write-back chain. The ``lookup`` run gives ``lookup_cycles 8`` with the mutant and 9 without, and
  both pass, since the interface bounds the uncontended lookup at 9 cycles and fixes no exact
  latency. The index rewrite after a reset also ends a cycle sooner, and the bench's check of the
  first ``fill_ready`` edge after a core reset (below) fails it: in the bank's mutation check at
  ``4422585`` the ``bist_traffic`` run sees ``fill_ready`` first high at edge 71 after the power-on
  reset.
- ``bank_slots`` ``granted_flop`` of slot 20 without reset and flush (mutant 29). Its two readers AND
  it with the slot's candidate flag (``bank_select``) and with its valid and complete flags
  (``bank_lookup``). Reset and flush clear those, and they are set again only by an insert into the
  slot or a select start, which load ``granted_next`` low at the same edge. The stale one is gone
  before either reader can see it. The tool's bounded proof did not finish, because the stale flag
  can wait any number of cycles in an empty slot.

For these four mutants we read the mutated netlist's logic for each mutant, the bank and spine RTL
around it and the interface, and ran the release mutation bench's ``lookup`` run with and without
mutant 10 (one core, under a second each). Mutants 3, 4 and 29 were not simulated again, since the
release run had passed all twelve runs with each of them.

Lost reset of the index rewrite row
-----------------------------------

This mutant is outside both draws: the reset and flush clear of ``init_set`` in ``bank_index``, the
row counter of the index rewrite, removed from a copy of the RTL (``init_set <= '0;`` left as an
empty statement). A rewrite ends with the counter wrapped to row 0, so after the first rewrite the
mutant shows only when a core reset or the end of BIST reaches a bank while its rewrite runs: the
rewrite goes on from the row it had reached and ends early. The rows it skips were written to zero by
the rewrite that the reset cut short, so what shows at the ports is ``fill_ready``, which rises early.
Before the first rewrite, a counter that powers up at a row other than 0 shows the same way.

The bench requires ``fill_ready`` to be first high at edge 72 or 73 after the power-on reset and
after every ``rst_n`` alone (the testbench plan, "Bench model"), and the ``resets`` run applies
``rst_n`` a second time 4, 24, 44 and 58 cycles after a release. Each run prints how many resets it
judged; the ``resets`` run judges 24, and ``bist_fault`` none, since its first BIST starts before
the edge. With the mutant in all eight banks, sign-off's bench check (``--only design,bench``) fails
the ``resets`` run at all four second resets, with ``fill_ready`` first high at edges 67, 47, 27
and 15, and passes the other eleven runs. Without the mutant all twelve runs pass, and the mutation
check on the top's draw (``--only lock,design,bench,mutants,coverage``) catches 29 of 30 and 17 of
20 with the four survivors named above for release 1.3's top draw (mutants 7, 96, 105 and 108). The
bench without this check, built with the same Verilator options, passed the ``resets`` run with the
mutant.
