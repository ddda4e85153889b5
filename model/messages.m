-- The make fragment rewrites the four lines marked CONFIG to build the
-- broken configurations, so keep each of them on a line of its own.
const
  ORDER_RULE: 2;        -- CONFIG 0 none, 1 previous path only, 2 every earlier path
  PATHS_IN_FLIGHT: 2;   -- CONFIG paths started by the front end and not yet written back
  ADMISSION: false;     -- CONFIG check the abstract admission model instead
  THRESHOLD_MARGIN: 2;  -- CONFIG threshold = ADMISSION_SLOTS - PATH_BLOCKS - margin

  LEVELS: 3;
  LEAVES: 4;
  BUCKETS: 7;
  K: 2;
  BLOCKS: 2;
  CHOICES: 4;           -- subsets of the blocks

  ADMISSION_SLOTS: 8;
  PATH_BLOCKS: 3;
  THRESHOLD: ADMISSION_SLOTS - PATH_BLOCKS - THRESHOLD_MARGIN;

type
  level_t: 0..LEVELS-1;
  leaf_t: 0..LEAVES-1;
  block_t: 1..BLOCKS;
  target_t: 0..BLOCKS;
  bucket_index_t: 0..BUCKETS-1;
  count_t: 0..K;
  path_index_t: 0..PATHS_IN_FLIGHT-1;
  path_count_t: 0..PATHS_IN_FLIGHT;

  entry_t: record
    block: block_t;
    leaf: leaf_t;
  end;

  -- entries sorted by block, undefined beyond count
  bucket_t: record
    count: count_t;
    entry: array [0..K-1] of entry_t;
  end;

  stash_entry_t: record
    present: boolean;
    leaf: leaf_t;
    held: boolean;
    granted: boolean;
  end;

  read_t: enum { READ_IDLE, READ_ISSUED, READ_DELIVERED };

  phase_t: enum { STARTED, FILLING, FILLED, ANSWERED, WRITE_BACK };

  path_t: record
    leaf: leaf_t;
    target: target_t;
    phase: phase_t;
    held: boolean;
    read: array [level_t] of read_t;
    snapshot: array [level_t] of bucket_t;
    delivered: 0..LEVELS;
    written: 0..LEVELS;
    selected: boolean;
  end;

  position_t: record
    leaf: leaf_t;
  end;

  admission_path_t: record
    demand: boolean;
    filled: boolean;
    blocks: 0..PATH_BLOCKS;
  end;

var
  memory: array [bucket_index_t] of bucket_t;
  stash: array [block_t] of stash_entry_t;
  position: array [block_t] of position_t;
  paths: array [path_index_t] of path_t;
  path_count: path_count_t;

  persistent: 0..ADMISSION_SLOTS;
  overflow: boolean;
  admission_paths: array [0..1] of admission_path_t;
  admission_count: 0..2;

-- TREE GEOMETRY

function node(leaf: leaf_t; level: level_t): bucket_index_t;
begin
  if level = 0 then
    return 0;
  elsif level = 1 then
    return 1 + leaf / 2;
  else
    return 3 + leaf;
  endif;
end;

function on_path(leaf: leaf_t; path_leaf: leaf_t; level: level_t): boolean;
begin
  return node(leaf, level) = node(path_leaf, level);
end;

function level_of(bucket: bucket_index_t): level_t;
begin
  if bucket = 0 then
    return 0;
  elsif bucket < 3 then
    return 1;
  else
    return 2;
  endif;
end;

-- PATH STATE

function emitted(i: path_index_t; level: level_t): boolean;
begin
  return paths[i].phase = WRITE_BACK & paths[i].written >= LEVELS - level;
end;

function includes(i: path_index_t; bucket: bucket_index_t): boolean;
begin
  return node(paths[i].leaf, level_of(bucket)) = bucket;
end;

-- A bucket is checked out from the read of a path that contains it until
-- that path's write-back has emitted it. Memory contents of a checked-out
-- bucket are stale and are not counted as a copy of any block.
function checked_out(bucket: bucket_index_t): boolean;
begin
  for i: path_index_t do
    if i < path_count then
      if includes(i, bucket) & paths[i].read[level_of(bucket)] != READ_IDLE & !emitted(i, level_of(bucket)) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function bucket_copies(bucket: bucket_t; b: block_t): 0..K;
var copies: 0..K;
begin
  copies := 0;
  for e: 0..K-1 do
    if e < bucket.count then
      if bucket.entry[e].block = b then
        copies := copies + 1;
      endif;
    endif;
  endfor;
  return copies;
end;

-- Copies of block b: its slot, the fill data in flight, and the buckets
-- that are not checked out.
function copies(b: block_t): 0..15;
var total: 0..15;
var out: array [bucket_index_t] of boolean;
begin
  for u: bucket_index_t do
    out[u] := false;
  endfor;
  total := 0;
  if stash[b].present then
    total := total + 1;
  endif;
  for i: path_index_t do
    if i < path_count then
      for l: level_t do
        if paths[i].read[l] = READ_ISSUED then
          total := total + bucket_copies(paths[i].snapshot[l], b);
        endif;
        if paths[i].read[l] != READ_IDLE & !emitted(i, l) then
          out[node(paths[i].leaf, l)] := true;
        endif;
      endfor;
    endif;
  endfor;
  for u: bucket_index_t do
    if !out[u] then
      total := total + bucket_copies(memory[u], b);
    endif;
  endfor;
  return total;
end;

function is_target(b: block_t): boolean;
begin
  for i: path_index_t do
    if i < path_count then
      if paths[i].target = b then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function read_allowed(i: path_index_t; level: level_t): boolean;
var bucket: bucket_index_t;
begin
  bucket := node(paths[i].leaf, level);
  for j: path_index_t do
    if j < i & (ORDER_RULE = 2 | (ORDER_RULE = 1 & j = i - 1)) then
      if includes(j, bucket) & !emitted(j, level) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function eligible(i: path_index_t; b: block_t; level: level_t): boolean;
begin
  return stash[b].present & !stash[b].held & !stash[b].granted & on_path(stash[b].leaf, paths[i].leaf, level);
end;

function eligible_count(i: path_index_t; level: level_t): 0..BLOCKS;
var total: 0..BLOCKS;
begin
  total := 0;
  for b: block_t do
    if eligible(i, b, level) then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function write_back_running(): boolean;
begin
  for i: path_index_t do
    if i < path_count then
      if paths[i].phase = WRITE_BACK then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- STASH

procedure insert_block(entry: entry_t; held: boolean);
begin
  assert !stash[entry.block].present "ownership: fill delivers a block already in a slot";
  stash[entry.block].present := true;
  stash[entry.block].leaf := entry.leaf;
  stash[entry.block].held := held;
  stash[entry.block].granted := false;
end;

procedure remove_block(b: block_t);
begin
  stash[b].present := false;
  undefine stash[b].leaf;
  undefine stash[b].held;
  undefine stash[b].granted;
end;

procedure retire_oldest();
begin
  for i: path_index_t do
    if i + 1 < path_count then
      paths[i] := paths[i + 1];
    endif;
  endfor;
  undefine paths[path_count - 1];
  path_count := path_count - 1;
end;

-- MEMORY

procedure write_bucket(bucket: bucket_index_t; level: level_t; path_leaf: leaf_t);
var count: count_t;
begin
  undefine memory[bucket];
  memory[bucket].count := 0;
  count := 0;
  for b: block_t do
    if stash[b].present then
      if stash[b].granted then
        assert on_path(stash[b].leaf, path_leaf, level) "order: block written off its path";
        assert count < K "order: more than K blocks in a bucket";
        memory[bucket].entry[count].block := b;
        memory[bucket].entry[count].leaf := stash[b].leaf;
        count := count + 1;
        remove_block(b);
      endif;
    endif;
  endfor;
  memory[bucket].count := count;
end;

-- START

startstate "stash holds every block"
  undefine memory;
  for u: bucket_index_t do
    memory[u].count := 0;
  endfor;

  undefine stash;
  for b: block_t do
    stash[b].present := true;
    stash[b].held := false;
    stash[b].granted := false;
    stash[b].leaf := 0;
    position[b].leaf := 0;
  endfor;

  undefine paths;
  path_count := 0;

  persistent := 0;
  overflow := false;
  undefine admission_paths;
  admission_count := 0;
endstartstate;

-- FRONT END: START A PATH

-- A demand access reads the path of its target's current leaf. A target has at
-- most one access in flight; a repeated address is served from the stash.
ruleset leaf: leaf_t; target: target_t do
rule "front end starts a path"
  !ADMISSION & path_count < PATHS_IN_FLIGHT & (target = 0 | (position[target].leaf = leaf & !is_target(target)))
==>
begin
  undefine paths[path_count];
  paths[path_count].leaf := leaf;
  paths[path_count].target := target;
  paths[path_count].phase := STARTED;
  for l: level_t do
    paths[path_count].read[l] := READ_IDLE;
  endfor;
  paths[path_count].delivered := 0;
  paths[path_count].written := 0;
  path_count := path_count + 1;
endrule;
endruleset;

-- MEMORY: READ ISSUE

-- The read's data is taken when it is issued; delivery may come much later.
ruleset i: path_index_t; level: level_t do
rule "memory issues a bucket read"
  !ADMISSION & i < path_count & paths[i].read[level] = READ_IDLE & read_allowed(i, level)
==>
begin
  paths[i].read[level] := READ_ISSUED;
  paths[i].snapshot[level] := memory[node(paths[i].leaf, level)];
endrule;
endruleset;

-- FILL

-- The memory delivers the buckets of a path leaf to root, and the stash
-- admits the first bucket only while at most one earlier path is open.
ruleset i: path_index_t do
rule "fill delivers a bucket"
  !ADMISSION & i < path_count & paths[i].delivered < LEVELS
  & paths[i].read[LEVELS - 1 - paths[i].delivered] = READ_ISSUED
  & (paths[i].delivered > 0 | i = 0 | (i = 1 & paths[0].phase != STARTED & paths[0].phase != FILLING))
==>
var level: level_t;
begin
  level := LEVELS - 1 - paths[i].delivered;

  if paths[i].delivered = 0 then
    assert paths[i].phase = STARTED "protocol: first fill bucket in an unexpected state";
    paths[i].phase := FILLING;
    paths[i].held := i > 0;
  else
    assert paths[i].phase = FILLING "protocol: fill bucket in an unexpected state";
  endif;

  for e: 0..K-1 do
    if e < paths[i].snapshot[level].count then
      insert_block(paths[i].snapshot[level].entry[e], paths[i].held);
    endif;
  endfor;

  paths[i].read[level] := READ_DELIVERED;
  undefine paths[i].snapshot[level];
  paths[i].delivered := paths[i].delivered + 1;
  if paths[i].delivered = LEVELS then
    paths[i].phase := FILLED;
  endif;
endrule;
endruleset;

-- LOOKUP

-- The target lookup remaps the block to a new leaf. The stash holds a remap
-- lookup while a write-back runs, so a remap never meets a grant.
ruleset i: path_index_t; new_leaf: leaf_t do
rule "front end looks up its target with remap"
  !ADMISSION & i < path_count & paths[i].phase = FILLED & paths[i].target != 0 & !write_back_running()
  & position[paths[i].target].leaf != new_leaf
==>
var b: block_t;
begin
  b := paths[i].target;
  assert stash[b].present "data: target lookup misses after its path was filled";
  assert !stash[b].granted "protocol: remap lookup meets a granted block";
  assert stash[b].leaf = position[b].leaf "data: target lookup returns a stale block";

  stash[b].leaf := new_leaf;
  position[b].leaf := new_leaf;
  paths[i].phase := ANSWERED;
endrule;
endruleset;

ruleset i: path_index_t do
rule "front end skips the lookup of a background eviction"
  !ADMISSION & i < path_count & paths[i].phase = FILLED & paths[i].target = 0
==>
begin
  paths[i].phase := ANSWERED;
endrule;
endruleset;

-- The evict lookup closes the oldest path; the stash answers it only after
-- that path's last fill bucket and while no write-back runs.
rule "front end sends the evict lookup"
  !ADMISSION & path_count > 0 & paths[0].phase = ANSWERED
==>
begin
  paths[0].phase := WRITE_BACK;
  paths[0].selected := false;
endrule;

-- WRITE-BACK

-- Any choice among more than K eligible blocks is allowed; the select loop
-- model covers the hardware's own order.
function chosen(choice: 0..CHOICES-1; b: block_t): boolean;
var weight: 1..CHOICES;
begin
  weight := 1;
  for c: block_t do
    if c < b then
      weight := weight * 2;
    endif;
  endfor;
  return (choice / weight) % 2 = 1;
end;

function choice_valid(choice: 0..CHOICES-1; level: level_t): boolean;
var count: 0..BLOCKS;
var wanted: 0..BLOCKS;
begin
  count := 0;
  for b: block_t do
    if chosen(choice, b) then
      if !eligible(0, b, level) then
        return false;
      endif;
      count := count + 1;
    endif;
  endfor;
  wanted := eligible_count(0, level);
  if wanted > K then
    wanted := K;
  endif;
  return count = wanted;
end;

ruleset choice: 0..CHOICES-1 do
rule "write-back selects a bucket"
  !ADMISSION & path_count > 0 & paths[0].phase = WRITE_BACK & !paths[0].selected
  & choice_valid(choice, LEVELS - 1 - paths[0].written)
==>
begin
  for b: block_t do
    if chosen(choice, b) then
      stash[b].granted := true;
    endif;
  endfor;
  paths[0].selected := true;
endrule;
endruleset;

-- The memory keeps read-after-write order per bucket, so the write is
-- modelled as taking effect when the bucket is emitted.
rule "write-back emits a bucket"
  !ADMISSION & path_count > 0 & paths[0].phase = WRITE_BACK & paths[0].selected
==>
var level: level_t;
begin
  level := LEVELS - 1 - paths[0].written;
  write_bucket(node(paths[0].leaf, level), level, paths[0].leaf);
  paths[0].written := paths[0].written + 1;
  paths[0].selected := false;

  if paths[0].written = LEVELS then
    for b: block_t do
      if stash[b].present then
        stash[b].held := false;
      endif;
    endfor;
    retire_oldest();
  endif;
endrule;

-- PROPERTIES

invariant "ownership: block duplicated"
  !ADMISSION -> forall b: block_t do copies(b) <= 1 endforall;

invariant "ownership: block lost"
  !ADMISSION -> forall b: block_t do copies(b) >= 1 endforall;

invariant "data: stash copy is stale"
  !ADMISSION -> forall b: block_t do
    stash[b].present -> stash[b].leaf = position[b].leaf
  endforall;

-- Every counted copy in the tree or in flight matches the position map, and
-- a block in the tree sits on the path to its leaf.
invariant "data: tree copy is stale or off its path"
  !ADMISSION -> forall u: bucket_index_t do
    checked_out(u) | forall e: 0..K-1 do
      e < memory[u].count ->
        (memory[u].entry[e].leaf = position[memory[u].entry[e].block].leaf
         & node(memory[u].entry[e].leaf, level_of(u)) = u)
    endforall
  endforall;

invariant "data: fill copy is stale"
  !ADMISSION -> forall i: path_index_t do
    i < path_count -> forall l: level_t do
      paths[i].read[l] = READ_ISSUED -> forall e: 0..K-1 do
        e < paths[i].snapshot[l].count ->
          paths[i].snapshot[l].entry[e].leaf = position[paths[i].snapshot[l].entry[e].block].leaf
      endforall
    endforall
  endforall;

-- ADMISSION MODEL

-- Counters only. A path needs PATH_BLOCKS free slots to start, and its
-- write-back leaves the persistent occupancy at most one above where it was
-- (greedy eviction puts back every block of the path but the remapped one).
-- A background eviction adds none. The overflow flag is sampled at the end
-- of each write-back and steers the front end's next choice.
ruleset demand: boolean do
rule "admission: front end starts a path"
  ADMISSION & admission_count < 2 & (!demand | !overflow)
==>
begin
  admission_paths[admission_count].demand := demand;
  admission_paths[admission_count].filled := false;
  admission_count := admission_count + 1;
endrule;
endruleset;

ruleset i: 0..1; blocks: 0..PATH_BLOCKS do
rule "admission: fill of a path is admitted"
  ADMISSION & i < admission_count & !admission_paths[i].filled & (i = 0 | admission_paths[0].filled)
  & ADMISSION_SLOTS - persistent - (i = 1 ? admission_paths[0].blocks : 0) >= PATH_BLOCKS
==>
begin
  admission_paths[i].filled := true;
  admission_paths[i].blocks := blocks;
endrule;
endruleset;

ruleset remaining: 0..ADMISSION_SLOTS do
rule "admission: write-back ends"
  ADMISSION & admission_count > 0 & admission_paths[0].filled
  & remaining <= persistent + admission_paths[0].blocks
  & remaining <= persistent + (admission_paths[0].demand ? 1 : 0)
==>
begin
  persistent := remaining;
  overflow := persistent > THRESHOLD;
  admission_paths[0] := admission_paths[1];
  undefine admission_paths[1];
  admission_count := admission_count - 1;
endrule;
endruleset;
