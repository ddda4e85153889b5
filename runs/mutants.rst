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

The remaining survivors, with the reasoning that no legal traffic changes an output:

- ``bank_index`` way-1 liveness stuck live: blocks that would take way 1 become unindexed, and
  the unindexed compare finds them at the same stage with the same data and latency.
- ``stm_lookup`` ``collecting`` stuck or its clear inverted (three mutants): it only gates the
  banks' lookup answers, which banks give only after a broadcast request.
- ``bank_slots`` candidate recomputed every cycle: it differs only if an unheld block completes
  during a select loop, and every block that arrives while a path is open is held.

These figures are for the top's draw. The bank's own draw (``signoff/stash_bank.toml``) reached
26 of 30 and 12 of 20 in the bank's sign-off runs. A remap of every stored block in the full
stash (conflict run) then caught the slot-21 remap enable, for 13 of 20 (at least 14). Of the
rest, the index-position and ``stage_valid`` mutants leave every answer right (a slot without an
index position is still found by the unindexed compare, one cycle sooner), the ``stat_busy``
mutant only gates the clock less, and ``confirming`` reloads from steady inputs. The
``stage_slot`` mutant can be caught by a block that stays in slot 31 while another block of its
index set arrives, and the release-hold mutant by a lookup that meets a slot being freed and
refilled under a response stall; neither case is written yet.
