Protocol models
===============

The stash owns every block between a path's fill and its write-back, and two
paths overlap, so block ownership, eviction order and the memory order between
paths are the protocol that the bank and spine control must get right. We
checked that protocol in two Murphi models before writing the control RTL. The
message model covers fill, lookup, eviction and write-back at the level of
whole buckets, with a tree and a memory. The select loop model covers the
write-back select cycle by cycle, with the registered ports between the banks
and the merge.

Both models run with Rumur. ``make model`` builds each configuration into
``build/model/``, compiles the generated verifier (``cc -O2 -mcx16``) and runs
it with a five-minute limit. The correct configurations must pass. Each broken
configuration must fail on the property named in the table below, and a broken
configuration that passes fails the target. The verifier's log, with the full
counterexample, is kept next to it as ``build/model/NAME.log``.

Results
-------

The figures are from ``make model`` on the shared build machine, with two
verifier threads for the passing runs and one thread for the failing runs. The
times are the verifier's own. A full run, with Rumur and the C compiler, takes
about 260 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Expected
     - States
     - Time
   * - ``messages``
     - memory order against every earlier path, two paths in flight
     - pass
     - 1,496,500
     - 58 s
   * - ``messages_no_order``
     - no memory order
     - fail, ownership
     - 5,699
     - under 1 s
   * - ``messages_previous_path``
     - order against the previous path only, three paths in flight
     - fail, ownership
     - 28,479
     - 4 s
   * - ``admission``
     - threshold S - F - 2
     - pass
     - 416
     - under 1 s
   * - ``admission_tight``
     - threshold S - F - 1
     - fail, deadlock
     - 459
     - under 1 s
   * - ``select_loop``
     - remap held while the loop runs, next level after the grants
     - pass
     - 3,126,137
     - 89 s
   * - ``select_loop_remap_race``
     - remap may complete while the loop runs
     - fail, order
     - 460,891
     - 21 s
   * - ``select_loop_early_level``
     - next level sent together with the grants
     - fail, ownership
     - 357,392
     - 14 s

Message model
-------------

The tree has three levels (0 to 2, seven buckets) and four leaves, a bucket
holds K = 2 blocks, and there are two real blocks. Both blocks start in the
stash with leaf 0. The model has three actors:

- The front end starts a path, either a demand access to one block on that
  block's current leaf, or a background eviction on any leaf. After the path's
  fill it looks up the target with remap to a new leaf, then sends the evict
  lookup.
- The memory issues the read of each bucket of a started path, in any order,
  whenever the memory-order rule allows it. The data of a read is taken when
  the read is issued and delivered later, so a read issued early returns the
  bucket as it stood then.
- The stash takes the fill leaf to root, one bucket per message, and admits a
  path's first bucket only while at most one earlier path is open. At the evict
  lookup it fixes its candidates, then selects and emits each bucket from level
  2 to level 0, greedy and deepest first, at most K blocks per bucket. Any
  choice among more than K eligible blocks is allowed.

The stash's handlers assert the state that they expect, for example that a
fill bucket arrives only for a path that the stash has admitted, so a message
that arrives in a state that does not expect it is an error and is never
dropped silently.

We check these properties in every state:

- Ownership. Every real block has exactly one copy among the slots, the fill
  data in flight and the buckets that are not checked out. A bucket is checked
  out from the issue of a read of it until the write-back of that same path
  emits it. Its memory contents are stale in between and count for nothing.
  Separate properties name a duplicated and a lost block.
- Data. Every counted copy carries the block's current leaf from the position
  map. A remap always picks a different leaf, so the leaf acts as the block's
  version. The target lookup must hit and return the current leaf.
- Order. A block is written only into a bucket on the path to its leaf, at
  most K to a bucket, leaf to root. In this model these follow from the select
  rule itself, and the select loop model checks the hardware that implements
  it.
- Deadlock. Every state has a successor (Rumur's stuck-state check).

Decisions that the model forced:

- The memory-order rule is a rule on read issue, not on delivery. A bucket
  read for path N is issued only after the write-back of every earlier path
  that contains the bucket has emitted it. A rule on delivery alone does not
  help, since the data of an early read is already stale when it is delivered.
- The front end keeps at most two paths in flight (started and not yet written
  back). With two, "every earlier path" is the previous path. A third path in
  flight breaks the previous-path rule (counterexample B). It would also add
  one more demand access that the overflow flag cannot stop, which we
  reasoned out but did not model.
- A block has at most one demand access in flight. A repeated address is served
  from the stash by the front end.
- The stash answers an evict lookup only after its path's last fill beat and
  while no write-back runs. With correct memory order the second condition
  never holds the lookup up, because the next path's root bucket arrives only
  after the previous write-back has emitted its root.
- Blocks of a path whose fill starts while an earlier path is open are held.
  They are not candidates of that earlier path's write-back and become ordinary
  when it ends.
- The memory keeps read-after-write order per bucket, so a bucket write takes
  effect when the write-back emits it.

What the model leaves out: beats and cycles (a bucket is one message), lookups
without remap (they change no state, and the data property covers every copy in
a slot), the slots, banks and index, stash capacity (the admission model below
covers it), fills that end early or run long, resets and BIST. The tree is
three levels deep with K = 2 instead of 25 levels with K = 4. A front end with
three paths in flight and the rule against every earlier path was explored
once for 250 s (4.46 million states, no error) without completing, so it is
not part of ``make model`` and we make no claim for it.

Admission model
---------------

The same source holds an abstract model of admission and the overflow flag,
selected by a constant. It keeps only counters. The stash has S = 8 slots, a
path needs F = 3 free slots to start and brings 0 to 3 real blocks. The
persistent occupancy after a write-back may fall to any value, but it rises by
at most one after a demand access and not at all after a background eviction.
That bound holds because greedy deepest-first placement writes back as many
blocks as any placement could, and the blocks read from the path, less the
remapped one, still fit in the places they came from. The flag is the
persistent occupancy above the threshold, sampled at the end of each
write-back, and the front end starts a demand access only while the flag is
low. Two paths are in flight at most.

With the threshold at S - F - 2 no state is stuck. With S - F - 1 the model
deadlocks (counterexample C). Scaled to the design, S = 8 x ``SLOTS`` and
F = 100, so the largest safe threshold is 8 x ``SLOTS`` - 102, which is the
value the threshold register is clamped to.

Select loop model
-----------------

Two banks have three slots each, the tree has levels 0 to 2, a bucket takes
K = 2 blocks and every bank offers its first two eligible slots. The eviction
path is leaf 0 without loss of generality, so a slot keeps its leaf as the
number of levels to which it matches the path (0 to 2). Each slot has valid,
held, granted, its leaf, a depth register and a sent flag (header read out).
Every start state is allowed in which each slot is free or holds a candidate
of match depth 0, 1 or 2 (4,096 start states). One rule is one clock edge.

The loop runs through these registers. Level L leaves the spine at edge c:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - c
     - spine level register holds L
   * - c + 1
     - bank level input register
   * - c + 2
     - bank offer register, first K eligible slots from the depth registers
       and granted bits of the cycle before
   * - c + 3
     - spine merge input register
   * - c + 4
     - grant register, first K offers in rotating bank order; granted blocks
       join the read queue in bucket order
   * - c + 5
     - bank grant input register; spine level register holds L - 1
   * - c + 6
     - granted bits set; bank level input register holds L - 1

The period is therefore five cycles. The start state already holds the
candidates and valid depth registers, and the first level leaves the spine at
the first edge. In the design that edge comes one cycle after ``sel_start``,
once the depth registers have been loaded. The read
sequencer sends one read a cycle from the queue, beat 0 then beat 1, unless
the write-back buffer has no credit. The bank performs a read at the edge
after it captures it. Beat 0 sends the header and beat 1 frees the slot. In
any cycle a fill block may arrive, held, in the lowest free slot of the next
bank in round-robin order. A remap lookup may change the leaf of one valid,
not held, not granted slot per write-back, and only after the loop has ended.

We check:

- No slot is granted twice, and a grant goes only to an offered slot that
  holds a candidate.
- A granted block leaves exactly once. Its header is read once, its second
  beat only after that, and at ``sel_done`` no granted slot remains.
- At most K blocks per bucket, buckets leaf to root, and every block granted
  and written only at a level its leaf matches.
- Greedy. A bucket is short of K only if no eligible slot remained, judged on
  the slots' true leaves rather than their depth registers.
- The loop issues each level within eight cycles of the previous one, and no
  state is stuck.

Decisions that the model forced:

- Held means that the block arrived in a fill that started while an earlier
  path was open. A held slot is never offered, and ``sel_done`` clears held.
- A slot is freed at the edge at which the bank performs the read of its second
  beat. A fill may take it from the next edge on, and the new block is held.
- A lookup sees a block from its second fill beat until the bank sets its
  granted bit, two edges after the grant register. A plain lookup that hits
  between the merge and that edge returns correct data, since the block is
  unchanged. A remap there is the hazard of counterexample D, so a lookup with
  remap is not accepted from ``sel_start`` until the banks have set the
  granted bits of level 0.
- The depth register follows a leaf change one edge later. With remaps held,
  the depth registers of all candidates are stable while the loop runs.
- The spine sends the next level in the cycle in which the banks capture the
  grants, so that the level is captured one edge after the grants and sees the
  granted bits. This relies on the bank's stated grant latency (grants
  captured at edge 0, granted bits set at edge 1). Sending the level one cycle
  earlier (a period of four) grants a slot twice (counterexample E).
- ``sel_done`` is sent once the loop has ended and no read is queued or in
  flight.

What the model leaves out: SRAM port conflicts between reads and fill writes
(a missing credit delays a read in the same way), the lookup pipeline and the
index, reset and BIST, and more than one write-back in a row. Missing credits
are limited to three cycles per write-back, and at most one remap happens per
write-back. The sizes are 2 banks of 3 slots, 3 levels and K = 2 instead of 8
banks of 32 slots, 25 levels and K = 4, so the period figure is for the
register stages above, not for the wire delays of the spine.

Counterexamples and directed tests
----------------------------------

Each counterexample below is listed with the directed test that it becomes in
the testbench. Leaves are 24-bit, a level-l bucket occupies beats
8 x (24 - l) to 8 x (24 - l) + 7 of a path, and "A" and "B" are blocks with
addresses 0x0000_0100 and 0x0000_0200.

A. Memory order dropped (``messages_no_order``). Both blocks are in the stash
with leaf 0. Paths N and N + 1 are both background evictions on leaf 0. The
memory issues N's three reads and N + 1's read of the level-2 bucket, which is
still empty. N fills, is evicted, and its write-back writes A and B into that
level-2 bucket. N + 1's copy of the bucket is the empty one, so A and B are
lost when write-back N + 1 overwrites the bucket. Collecting further errors
from the same configuration (``--max-errors``) also gives the duplicated block.
After write-back N has put A and B into that bucket, paths N + 1 and N + 2,
both on leaf 0, read it before either is written back, so both fills carry A
and B.

Directed test: path N on leaf 0x000000 brings A and B, both with leaf
0x000000, in its root bucket (beats 192 to 195). After the evict lookup,
write-back N must carry A and B in beats 0 to 3 (level 24). Path N + 1 is also
on leaf 0x000000, and the tree model issues its read of the level-24 bucket
only after write-back N has sent beat 7. N + 1's fill must bring A and B back
in beats 0 to 3, lookups of A and B after that fill must hit with leaf
0x000000, and write-back N + 1 must carry them again. The tree model must
report an order violation when it is made to issue that read before beat 7.

B. Memory order against the previous path only, three paths in flight
(``messages_previous_path``). Paths N, N + 1 and N + 2 are on leaves 0, 1 and
0. N + 1 shares levels 0 and 1 with N, and N + 2 shares all three levels with
N. The memory issues N + 2's read of the level-2 bucket before write-back N,
which the previous-path rule allows because N + 1 does not contain that
bucket. Write-back N then puts A and B into it and both are lost.

Directed test: leaves N = 0x000000, N + 1 = 0x800000 (shares level 0 only) and
N + 2 = 0x040000 (shares levels 0 to 5 with N). A and B have leaf 0x040000 and
arrive in N's root bucket. Write-back N must place them in its level-5 bucket
(beats 152 to 155), the deepest level they share with N. The front end starts
N + 2 only after write-back N has ended, and the tree model issues N + 2's
reads of levels 0 to 5 only after every earlier write-back has emitted them.
N + 2's fill must bring A and B in its level-5 bucket (beats 152 to 155), and
lookups of A and B after that fill must hit with leaf 0x040000.

C. Overflow threshold one too high (``admission_tight``). With S = 8, F = 3
and the threshold at 4, demand accesses raise the persistent occupancy by one
each from 1 to 5. The flag is still low when the occupancy is 4, so the access
started then is a demand access, and one more demand access was already in
flight when the flag rose at 5. It ends at 6, leaving 2 free slots, fewer than
a path needs, with no write-back pending. No path can start again.

Directed test: write ``THRESHOLD`` with 8 x ``SLOTS`` - 101 and with 511 and
read back 8 x ``SLOTS`` - 102 both times. Then drive demand accesses whose
write-backs each leave one more block in the stash (remapped targets that
compete with more than four other blocks for the root bucket) until
``lookup_overflow`` rises, and switch to background evictions from the next
access on. The occupancy must never exceed 8 x ``SLOTS`` - 100, the
``OCCUPANCY`` error must stay clear, and every following path must be
admitted.

D. Remap racing a grant (``select_loop_remap_race``). Bank 1 slot 2 holds the
only candidate, matching the path to level 2. Level 2 leaves the spine at edge
1. At edge 2 a remap changes the block's leaf to one that matches only
level 0. At edge 3 the bank still offers it from its depth register, and at
edge 5 the merge grants it for level 2, off its new path. The first failure
that Rumur reports in this configuration is the mirror case, a remap that
raises a block's match depth after the offers are made, so that level 2 goes
out short of K while an eligible block remains.

Directed test: eviction path 0x000000 with block C (address 0x0000_0300,
leaf 0x000000) as the only candidate. In the cycle after the evict lookup is
answered, send a lookup of C with remap to leaf 0x800000. ``lookup_req_ready``
must stay low until the select loop has ended, write-back beats 0 and 1 must
carry C with header leaf 0x000000, and the remap lookup must then answer a
miss. A second run does the same with block D (address 0x0000_0400, leaf
0x800000) remapped to 0x000000, and D must leave in the root bucket with
header leaf 0x800000.

E. Next level sent with the grants (``select_loop_early_level``). Bank 1 slot
2 holds the only candidate, matching the path to level 2. It is granted for
level 2 at edge 5. With the next level sent in that same cycle, the bank
computes its level-1 offers before the granted bit is set, offers the slot
again and it is granted a second time. Missing credits keep its reads from
freeing the slot first.

Directed test: eviction path 0x000000 with block C (leaf 0x000000) as the only
candidate and ``wb_ready`` low from the evict answer for 20 cycles. C must
appear exactly once in the write-back, in beats 0 and 1, and every other
bucket must be dummies. An RTL assertion that the bank never captures
``sel_level_valid`` in the same edge as ``sel_grant_valid`` covers the same
hazard in simulation.
