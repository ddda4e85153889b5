`timescale 1ns/1ps

module tb_channel (
  input  logic         clk,
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [255:0] fill_data,
  output logic         fill_hdr_real,
  output logic [31:0]  fill_hdr_addr,
  output logic [23:0]  fill_hdr_leaf,
  output logic [23:0]  fill_path_leaf,
  output logic         fill_last,
  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [255:0] wb_data,
  input  logic         wb_hdr_real,
  input  logic [31:0]  wb_hdr_addr,
  input  logic [23:0]  wb_hdr_leaf,
  input  logic         wb_last,
  input  logic         overflow
);

  // PATH STATES
  localparam int CREATED = 0;
  localparam int FILLING = 1;
  localparam int OPEN = 2;       // fill ended, evict not yet accepted
  localparam int EVICTING = 3;   // evict accepted, not yet answered
  localparam int EVICTED = 4;    // write-back owed or running
  localparam int DONE = 5;
  localparam int DROPPED = 6;

  localparam int DEMAND = 0;
  localparam int BACKGROUND = 1;
  localparam int DIRECTED = 2;

  localparam int MAX_PATHS = 2048;
  localparam int ADMISSION_MARGIN = 16;   // blocks read for write-back but not yet emitted

  typedef struct {
    int kind;
    int state;
    logic [23:0] leaf;
    logic [31:0] target;
    logic [23:0] new_leaf;
    bit combined;
    bit no_remap;                     // first fill beat taken while lookup_overflow was high
    int issued;                       // buckets read, leaf first
    bit [24:0][3:0][31:0] addr;       // by level and position
    bit [24:0][3:0] is_real;
    int sent;
    int length;
    int last_beat;                    // beat that carries fill_last, -1 for none
    bit wait_idle;                    // start only when no write-back is owed
    bit ordered;                      // blocks in bucket order, not shuffled
    int pause_beat;                   // no beat from this one on until cleared to -1
    int held_by;
    longint fill_end;
  } path_t;

  path_t paths[MAX_PATHS];
  int path_count;
  int first_live;                     // oldest path that is not done or dropped

  // ENGINE SETTINGS
  bit engine_on;
  int engine_limit;
  int engine_created;
  int leaf_mode;                      // 0 uniform, 1 four prefixes, 2 two prefixes in the lower half, 3 upper half
  int background_leaf_mode;           // -1: as leaf_mode
  int combined_pct;
  bit background_on;
  int probes;                         // extra lookups before each evict
  int probe_permille;                 // chance of a probe lookup in any cycle
  bit race_probe;                     // look up the deepest candidate when a write-back starts
  int evict_delay;                    // largest random wait from a fill's end to its lookups
  int fill_gap_pct;
  int wb_stall_pct;
  bit garbage;                        // random values on fields that are not sampled
  int stash_target_pct;

  // CHANNEL STATE
  bit drive_on;
  int presented_path;
  int presented_beat;
  logic [31:0] next_miss;
  bit used_addr[logic [31:0]];
  int lookups_due[$];                 // paths whose lookups wait, in path order
  longint lookups_due_cycle[$];
  bit targeted[logic [31:0]];

  bit verbose;

  // MEASUREMENTS
  longint bubbles;
  longint fill_beats;
  longint unannounced_end;            // edge of a path's end by fill_last on a second beat before beat 199
  int unannounced_starts;             // first beats of a path taken at the edge after such an end
  longint wb_beats;
  bit in_wb;
  bit wb_hold;
  logic [255:0] wb_data_hold;
  logic [57:0] wb_hdr_hold;

  initial begin
    fill_valid = 0;
    fill_data = '0;
    fill_hdr_real = 0;
    fill_hdr_addr = '0;
    fill_hdr_leaf = '0;
    fill_path_leaf = '0;
    fill_last = 0;
    wb_ready = 0;
    path_count = 0;
    first_live = 0;
    engine_on = 0;
    engine_limit = 0;
    engine_created = 0;
    leaf_mode = 1;
    background_leaf_mode = -1;
    combined_pct = 100;
    background_on = 0;
    probes = 0;
    probe_permille = 0;
    race_probe = 0;
    evict_delay = 0;
    fill_gap_pct = 0;
    wb_stall_pct = 0;
    garbage = 0;
    stash_target_pct = 20;
    drive_on = 0;
    presented_path = -1;
    presented_beat = 0;
    unannounced_end = -2;
    unannounced_starts = 0;
    next_miss = 32'hF000_0000;
    verbose = 0;
    bubbles = 0;
    fill_beats = 0;
    wb_beats = 0;
    in_wb = 0;
    wb_hold = 0;
    wb_data_hold = '0;
    wb_hdr_hold = '0;
  end

  // ADDRESSES AND LEAVES
  function automatic logic [31:0] miss_address();
    next_miss++;
    return next_miss;
  endfunction

  function automatic logic [31:0] fresh_address();
    logic [31:0] addr;
    do
      addr = ($urandom % 32'hEFFF_0000) + 32'h100;
    while (used_addr.exists(addr));
    used_addr[addr] = 1;
    return addr;
  endfunction

  function automatic bit claim_address(logic [31:0] addr);
    if (used_addr.exists(addr))
      return 0;
    used_addr[addr] = 1;
    return 1;
  endfunction

  function automatic logic [23:0] draw_leaf_in(int mode);
    logic [23:0] leaf;
    leaf = $urandom;
    case (mode)
      1: leaf[23:16] = {leaf[23], 6'b0, leaf[16]};
      2: leaf[23:16] = {7'b0, leaf[16]};
      3: leaf[23] = 1'b1;
      default: ;
    endcase
    return leaf;
  endfunction

  function automatic logic [23:0] draw_leaf();
    return draw_leaf_in(leaf_mode);
  endfunction

  // INITIAL TREE: blocks on their own paths, in the upper levels
  function automatic int populate(int count, int max_level);
    int placed;
    placed = 0;
    for (int i = 0; i < count; i++) begin
      logic [31:0] addr;
      logic [23:0] leaf;
      addr = fresh_address();
      leaf = draw_leaf();
      for (int tries = 0; tries < 8; tries++) begin
        int level;
        level = $urandom_range(max_level);
        if (helene_stm_tb.tree.create(addr, leaf, level, leaf)) begin
          placed++;
          break;
        end
      end
    end
    return placed;
  endfunction

  // NEW PATH
  function automatic int new_path(int kind, logic [23:0] leaf, logic [31:0] target);
    path_t p;
    int id;
    id = path_count;
    if (id >= MAX_PATHS) begin
      helene_stm_tb.sb.fail("bench: too many paths");
      return -1;
    end
    p.kind = kind;
    p.state = CREATED;
    p.leaf = leaf;
    p.target = target;
    p.new_leaf = draw_leaf();
    p.combined = $urandom_range(99) < combined_pct;
    p.no_remap = 0;
    p.issued = 0;
    p.addr = '0;
    p.is_real = '0;
    p.sent = 0;
    p.length = 200;
    p.last_beat = 199;
    p.wait_idle = 0;
    p.ordered = 0;
    p.pause_beat = -1;
    p.held_by = -1;
    p.fill_end = -1;
    paths[id] = p;
    path_count++;
    helene_stm_tb.tree.register_path(id, leaf);
    if (kind == DEMAND)
      targeted[target] = 1;
    return id;
  endfunction

  function automatic void engine_create();
    logic [31:0] target;
    bit found;
    if (background_on && overflow) begin
      void'(new_path(BACKGROUND, draw_leaf_in(background_leaf_mode < 0 ? leaf_mode : background_leaf_mode), '0));
      return;
    end
    found = 0;
    for (int tries = 0; tries < 8 && !found; tries++) begin
      if ($urandom_range(99) < stash_target_pct)
        found = helene_stm_tb.tree.pick(helene_stm_tb.tree.STASHED, target);
      else
        found = helene_stm_tb.tree.pick(helene_stm_tb.tree.IN_TREE, target);
      if (found && targeted.exists(target))
        found = 0;
    end
    if (found)
      void'(new_path(DEMAND, helene_stm_tb.tree.blocks[target].leaf, target));
    else
      void'(new_path(BACKGROUND, draw_leaf(), '0));
  endfunction

  function automatic int undelivered();
    int n;
    n = 0;
    for (int i = first_live; i < path_count; i++)
      if (paths[i].state == CREATED || paths[i].state == FILLING)
        n++;
    return n;
  endfunction

  function automatic bit wb_owed();
    for (int i = first_live; i < path_count; i++)
      if (paths[i].state >= OPEN && paths[i].state <= EVICTED)
        return 1;
    return 0;
  endfunction

  function automatic bit idle();
    for (int i = first_live; i < path_count; i++)
      if (paths[i].state != DONE && paths[i].state != DROPPED)
        return 0;
    return 1;
  endfunction

  function automatic int background_count();
    int n;
    n = 0;
    for (int i = 0; i < path_count; i++)
      if (paths[i].kind == BACKGROUND && paths[i].state == DONE)
        n++;
    return n;
  endfunction

  function automatic int done_count();
    int n;
    n = 0;
    for (int i = 0; i < path_count; i++)
      if (paths[i].state == DONE)
        n++;
    return n;
  endfunction

  // READ ISSUE, LEAF FIRST, AFTER EVERY EARLIER PATH HAS WRITTEN THE BUCKET
  function automatic void issue_reads();
    for (int i = first_live; i < path_count; i++) begin
      if (paths[i].state != CREATED && paths[i].state != FILLING)
        continue;
      while (paths[i].issued < 25) begin
        int level;
        bit [3:0][31:0] got;
        int n;
        int order[4];
        level = 24 - paths[i].issued;
        if (!helene_stm_tb.tree.may_read(i, level, paths[i].leaf))
          break;
        n = helene_stm_tb.tree.read(i, level, paths[i].leaf, got);
        for (int k = 0; k < 4; k++)
          order[k] = k;
        if (!paths[i].ordered)
          order.shuffle();
        for (int k = 0; k < n; k++) begin
          paths[i].addr[level][order[k]] = got[k];
          paths[i].is_real[level][order[k]] = 1;
        end
        paths[i].issued++;
      end
    end
  endfunction

  function automatic int filling_path();
    for (int i = first_live; i < path_count; i++)
      if (paths[i].state == CREATED || paths[i].state == FILLING)
        return i;
    return -1;
  endfunction

  function automatic bit beat_ready(int id);
    int level;
    level = 24 - paths[id].sent / 8;
    if (paths[id].state == CREATED && paths[id].wait_idle && wb_owed())
      return 0;
    if (paths[id].pause_beat >= 0 && paths[id].sent >= paths[id].pause_beat)
      return 0;
    return paths[id].issued > 24 - level;
  endfunction

  function automatic void set_beat(int id);
    int beat;
    int level;
    int position;
    bit second;
    logic [31:0] addr;
    beat = paths[id].sent;
    level = 24 - beat / 8;
    position = (beat % 8) / 2;
    second = beat[0];
    addr = paths[id].addr[level][position];
    fill_last = (beat == paths[id].last_beat);
    fill_path_leaf = (beat == 0 || !garbage) ? paths[id].leaf : 24'($urandom);
    if (paths[id].is_real[level][position]) begin
      fill_data = second ? helene_stm_tb.tree.blocks[addr].data1 : helene_stm_tb.tree.blocks[addr].data0;
      fill_hdr_real = !second;
      fill_hdr_addr = (!second || !garbage) ? addr : $urandom;
      fill_hdr_leaf = (!second || !garbage) ? helene_stm_tb.tree.blocks[addr].leaf : 24'($urandom);
    end else begin
      fill_data = helene_stm_tb.tree.random_beat();
      fill_hdr_real = 0;
      fill_hdr_addr = garbage ? $urandom : '0;
      fill_hdr_leaf = garbage ? 24'($urandom) : '0;
    end
  endfunction

  // DRIVE AT THE FALLING EDGE: one beat per cycle for fill and write-back together
  function automatic void drive();
    int id;
    bit keep;
    bit want;
    bit wb_allowed;

    if (!drive_on) begin
      fill_valid = 0;
      wb_ready = 1;
      return;
    end

    while (engine_on && engine_created < engine_limit && undelivered() < 2) begin
      engine_create();
      engine_created++;
    end
    issue_reads();
    push_lookups();
    if ($urandom_range(999) < probe_permille && helene_stm_tb.look.queue.size() < 2)
      helene_stm_tb.look.push_probe();

    wb_allowed = $urandom_range(99) >= wb_stall_pct;
    id = filling_path();
    keep = fill_valid && presented_path == id && id >= 0 && presented_beat == paths[id].sent;
    want = id >= 0 && beat_ready(id) && ($urandom_range(99) >= fill_gap_pct);

    if (keep) begin
      fill_valid = 1;
      wb_ready = (wb_valid && fill_ready) ? 0 : wb_allowed;
    end else if (want) begin
      if (wb_valid && wb_allowed && fill_ready) begin
        fill_valid = 0;
        wb_ready = 1;
      end else begin
        fill_valid = 1;
        presented_path = id;
        presented_beat = paths[id].sent;
        set_beat(id);
        wb_ready = (wb_valid && fill_ready) ? 0 : wb_allowed;
      end
    end else begin
      fill_valid = 0;
      wb_ready = wb_allowed;
    end
    if (garbage && !fill_valid) begin
      fill_data = helene_stm_tb.tree.random_beat();
      fill_hdr_real = $urandom;
      fill_last = $urandom;
    end
  endfunction

  // FILL BEAT ACCEPTED
  function automatic void fill_accepted();
    int id;
    int beat;
    int level;
    int position;
    bit second;
    logic [31:0] addr;
    int open;
    id = presented_path;
    if (id < 0 || paths[id].state == DROPPED || paths[id].state > FILLING) begin
      helene_stm_tb.sb.fail("bench: fill beat accepted with no path presented");
      return;
    end
    beat = paths[id].sent;
    if (beat == 0) begin
      paths[id].state = FILLING;
      paths[id].no_remap = overflow;
      paths[id].held_by = -1;
      open = 0;
      for (int i = first_live; i < id; i++) begin
        if (paths[i].state >= OPEN && paths[i].state <= EVICTED) begin
          paths[id].held_by = i;
          open++;
        end
      end

      // admission: the model still counts blocks whose slots were freed into the write-back buffer.
      // The beat right after an unannounced path end may be taken before admission and wait in the
      // stash, and the path is then held by the path before it, as it would be at admission.
      if (helene_stm_tb.cycle == unannounced_end + 1) begin
        unannounced_starts++;
      end else begin
        if (open > 1)
          helene_stm_tb.sb.fail($sformatf("path %0d admitted with %0d open paths", id, open));
        if (helene_stm_tb.tree.stash_count() > 8 * helene_stm_tb.sb.slots - 100 + ADMISSION_MARGIN)
          helene_stm_tb.sb.fail($sformatf("path %0d admitted with %0d blocks stored", id, helene_stm_tb.tree.stash_count()));
      end
      if (verbose)
        $display("%0d: path %0d leaf %h fill starts, held by %0d", helene_stm_tb.cycle, id, paths[id].leaf, paths[id].held_by);
    end
    level = 24 - beat / 8;
    position = (beat % 8) / 2;
    second = beat[0];
    if (paths[id].is_real[level][position]) begin
      addr = paths[id].addr[level][position];
      if (!second) begin
        helene_stm_tb.tree.blocks[addr].state = helene_stm_tb.tree.FILLING;
        helene_stm_tb.tree.blocks[addr].held_by = paths[id].held_by;
      end else begin
        helene_stm_tb.tree.blocks[addr].state = helene_stm_tb.tree.STASHED;
        helene_stm_tb.tree.blocks[addr].complete_cycle = helene_stm_tb.cycle;
      end
    end
    paths[id].sent++;
    fill_beats++;
    if (paths[id].sent == paths[id].length)
      fill_ended(id);
  endfunction

  function automatic void fill_ended(int id);
    paths[id].state = OPEN;
    paths[id].fill_end = helene_stm_tb.cycle;
    if (paths[id].last_beat == paths[id].sent - 1 && paths[id].sent % 2 == 0 && paths[id].sent < 200)
      unannounced_end = helene_stm_tb.cycle;
    if (verbose)
      $display("%0d: path %0d fill ends", helene_stm_tb.cycle, id);

    // blocks of buckets that a short path never delivered are lost
    for (int level = 0; level <= 24; level++) begin
      if (paths[id].issued <= 24 - level) begin
        bit [3:0][31:0] got;
        int n;
        n = helene_stm_tb.tree.read(id, level, paths[id].leaf, got);
        paths[id].issued++;
      end
      for (int position = 0; position < 4; position++) begin
        logic [31:0] addr;
        addr = paths[id].addr[level][position];
        if (paths[id].is_real[level][position] && helene_stm_tb.tree.state_of(addr) == helene_stm_tb.tree.READ)
          helene_stm_tb.tree.blocks.delete(addr);
      end
    end

    if (paths[id].kind == DIRECTED)
      return;
    lookups_due.push_back(id);
    lookups_due_cycle.push_back(helene_stm_tb.cycle + $urandom_range(evict_delay));
  endfunction

  // the front end's lookups of one path, in path order
  function automatic void push_lookups();
    int id;
    while (lookups_due.size() > 0 && lookups_due_cycle[0] <= helene_stm_tb.cycle) begin
      id = lookups_due.pop_front();
      void'(lookups_due_cycle.pop_front());
      if (paths[id].state != OPEN)
        continue;
      for (int i = 0; i < probes; i++)
        helene_stm_tb.look.push_probe();
      if (paths[id].kind == DEMAND) begin
        if (paths[id].combined) begin
          helene_stm_tb.look.push(paths[id].target, !paths[id].no_remap, paths[id].new_leaf, 1);
        end else begin
          helene_stm_tb.look.push(paths[id].target, !paths[id].no_remap, paths[id].new_leaf, 0);
          helene_stm_tb.look.push(miss_address(), 0, '0, 1);
        end
      end else begin
        helene_stm_tb.look.push(miss_address(), 0, '0, 1);
      end
    end
  endfunction

  // EVICT LOOKUPS
  function automatic int oldest_open();
    for (int i = first_live; i < path_count; i++)
      if (paths[i].state == OPEN)
        return i;
    return -1;
  endfunction

  function automatic void evict_accepted();
    int id;
    id = oldest_open();
    if (id < 0 || paths[id].fill_end >= helene_stm_tb.cycle) begin
      helene_stm_tb.sb.fail("evict lookup accepted before the last fill beat of its path");
      return;
    end
    for (int i = first_live; i < id; i++)
      if (paths[i].state == EVICTED)
        helene_stm_tb.sb.fail("evict lookup accepted while the previous write-back runs");
    paths[id].state = EVICTING;
    if (verbose)
      $display("%0d: path %0d evict accepted", helene_stm_tb.cycle, id);
  endfunction

  function automatic int evict_answered();
    for (int i = first_live; i < path_count; i++) begin
      if (paths[i].state == EVICTING) begin
        paths[i].state = EVICTED;
        if (verbose)
          $display("%0d: path %0d evict answered", helene_stm_tb.cycle, i);
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void wb_done(int id);
    paths[id].state = DONE;
    if (verbose)
      $display("%0d: path %0d write-back ends", helene_stm_tb.cycle, id);
    if (paths[id].kind == DEMAND)
      targeted.delete(paths[id].target);
    for (int i = id + 1; i < path_count; i++)
      if (paths[i].held_by == id)
        paths[i].held_by = -1;
    helene_stm_tb.tree.release_path(id, paths[id].leaf);
    while (first_live < path_count && (paths[first_live].state == DONE || paths[first_live].state == DROPPED))
      first_live++;
  endfunction

  // RESET OR BIST
  function automatic void abandon();
    for (int i = first_live; i < path_count; i++)
      if (paths[i].state != DONE)
        paths[i].state = DROPPED;
    first_live = path_count;
    targeted.delete();
    lookups_due.delete();
    lookups_due_cycle.delete();
    presented_path = -1;
    fill_valid = 0;
    engine_on = 0;
  endfunction

  // MONITORS AT THE RISING EDGE
  function automatic void monitor();
    bit fill_go;
    bit wb_go;
    fill_go = fill_valid && fill_ready;
    wb_go = wb_valid && wb_ready;
    if (fill_go && wb_go)
      helene_stm_tb.sb.fail("bench: fill and write-back beats in one cycle");
    if (fill_go)
      fill_accepted();

    if (helene_stm_tb.sb.quiet) begin
      wb_hold = 0;
      in_wb = 0;
      return;
    end
    if (wb_hold) begin
      if (!wb_valid || wb_data !== wb_data_hold || {wb_hdr_real, wb_hdr_addr, wb_hdr_leaf, wb_last} !== wb_hdr_hold)
        helene_stm_tb.sb.fail("write-back beat changed before its handshake");
    end
    wb_hold = wb_valid && !wb_ready;
    wb_data_hold = wb_data;
    wb_hdr_hold = {wb_hdr_real, wb_hdr_addr, wb_hdr_leaf, wb_last};

    if (in_wb && wb_ready && !wb_valid)
      bubbles++;
    if (wb_go) begin
      if (verbose && !in_wb)
        $display("%0d: write-back starts", helene_stm_tb.cycle);
      wb_beats++;
      in_wb = !wb_last;
      helene_stm_tb.sb.wb_beat(wb_data, wb_hdr_real, wb_hdr_addr, wb_hdr_leaf, wb_last);
    end
  endfunction

endmodule
