-- The make fragment rewrites the lines marked CONFIG to build the broken
-- configurations, so keep each of them on a line of its own.
const
  REMAP_RACE: false;    -- CONFIG a remap lookup may complete while the loop runs
  EARLY_LEVEL: false;   -- CONFIG the next level leaves the spine with the grants

  BANKS: 2;
  SLOTS: 3;
  LEVELS: 3;
  K: 2;
  QUEUE: 6;
  PERIOD_LIMIT: 8;
  STALLS: 3;

-- The eviction path is leaf 0, so a slot's leaf is kept as the number of
-- levels to which it matches that path. Every other leaf maps onto one of
-- these three values.
type
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  level_t: 0..LEVELS-1;
  offer_t: 0..K-1;

  slot_state_t: record
    valid: boolean;
    held: boolean;
    granted: boolean;
    sent: boolean;
    leaf: level_t;
    depth: level_t;
  end;

  bank_state_t: record
    slot: array [slot_t] of slot_state_t;
    level_in_valid: boolean;
    level_in: level_t;
    offer_valid: boolean;
    offer_present: array [offer_t] of boolean;
    offer_slot: array [offer_t] of slot_t;
    grant_in_valid: boolean;
    grant_in: array [offer_t] of boolean;
    read_in_valid: boolean;
    read_in_slot: slot_t;
    read_in_beat: 0..1;
    read_in_level: level_t;
  end;

  read_entry_t: record
    bank: bank_t;
    slot: slot_t;
    level: level_t;
  end;

  phase_t: enum { START, LOOP, DONE };

  spine_state_t: record
    phase: phase_t;
    loop_active: boolean;
    closing: boolean;
    next_level: level_t;
    levels_left: 0..LEVELS;
    since: 0..15;
    level_valid: boolean;
    level: level_t;
    merge_valid: boolean;
    merge_level: level_t;
    merge_present: array [bank_t] of array [offer_t] of boolean;
    merge_slot: array [bank_t] of array [offer_t] of slot_t;
    grant_valid: boolean;
    grant_level: level_t;
    grant: array [bank_t] of array [offer_t] of boolean;
    rotate: bank_t;
    queue: array [0..QUEUE-1] of read_entry_t;
    queue_count: 0..QUEUE;
    beat: 0..1;
    read_valid: boolean;
    read: read_entry_t;
    read_beat: 0..1;
    fill_next: bank_t;
    stalls: 0..STALLS;
    remapped: boolean;
    bucket_count: array [level_t] of 0..K;
    last_level: level_t;
  end;

  slot_start_t: 0..3;   -- free, or a candidate with leaf depth 0, 1 or 2

var
  banks: array [bank_t] of bank_state_t;
  spine: spine_state_t;

-- SLOT HELPERS

function eligible(slot: slot_state_t; level: level_t): boolean;
begin
  return slot.valid & !slot.held & !slot.granted & slot.depth >= level;
end;

-- Specification view: the slot's true leaf, not its registered depth.
function should_be_eligible(slot: slot_state_t; level: level_t): boolean;
begin
  return slot.valid & !slot.held & !slot.granted & slot.leaf >= level;
end;

procedure free_slot(var slot: slot_state_t);
begin
  undefine slot;
  slot.valid := false;
end;

function lowest_free(b: bank_t): 0..SLOTS;
begin
  for s: slot_t do
    if !banks[b].slot[s].valid then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

-- Round robin among banks with a free slot.
function fill_target(): 0..BANKS;
begin
  if lowest_free(spine.fill_next) < SLOTS then
    return spine.fill_next;
  elsif lowest_free((spine.fill_next + 1) % BANKS) < SLOTS then
    return (spine.fill_next + 1) % BANKS;
  endif;
  return BANKS;
end;

-- START

ruleset s00: slot_start_t; s01: slot_start_t; s02: slot_start_t;
        s10: slot_start_t; s11: slot_start_t; s12: slot_start_t do
startstate "write-back starts"
  undefine banks;
  for b: bank_t do
    banks[b].level_in_valid := false;
    banks[b].offer_valid := false;
    banks[b].grant_in_valid := false;
    banks[b].read_in_valid := false;
  endfor;

  for b: bank_t do
    for s: slot_t do
      banks[b].slot[s].valid := false;
    endfor;
  endfor;
  for b: bank_t do
    for s: slot_t do
      alias start: (b = 0 ? (s = 0 ? s00 : (s = 1 ? s01 : s02)) : (s = 0 ? s10 : (s = 1 ? s11 : s12))) do
        if start > 0 then
          banks[b].slot[s].valid := true;
          banks[b].slot[s].granted := false;
          banks[b].slot[s].sent := false;
          banks[b].slot[s].held := false;
          banks[b].slot[s].leaf := start - 1;
          banks[b].slot[s].depth := start - 1;
        endif;
      endalias;
    endfor;
  endfor;

  undefine spine;
  spine.phase := START;
  spine.loop_active := true;
  spine.closing := false;
  spine.next_level := LEVELS - 1;
  spine.levels_left := LEVELS;
  spine.since := 0;
  spine.level_valid := false;
  spine.merge_valid := false;
  spine.grant_valid := false;
  spine.rotate := 0;
  spine.queue_count := 0;
  spine.beat := 0;
  spine.read_valid := false;
  spine.fill_next := 0;
  spine.stalls := 0;
  spine.remapped := false;
  for l: level_t do
    spine.bucket_count[l] := 0;
  endfor;
endstartstate;
endruleset;

-- CLOCK EDGE

-- One rule is one core clock edge. The environment picks whether a fill
-- block arrives (held, for the next path), at most one remap lookup, and
-- whether the write-back buffer has a credit for the next read. The front end
-- remaps at most one block per path access, so one remap per write-back.
-- Missing credits are limited to STALLS cycles per write-back to bound the
-- state space.
ruleset fill: boolean; remap_bank: 0..BANKS; remap_slot: slot_t; remap_leaf: level_t; credit: boolean do
rule "clock"
  spine.phase != DONE
  & (!fill | fill_target() < BANKS)
  & (remap_bank = BANKS | ((REMAP_RACE | !spine.loop_active) & !spine.remapped
       & banks[remap_bank].slot[remap_slot].valid & !banks[remap_bank].slot[remap_slot].held
       & !banks[remap_bank].slot[remap_slot].granted & banks[remap_bank].slot[remap_slot].leaf != remap_leaf))
  & (remap_bank != BANKS | (remap_slot = 0 & remap_leaf = 0))
  & (credit | (spine.queue_count > 0 & spine.stalls < STALLS))
==>
var old_banks: array [bank_t] of bank_state_t;
var old: spine_state_t;
var count: 0..K;
var taken: array [bank_t] of array [offer_t] of boolean;
var eligible_left: 0..BANKS * SLOTS;
var entry: read_entry_t;
var fill_bank: 0..BANKS;
var fill_slot: 0..SLOTS;
begin
  old_banks := banks;
  old := spine;
  fill_bank := BANKS;
  fill_slot := SLOTS;
  if fill then
    fill_bank := fill_target();
    fill_slot := lowest_free(fill_bank);
    spine.fill_next := (fill_bank + 1) % BANKS;
  endif;

  -- BANK: LEVEL, OFFERS AND GRANTS
  for b: bank_t do
    banks[b].level_in_valid := old.level_valid;
    if old.level_valid then
      banks[b].level_in := old.level;
    endif;

    banks[b].offer_valid := old_banks[b].level_in_valid;
    if old_banks[b].level_in_valid then
      count := 0;
      undefine banks[b].offer_slot;
      for k: offer_t do
        banks[b].offer_present[k] := false;
      endfor;
      for s: slot_t do
        if count < K & eligible(old_banks[b].slot[s], old_banks[b].level_in) then
          banks[b].offer_present[count] := true;
          banks[b].offer_slot[count] := s;
          count := count + 1;
        endif;
      endfor;
    endif;

    banks[b].grant_in_valid := old.grant_valid;
    if old.grant_valid then
      banks[b].grant_in := old.grant[b];
    endif;

    if old_banks[b].grant_in_valid then
      for k: offer_t do
        if old_banks[b].grant_in[k] then
          assert old_banks[b].offer_present[k] "protocol: grant for an offer that was not made";
          alias slot: banks[b].slot[old_banks[b].offer_slot[k]] do
            assert slot.valid & !slot.held "ownership: grant to a slot without a candidate";
            assert !slot.granted "ownership: slot granted twice";
            slot.granted := true;
          endalias;
        endif;
      endfor;
    endif;
  endfor;

  -- BANK: WRITE-BACK READS
  for b: bank_t do
    banks[b].read_in_valid := old.read_valid & old.read.bank = b;
    if banks[b].read_in_valid then
      banks[b].read_in_slot := old.read.slot;
      banks[b].read_in_beat := old.read_beat;
      banks[b].read_in_level := old.read.level;
    else
      undefine banks[b].read_in_slot;
      undefine banks[b].read_in_beat;
      undefine banks[b].read_in_level;
    endif;

    if old_banks[b].read_in_valid then
      alias slot: banks[b].slot[old_banks[b].read_in_slot] do
        assert slot.valid & slot.granted "ownership: write-back reads a slot that is not granted";
        if old_banks[b].read_in_beat = 0 then
          assert !slot.sent "ownership: block leaves twice";
          assert slot.leaf >= old_banks[b].read_in_level "order: block leaves off its path";
          assert spine.bucket_count[old_banks[b].read_in_level] < K "order: more than K blocks in a bucket";
          if !isundefined(spine.last_level) then
            assert old_banks[b].read_in_level <= spine.last_level "order: bucket out of leaf-to-root order";
          endif;
          spine.bucket_count[old_banks[b].read_in_level] := spine.bucket_count[old_banks[b].read_in_level] + 1;
          spine.last_level := old_banks[b].read_in_level;
          slot.sent := true;
        else
          assert slot.sent "ownership: second beat before the header";
          free_slot(slot);
        endif;
      endalias;
    endif;
  endfor;

  -- BANK: DEPTH COMPARATORS
  for b: bank_t do
    for s: slot_t do
      if old_banks[b].slot[s].valid & banks[b].slot[s].valid & !banks[b].slot[s].held then
        banks[b].slot[s].depth := old_banks[b].slot[s].leaf;
      endif;
    endfor;
  endfor;

  -- SPINE: MERGE INPUT REGISTER
  spine.merge_valid := forall b: bank_t do old_banks[b].offer_valid endforall;
  assert spine.merge_valid = exists b: bank_t do old_banks[b].offer_valid endexists "protocol: offers out of step";
  if spine.merge_valid then
    spine.merge_level := old_banks[0].level_in;
    for b: bank_t do
      spine.merge_present[b] := old_banks[b].offer_present;
      spine.merge_slot[b] := old_banks[b].offer_slot;
    endfor;
  else
    undefine spine.merge_level;
    undefine spine.merge_present;
    undefine spine.merge_slot;
  endif;

  -- SPINE: MERGE AND GRANT REGISTER
  spine.grant_valid := old.merge_valid;
  if old.merge_valid then
    count := 0;
    spine.grant_level := old.merge_level;
    for b: bank_t do
      for k: offer_t do
        spine.grant[b][k] := false;
        taken[b][k] := false;
      endfor;
    endfor;
    for step: bank_t do
      alias b: (old.rotate + step) % BANKS do
        for k: offer_t do
          if count < K & old.merge_present[b][k] then
            assert old_banks[b].slot[old.merge_slot[b][k]].leaf >= old.merge_level "order: block granted off its path";
            spine.grant[b][k] := true;
            taken[b][k] := true;
            entry.bank := b;
            entry.slot := old.merge_slot[b][k];
            entry.level := old.merge_level;
            assert spine.queue_count < QUEUE "protocol: read queue overflow";
            spine.queue[spine.queue_count] := entry;
            spine.queue_count := spine.queue_count + 1;
            count := count + 1;
          endif;
        endfor;
      endalias;
    endfor;
    spine.rotate := (old.rotate + 1) % BANKS;

    -- A bucket is short of K only if no eligible block was left behind.
    if count < K then
      eligible_left := 0;
      for b: bank_t do
        for s: slot_t do
          if should_be_eligible(old_banks[b].slot[s], old.merge_level) then
            eligible_left := eligible_left + 1;
            for k: offer_t do
              if taken[b][k] & old.merge_slot[b][k] = s then
                eligible_left := eligible_left - 1;
              endif;
            endfor;
          endif;
        endfor;
      endfor;
      assert eligible_left = 0 "order: bucket short of K while an eligible block remains";
    endif;
  else
    undefine spine.grant_level;
    undefine spine.grant;
  endif;

  -- SPINE: LEVEL SEQUENCER
  -- The next level leaves the spine in the cycle that the banks capture the
  -- grants, so that it reaches the banks after their granted bits are set.
  spine.level_valid := false;
  undefine spine.level;
  if old.phase = START then
    spine.phase := LOOP;
    spine.level_valid := true;
    spine.level := old.next_level;
  elsif (EARLY_LEVEL ? old.merge_valid : old.grant_valid) & old.levels_left > 0 then
    spine.level_valid := true;
    spine.level := old.next_level;
  endif;
  if spine.level_valid then
    assert old.since < PERIOD_LIMIT "period: select loop slower than 8 cycles";
    spine.since := 0;
    spine.levels_left := old.levels_left - 1;
    if old.next_level > 0 then
      spine.next_level := old.next_level - 1;
    endif;
  elsif old.since < 15 then
    spine.since := old.since + 1;
  endif;

  spine.closing := old.grant_valid & old.grant_level = 0;
  if old.closing then
    spine.loop_active := false;
  endif;

  -- SPINE: READ SEQUENCER
  spine.read_valid := false;
  undefine spine.read;
  undefine spine.read_beat;
  if !credit then
    spine.stalls := old.stalls + 1;
  endif;
  if credit & old.queue_count > 0 then
    spine.read_valid := true;
    spine.read := old.queue[0];
    spine.read_beat := old.beat;
    if old.beat = 0 then
      spine.beat := 1;
    else
      spine.beat := 0;
      for q: 0..QUEUE-2 do
        if q + 1 < spine.queue_count then
          spine.queue[q] := spine.queue[q + 1];
        endif;
      endfor;
      spine.queue_count := spine.queue_count - 1;
      undefine spine.queue[spine.queue_count];
    endif;
  endif;

  -- SPINE: DONE
  if !old.loop_active & old.queue_count = 0 & !old.read_valid
     & forall b: bank_t do !old_banks[b].read_in_valid endforall then
    for b: bank_t do
      for s: slot_t do
        assert !(banks[b].slot[s].valid & banks[b].slot[s].granted) "ownership: granted block never left";
      endfor;
    endfor;
    spine.phase := DONE;
  endif;

  -- ENVIRONMENT: FILL AND REMAP
  if fill_bank != BANKS then
    undefine banks[fill_bank].slot[fill_slot];
    banks[fill_bank].slot[fill_slot].valid := true;
    banks[fill_bank].slot[fill_slot].held := true;
    banks[fill_bank].slot[fill_slot].granted := false;
    banks[fill_bank].slot[fill_slot].sent := false;
  endif;
  if remap_bank != BANKS then
    if banks[remap_bank].slot[remap_slot].valid & !banks[remap_bank].slot[remap_slot].granted then
      banks[remap_bank].slot[remap_slot].leaf := remap_leaf;
    endif;
    spine.remapped := true;
  endif;
endrule;
endruleset;

rule "write-back ended"
  spine.phase = DONE
==>
begin
endrule;

-- PROPERTIES

invariant "ownership: granted slot state"
  forall b: bank_t do forall s: slot_t do
    banks[b].slot[s].valid -> ((banks[b].slot[s].granted -> !banks[b].slot[s].held)
                               & (banks[b].slot[s].sent -> banks[b].slot[s].granted))
  endforall endforall;

invariant "period: select loop slower than 8 cycles"
  spine.phase = LOOP & spine.levels_left > 0 -> spine.since <= PERIOD_LIMIT;
