`timescale 1ns/1ps

module tb_scoreboard;

  localparam int MISS = 0;
  localparam int HIT = 1;
  localparam int EITHER = 2;     // candidate of the running write-back: granted or not
  localparam int RACE = 3;       // second fill beat at the edge of the request: order free

  int errors;
  bit quiet;                     // traffic abandoned by a reset or BIST: stray beats are ignored

  // CONFIGURATION AS THE CORE SHOULD HOLD IT
  int slots;
  int threshold;
  bit overflow_en;

  // WRITE-BACK STATE
  int evicted[$];
  logic [23:0] candidates[logic [31:0]];
  bit must_leave[logic [31:0]];
  int wb_index;
  bit [3:0][31:0] bucket_addr;
  int bucket_count;
  bit bucket_dummy;
  logic [31:0] block_addr;
  bit block_real;
  bit block_unknown;             // real header that the model cannot place: its data is not checked
  int write_backs;
  longint wb_end_cycle[$];
  realtime wb_end_time[$];

  // OCCUPANCY AND FLAGS
  int persistent;
  bit flag_expected;
  longint flag_check_cycle;
  bit flag_check_enable;
  bit occupancy_error_expected;
  int remap_hits;
  bit remap_error_expected;

  initial begin
    errors = 0;
    quiet = 1;
    slots = 32;
    threshold = 0;
    overflow_en = 1;
    write_backs = 0;
    persistent = 0;
    flag_expected = 0;
    flag_check_enable = 0;
    occupancy_error_expected = 0;
    remap_error_expected = 0;
    clear();
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d)", message, helene_stm_tb.cycle);
    if (errors >= 10)
      helene_stm_tb.finish_run();
  endfunction

  function automatic void clear();
    evicted.delete();
    candidates.delete();
    must_leave.delete();
    wb_index = 0;
    bucket_addr = '0;
    bucket_count = 0;
    bucket_dummy = 0;
    block_addr = '0;
    block_real = 0;
    block_unknown = 0;
    remap_hits = 0;
    flag_check_cycle = -1;
  endfunction

  // LOOKUP EXPECTATION AT THE REQUEST HANDSHAKE
  function automatic int expect_lookup(logic [31:0] addr, longint cycle);
    if (helene_stm_tb.tree.state_of(addr) != helene_stm_tb.tree.STASHED)
      return MISS;
    if (helene_stm_tb.tree.blocks[addr].complete_cycle == cycle)
      return RACE;
    if (candidates.exists(addr))
      return EITHER;
    return HIT;
  endfunction

  // FIRST RESPONSE BEAT
  function automatic void lookup_answer(logic [31:0] addr, bit remap, logic [23:0] leaf, bit evict,
                                        int expected, bit hit, logic [255:0] data, bit last);
    if (expected == MISS && hit)
      fail($sformatf("lookup of %h hit, expected a miss", addr));
    if (expected == HIT && !hit)
      fail($sformatf("lookup of %h missed, expected a hit", addr));
    if (hit) begin
      if (last)
        fail($sformatf("lookup of %h: last on the first beat of a hit", addr));
      if (helene_stm_tb.tree.exists(addr))
        if (data !== helene_stm_tb.tree.blocks[addr].data0)
          fail($sformatf("lookup of %h: wrong data in beat 0", addr));
      if (remap && helene_stm_tb.tree.exists(addr)) begin
        helene_stm_tb.tree.blocks[addr].leaf = leaf;
        remap_hits++;
        if (remap_hits > 1)
          remap_error_expected = 1;
      end
    end else begin
      if (!last)
        fail($sformatf("lookup of %h: miss without last", addr));
      if (data !== '0)
        fail($sformatf("lookup of %h: miss with nonzero data", addr));
      if (expected == EITHER && candidates.exists(addr))
        must_leave[addr] = 1;
    end
    if (evict) begin
      remap_hits = 0;
      snapshot();
    end
  endfunction

  function automatic void lookup_second(logic [31:0] addr, logic [255:0] data, bit hit, bit last);
    if (!hit || !last)
      fail($sformatf("lookup of %h: second beat without hit and last", addr));
    if (helene_stm_tb.tree.exists(addr))
      if (data !== helene_stm_tb.tree.blocks[addr].data1)
        fail($sformatf("lookup of %h: wrong data in beat 1", addr));
  endfunction

  // CANDIDATES OF THE WRITE-BACK THAT THE EVICT ANSWER STARTS
  function automatic void snapshot();
    int path;
    path = helene_stm_tb.chan.evict_answered();
    if (path < 0)
      return;
    if (evicted.size() != 0)
      fail("evict answered while an earlier write-back is still owed");
    evicted.push_back(path);
    candidates.delete();
    foreach (helene_stm_tb.tree.blocks[addr])
      if (helene_stm_tb.tree.blocks[addr].state == helene_stm_tb.tree.STASHED && helene_stm_tb.tree.blocks[addr].held_by < 0)
        candidates[addr] = helene_stm_tb.tree.blocks[addr].leaf;

    // a lookup of the deepest candidate meets its grant and its write-back read in the bank
    if (helene_stm_tb.chan.race_probe && candidates.num() > 0) begin
      logic [31:0] deepest;
      int best;
      best = -1;
      foreach (candidates[a]) begin
        if (helene_stm_tb.tree.depth(candidates[a], helene_stm_tb.chan.paths[path].leaf) > best) begin
          best = helene_stm_tb.tree.depth(candidates[a], helene_stm_tb.chan.paths[path].leaf);
          deepest = a;
        end
      end
      helene_stm_tb.look.push(deepest, 0, '0, 0);
    end
  endfunction

  // ONE WRITE-BACK BEAT
  function automatic void wb_beat(logic [255:0] data, bit is_real, logic [31:0] addr, logic [23:0] leaf, bit last);
    int path;
    int level;
    bit second;
    logic [23:0] path_leaf;
    if (quiet)
      return;
    if (evicted.size() == 0) begin
      fail("write-back beat without an answered evict lookup");
      return;
    end
    path = evicted[0];
    path_leaf = helene_stm_tb.chan.paths[path].leaf;
    level = 24 - wb_index / 8;
    second = wb_index[0];
    if (last != (wb_index == 199))
      fail($sformatf("wb_last %0d on beat %0d", last, wb_index));

    if (!second) begin
      block_real = is_real;
      block_unknown = 0;
      block_addr = addr;
      if (is_real) begin
        if (bucket_dummy)
          fail($sformatf("level %0d: real block %h after a dummy", level, addr));
        if (!candidates.exists(addr)) begin
          if (helene_stm_tb.tree.exists(addr))
            fail($sformatf("level %0d: block %h is no candidate (state %0d, held by path %0d)", level, addr,
                           helene_stm_tb.tree.blocks[addr].state, helene_stm_tb.tree.blocks[addr].held_by));
          else
            fail($sformatf("level %0d: unknown block %h", level, addr));
          block_real = 0;
          block_unknown = 1;
        end else begin
          if (leaf !== candidates[addr])
            fail($sformatf("block %h: header leaf %h, expected %h", addr, leaf, candidates[addr]));
          if (helene_stm_tb.tree.depth(candidates[addr], path_leaf) < level)
            fail($sformatf("block %h with leaf %h written at level %0d of path %h", addr, candidates[addr], level, path_leaf));
          if (data !== helene_stm_tb.tree.blocks[addr].data0)
            fail($sformatf("block %h: wrong write-back data in beat 0", addr));
          candidates.delete(addr);
          must_leave.delete(addr);
          helene_stm_tb.tree.blocks[addr].state = helene_stm_tb.tree.LEAVING;
          bucket_addr[bucket_count] = addr;
          bucket_count++;
        end
      end else begin
        bucket_dummy = 1;
        if (addr !== '0 || leaf !== '0 || data !== '0)
          fail($sformatf("level %0d: dummy with nonzero header or data", level));
      end
    end else begin
      if (is_real || addr !== '0 || leaf !== '0)
        fail($sformatf("level %0d: header fields on a second beat", level));
      if (block_real) begin
        if (data !== helene_stm_tb.tree.blocks[block_addr].data1)
          fail($sformatf("block %h: wrong write-back data in beat 1", block_addr));
      end else if (data !== '0 && !block_unknown) begin
        fail($sformatf("level %0d: dummy with nonzero data", level));
      end
    end

    if (wb_index % 8 == 7) begin
      if (bucket_count < 4) begin
        foreach (candidates[a]) begin
          if (helene_stm_tb.tree.depth(candidates[a], path_leaf) >= level) begin
            fail($sformatf("level %0d of path %h has %0d blocks but left out eligible block %h", level, path_leaf, bucket_count, a));
            break;
          end
        end
      end
      helene_stm_tb.tree.write(path, level, path_leaf, bucket_addr, bucket_count);
      bucket_count = 0;
      bucket_dummy = 0;
    end

    wb_index++;
    if (wb_index == 200)
      wb_end(path);
  endfunction

  function automatic void wb_end(int path);
    foreach (must_leave[a])
      fail($sformatf("block %h missed in a lookup but was not written back", a));
    must_leave.delete();
    candidates.delete();
    helene_stm_tb.tree.release_held(path);
    helene_stm_tb.chan.wb_done(path);
    persistent = closed_count();
    evicted.pop_front();
    wb_index = 0;
    write_backs++;
    wb_end_cycle.push_back(helene_stm_tb.cycle);
    wb_end_time.push_back($realtime);
    flag_expected = overflow_en && (persistent > threshold);
    flag_check_cycle = helene_stm_tb.cycle + 9;
    if (persistent > 8 * slots - 100)
      occupancy_error_expected = 1;
  endfunction

  // PERSISTENT OCCUPANCY
  // Counted by the state of each block's own path, not by its held mark: a path whose first beat
  // waited for admission behind an early end is held by the later of two open paths, so its blocks
  // are not held by the write-back that ends first, yet its fill still runs.
  function automatic int closed_count();
    int n;
    n = 0;
    foreach (helene_stm_tb.tree.blocks[addr]) begin
      if (helene_stm_tb.tree.blocks[addr].state != helene_stm_tb.tree.FILLING && helene_stm_tb.tree.blocks[addr].state != helene_stm_tb.tree.STASHED)
        continue;
      if (helene_stm_tb.chan.paths[helene_stm_tb.tree.blocks[addr].path].state == helene_stm_tb.chan.DONE)
        n++;
    end
    return n;
  endfunction

  // OVERFLOW FLAG SOME CYCLES AFTER EACH WRITE-BACK
  function automatic void tick(bit overflow);
    if (flag_check_enable && helene_stm_tb.cycle == flag_check_cycle && overflow !== flag_expected)
      fail($sformatf("lookup_overflow %0d with persistent occupancy %0d, threshold %0d, enable %0d", overflow, persistent, threshold, overflow_en));
  endfunction

endmodule
