`timescale 1ns/1ps

`define WAIT_UNTIL(condition, limit, what) \
  begin \
    longint waited; \
    waited = 0; \
    while (!(condition)) begin \
      @(posedge clk); \
      waited++; \
      if (waited > (limit)) begin \
        sb.fail($sformatf("timeout after %0d cycles: %s", waited, what)); \
        finish_run(); \
      end \
    end \
  end

module helene_stm_tb;

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] THRESHOLD = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] ERROR = 12'h010;
  localparam logic [11:0] BIST = 12'h014;

  // CLOCKS: hclk is 2.0 ns with a phase that never meets a clk edge
  real period_ns;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  longint cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 0;
    #(0.37);
    forever #(1.0) hclk = ~hclk;
  end

  // DUT PORTS
  logic         lookup_req_valid;
  logic         lookup_req_ready;
  logic [31:0]  lookup_req_addr;
  logic         lookup_req_remap;
  logic [23:0]  lookup_req_leaf;
  logic         lookup_req_evict;
  logic         lookup_rsp_valid;
  logic         lookup_rsp_ready;
  logic         lookup_rsp_hit;
  logic         lookup_rsp_last;
  logic [255:0] lookup_rsp_data;
  logic         lookup_overflow;
  logic         fill_valid;
  logic         fill_ready;
  logic [255:0] fill_data;
  logic         fill_hdr_real;
  logic [31:0]  fill_hdr_addr;
  logic [23:0]  fill_hdr_leaf;
  logic [23:0]  fill_path_leaf;
  logic         fill_last;
  logic         wb_valid;
  logic         wb_ready;
  logic [255:0] wb_data;
  logic         wb_hdr_real;
  logic [31:0]  wb_hdr_addr;
  logic [23:0]  wb_hdr_leaf;
  logic         wb_last;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;
  logic         mbist_en;
  logic         mbist_done;
  logic         mbist_fail;

  assign ahb_hready = ahb_hreadyout;

  helene_stm dut (
    .clk              (clk),
    .hclk             (hclk),
    .rst_n            (rst_n),
    .hresetn          (hresetn),
    .lookup_req_valid (lookup_req_valid),
    .lookup_req_ready (lookup_req_ready),
    .lookup_req_addr  (lookup_req_addr),
    .lookup_req_remap (lookup_req_remap),
    .lookup_req_leaf  (lookup_req_leaf),
    .lookup_req_evict (lookup_req_evict),
    .lookup_rsp_valid (lookup_rsp_valid),
    .lookup_rsp_ready (lookup_rsp_ready),
    .lookup_rsp_hit   (lookup_rsp_hit),
    .lookup_rsp_last  (lookup_rsp_last),
    .lookup_rsp_data  (lookup_rsp_data),
    .lookup_overflow  (lookup_overflow),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_data        (fill_data),
    .fill_hdr_real    (fill_hdr_real),
    .fill_hdr_addr    (fill_hdr_addr),
    .fill_hdr_leaf    (fill_hdr_leaf),
    .fill_path_leaf   (fill_path_leaf),
    .fill_last        (fill_last),
    .wb_valid         (wb_valid),
    .wb_ready         (wb_ready),
    .wb_data          (wb_data),
    .wb_hdr_real      (wb_hdr_real),
    .wb_hdr_addr      (wb_hdr_addr),
    .wb_hdr_leaf      (wb_hdr_leaf),
    .wb_last          (wb_last),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .mbist_en         (mbist_en),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail)
  );

  // BENCH UNITS
  tb_tree tree ();

  tb_scoreboard sb ();

  tb_channel chan (
    .clk            (clk),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .fill_hdr_real  (fill_hdr_real),
    .fill_hdr_addr  (fill_hdr_addr),
    .fill_hdr_leaf  (fill_hdr_leaf),
    .fill_path_leaf (fill_path_leaf),
    .fill_last      (fill_last),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_data        (wb_data),
    .wb_hdr_real    (wb_hdr_real),
    .wb_hdr_addr    (wb_hdr_addr),
    .wb_hdr_leaf    (wb_hdr_leaf),
    .wb_last        (wb_last),
    .overflow       (lookup_overflow)
  );

  tb_lookup look (
    .clk              (clk),
    .lookup_req_valid (lookup_req_valid),
    .lookup_req_ready (lookup_req_ready),
    .lookup_req_addr  (lookup_req_addr),
    .lookup_req_remap (lookup_req_remap),
    .lookup_req_leaf  (lookup_req_leaf),
    .lookup_req_evict (lookup_req_evict),
    .lookup_rsp_valid (lookup_rsp_valid),
    .lookup_rsp_ready (lookup_rsp_ready),
    .lookup_rsp_hit   (lookup_rsp_hit),
    .lookup_rsp_last  (lookup_rsp_last),
    .lookup_rsp_data  (lookup_rsp_data)
  );

  tb_ahb ahb (
    .hclk      (hclk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  tb_bist_fault bist_fault (.clk (clk));

  // PER-CYCLE WORK: monitors at the rising edge, drivers at the falling edge
  bit ready_low;                 // fill_ready and lookup_req_ready must be low
  bit valid_low;                 // wb_valid and lookup_rsp_valid must be low
  bit flag_low;                  // lookup_overflow must be low
  bit reset_low;                 // the other clk outputs with reset value 0 must be low
  bit overflow_seen_high;
  int overflow_falls;
  logic overflow_last;

  initial begin
    rst_n = 0;
    hresetn = 0;
    mbist_en = 0;
    scan_en = 0;
    scan_in = '0;
    ready_low = 0;
    valid_low = 0;
    flag_low = 0;
    reset_low = 0;
    overflow_seen_high = 0;
    overflow_falls = 0;
    overflow_last = 0;
    ready_edges_checked = 0;
    cycle = 0;
    clamp = 0;
    reg_ctrl = 32'h3;
    reg_threshold = '0;
    id_value = '0;
    clear_faults();
  end

  always @(posedge clk) begin
    chan.monitor();
    look.monitor();
    sb.tick(lookup_overflow);
    if (ready_low && (fill_ready || lookup_req_ready))
      sb.fail($sformatf("ready while it must be low (fill_ready %0d, lookup_req_ready %0d)", fill_ready, lookup_req_ready));
    if (valid_low && (wb_valid || lookup_rsp_valid))
      sb.fail($sformatf("valid while it must be low (wb_valid %0d, lookup_rsp_valid %0d)", wb_valid, lookup_rsp_valid));
    if (flag_low && lookup_overflow !== 1'b0)
      sb.fail("lookup_overflow high in reset");
    if (reset_low && {lookup_rsp_hit, lookup_rsp_last, wb_hdr_real, wb_last, mbist_done, mbist_fail} !== 6'b0)
      sb.fail($sformatf("outputs with reset value 0 in reset: rsp_hit %b rsp_last %b wb_hdr_real %b wb_last %b mbist_done %b mbist_fail %b",
                        lookup_rsp_hit, lookup_rsp_last, wb_hdr_real, wb_last, mbist_done, mbist_fail));
    if (lookup_overflow === 1'b1)
      overflow_seen_high = 1;
    if (overflow_last === 1'b1 && lookup_overflow === 1'b0)
      overflow_falls++;
    overflow_last = lookup_overflow;
  end

  always @(negedge clk) begin
    cycle++;
    chan.drive();
    look.drive();
  end

  // RUN CONTROL
  string test;
  int seed;
  int clamp;
  logic [31:0] reg_ctrl;
  logic [31:0] reg_threshold;
  logic [31:0] id_value;

  function automatic void finish_run();
    $display("fill_ready edge judged after %0d core resets", ready_edges_checked);
    if (sb.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", sb.errors, test);
    $finish;
  endfunction

  initial begin
    longint limit;
    #(1.0);
    limit = test == "bist" ? 250000 : 100000;   // the bist run also holds the short BIST cases
    while (cycle < limit)
      @(posedge clk);
    sb.fail("watchdog: run did not finish");
    finish_run();
  end

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // RESETS
  task automatic abandon_traffic();
    sb.quiet = 1;
    chan.abandon();
    look.abandon();
    tree.drop_outside_tree();
    sb.clear();
    chan.in_wb = 0;
    chan.wb_hold = 0;
  endtask

  task automatic power_on();
    cycles(20);
    #(0.3 * period_ns);
    hresetn = 1;
    rst_n = 1;
    fork
      check_ready_edge("the power-on reset");
    join_none
    repeat (4) @(posedge hclk);
    startup();
  endtask

  // READY EDGE AFTER A CORE RESET
  // The interface bounds the wait for the first fill transfer after rst_n at 73 cycles, with the
  // rewrite of every index row before it. The specification's section "Resets" counts it from the
  // first edge that samples rst_n high (edge 0): synchronizer 2, reset pipeline to the banks 3,
  // rewrite of the 64 rows 64, ready path 3, so the transfer is taken at edge 72, or at edge 73 when
  // the synchronizer misses the first edge. fill_ready is sampled at every edge from edge 0 and must
  // first be high at edge 72 or 73. A new reset or mbist_en before then ends the check with nothing
  // to judge, since the bound then counts from their own ends. Called just after the release, while
  // the clock is low.
  int ready_edges_checked;
  task automatic check_ready_edge(string what);
    int edge_number;
    edge_number = 0;
    @(posedge clk);
    while (fill_ready !== 1'b1) begin
      if (edge_number == 73) begin
        sb.fail($sformatf("after %s: fill_ready still low at edge 73", what));
        return;
      end
      @(posedge clk);
      if (rst_n !== 1'b1 || mbist_en !== 1'b0)
        return;
      edge_number++;
    end
    ready_edges_checked++;
    if (edge_number < 72)
      sb.fail($sformatf("after %s: fill_ready first high at edge %0d, expected edge 72 or 73", what,
                        edge_number));
  endtask

  task automatic startup();
    ahb.read(ID, id_value);
    if (id_value[31:8] !== 24'h53544D)
      sb.fail($sformatf("ID reads %h", id_value));
    sb.slots = id_value[7:0];
    if (sb.slots < 20 || sb.slots > 32)
      sb.fail($sformatf("ID gives %0d slots per bank", sb.slots));
    clamp = 8 * sb.slots - 102;
    reg_ctrl = 32'h3;
    reg_threshold = clamp;
    sb.threshold = clamp;
    sb.overflow_en = 1;
    wait_synced();
    sb.quiet = 0;
    chan.drive_on = 1;
    look.drive_on = 1;
  endtask

  task automatic wait_synced();
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      ahb.read(STATUS, status);
      if (status[17])
        return;
    end
    sb.fail("STATUS.config_synced never set");
    finish_run();
  endtask

  // rst_n alone for length cycles; fill, lookup and register access are offered from the first cycle after.
  // The fill is the engine's next path, or a directed path on leaf that leaves blocks in the stash.
  // core_reset_release returns at the release; core_reset then reads every register.
  task automatic core_reset_release(int length, bit directed, logic [23:0] leaf);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 0;
    abandon_traffic();
    #(3.0 * period_ns);
    ready_low = 1;
    valid_low = 1;
    flag_low = 1;
    reset_low = 1;
    sb.quiet = 0;
    look.push(chan.miss_address(), 0, '0, 0);
    if (directed) begin
      void'(add_stuck_blocks(leaf, 8));
      void'(directed_path(leaf));
      evict_now();
    end else begin
      if (chan.engine_limit <= chan.engine_created)
        chan.engine_limit = chan.engine_created + 1;
      chan.engine_on = 1;
    end
    #((length - 3) * period_ns);
    ready_low = 0;
    valid_low = 0;
    flag_low = 0;
    reset_low = 0;
    rst_n = 1;
    fork
      check_ready_edge($sformatf("rst_n for %0d cycles", length));
    join_none
  endtask

  task automatic core_reset(int length, bit directed, logic [23:0] leaf);
    core_reset_release(length, directed, leaf);
    read_registers(0);
  endtask

  // hresetn alone for 8 hclk cycles, released so that the next AHB address phase is the first hclk cycle after
  task automatic fabric_reset();
    sb.flag_check_enable = 0;
    @(posedge hclk);
    #(0.2);
    hresetn = 0;
    #(12.0 * period_ns);
    ready_low = 1;
    @(posedge hclk);
    repeat (7) @(posedge hclk);
    #(0.2);
    ready_low = 0;
    hresetn = 1;
    reg_ctrl = 32'h3;
    reg_threshold = clamp;
    sb.threshold = clamp;
    sb.overflow_en = 1;
    read_registers(1);
  endtask

  // every register; STATUS only for its synchronization and BIST bits
  task automatic read_registers(bit first_cycle);
    logic [31:0] value;
    ahb.wait_allowed = first_cycle;
    ahb.read(ID, value);
    if (value !== id_value)
      sb.fail($sformatf("ID reads %h after reset%s", value, first_cycle ? " in the first cycle" : ""));
    ahb.check(CTRL, 32'h3, reg_ctrl, "CTRL");
    ahb.check(THRESHOLD, 32'h1FF, reg_threshold, "THRESHOLD");
    ahb.check(ERROR, 32'h7, 32'h0, "ERROR");
    ahb.check(BIST, 32'hFFFF, 32'h0, "BIST");
    wait_synced();
    ahb.check(STATUS, 32'h000C_0000, 32'h0, "STATUS BIST bits");
  endtask

  task automatic write_threshold(int value);
    ahb.write(THRESHOLD, value);
    reg_threshold = (value > clamp) ? clamp : value;
  endtask

  task automatic write_ctrl(logic [1:0] value);
    ahb.write(CTRL, {30'b0, value});
    reg_ctrl = {30'b0, value};
  endtask

  // core copy of the configuration follows the registers some cycles after a write
  task automatic settle_config();
    cycles(60);
    sb.threshold = reg_threshold;
    sb.overflow_en = reg_ctrl[0];
  endtask

  // TRAFFIC HELPERS
  task automatic run_paths(int count, int limit);
    int target;
    target = chan.done_count() + count;
    chan.engine_limit = chan.engine_created + count;
    chan.engine_on = 1;
    `WAIT_UNTIL(chan.done_count() >= target && chan.idle() && look.idle(), limit, "paths of the engine")
    chan.engine_on = 0;
  endtask

  task automatic drain(int limit);
    `WAIT_UNTIL(chan.idle() && look.idle(), limit, "drain")
  endtask

  task automatic evict_now();
    look.push(chan.miss_address(), 0, '0, 1);
  endtask

  // a directed path; the test sends its lookups
  function automatic int directed_path(logic [23:0] leaf);
    int id;
    id = chan.new_path(chan.DIRECTED, leaf, '0);
    chan.paths[id].wait_idle = 1;
    return id;
  endfunction

  task automatic directed_access(logic [23:0] leaf, int limit);
    int id;
    id = directed_path(leaf);
    `WAIT_UNTIL(chan.paths[id].state == chan.OPEN, limit, "directed fill")
    evict_now();
    `WAIT_UNTIL(chan.paths[id].state == chan.DONE, limit, "directed write-back")
  endtask

  // INDEX SETS: the specification's hash, so that a test can choose the set of every address
  function automatic logic [5:0] index_set(logic [31:0] addr);
    return addr[5:0] ^ addr[11:6] ^ addr[17:12] ^ addr[23:18] ^ addr[29:24] ^ {4'b0000, addr[31:30]};
  endfunction

  function automatic logic [31:0] address_in_set(logic [5:0] set);
    logic [31:0] addr;
    do begin
      addr = ($urandom % 32'hEFFF_0000) + 32'h100;
      addr[5:0] = addr[5:0] ^ index_set(addr) ^ set;
    end while (!chan.claim_address(addr));
    return addr;
  endfunction

  // count new blocks in the empty buckets below the root of a path, with leaves that match it only at the root
  function automatic int add_stuck_blocks(logic [23:0] path_leaf, int count, bit low_sets = 0);
    int made;
    made = 0;
    for (int level = 24; level >= 1 && made < count; level--) begin
      for (int k = 0; k < 4 && made < count; k++) begin
        logic [23:0] leaf;
        leaf = $urandom;
        leaf[23] = ~path_leaf[23];
        if (tree.create(low_sets ? address_in_set(6'($urandom_range(31))) : chan.fresh_address(), leaf, level, path_leaf))
          made++;
      end
    end
    return made;
  endfunction

  // blocks on their own leaf, one per bucket of a path
  function automatic int add_path_blocks(logic [23:0] path_leaf, int per_bucket, int from_level);
    int made;
    made = 0;
    for (int level = 24; level >= from_level; level--)
      for (int k = 0; k < per_bucket; k++)
        if (tree.create(chan.fresh_address(), path_leaf, level, path_leaf))
          made++;
    return made;
  endfunction

  // stuck blocks through one path until the persistent occupancy reaches target
  task automatic raise_persistent(int target, logic [23:0] leaf);
    for (int round = 0; round < 8 && sb.persistent < target; round++) begin
      int count;
      count = (target - sb.persistent > 96) ? 96 : target - sb.persistent;
      void'(add_stuck_blocks(leaf, count, 1));
      directed_access(leaf, 4000);
    end
    if (sb.persistent != target)
      sb.fail($sformatf("bench: persistent occupancy %0d, wanted %0d", sb.persistent, target));
  endtask

  // Blocks of 16 in a row share an index set in the upper half, so each bank takes two of a set in
  // succession: the second rebuilds the first one's way from its slot flops. phase shifts the pairs.
  function automatic int add_paired_blocks(logic [23:0] path_leaf, int from_level, int phase);
    int made;
    made = 0;
    for (int level = 24; level >= from_level; level--)
      for (int k = 0; k < 4; k++)
        if (tree.create(address_in_set(6'(32 + ((4 * (24 - level) + k + phase) / 16) % 32)), path_leaf, level, path_leaf))
          made++;
    return made;
  endfunction

  task automatic lookup_stash();
    logic [31:0] list[$];
    tree.stashed_list(list);
    foreach (list[i])
      look.push(list[i], 0, '0, 0);
    `WAIT_UNTIL(look.idle(), 20000, "lookups of the stash")
  endtask

  // A remap lookup of every stored block, so that every slot takes a remap: the new leaf differs
  // from the old one at level 24 alone, which leaves 4 blocks of the path on its leaf for the leaf
  // bucket. Every hit after the first sets error REMAP.
  task automatic remap_stash(logic [23:0] path_leaf);
    logic [31:0] list[$];
    int kept;
    kept = 0;
    tree.stashed_list(list);
    foreach (list[i]) begin
      if (tree.blocks[list[i]].leaf == path_leaf && kept < 4)
        kept++;
      else
        look.push(list[i], 1, tree.blocks[list[i]].leaf ^ 24'h1, 0);
    end
    `WAIT_UNTIL(look.idle(), 20000, "remap lookups of the stash")
  endtask

  // NO BLOCK LOST: every stashed block hits, and the occupancy register agrees after the last write-back
  task automatic final_sweep();
    logic [31:0] list[$];
    logic [31:0] status;
    drain(20000);
    tree.stashed_list(list);
    foreach (list[i])
      look.push(list[i], 0, '0, 0);
    for (int i = 0; i < 8; i++)
      look.push_probe();
    drain(20000);
    if (list.size() != tree.stash_count())
      sb.fail("bench: stash model has blocks still arriving at the end");
    if (sb.write_backs > 0) begin
      cycles(100);
      ahb.read(STATUS, status);
      if (status[8:0] != sb.persistent)
        sb.fail($sformatf("STATUS occupancy %0d, expected %0d", status[8:0], sb.persistent));
    end
    if (tree.lost_on_overwrite != 0)
      sb.fail($sformatf("bench: %0d blocks overwritten in memory", tree.lost_on_overwrite));
    $display("stash holds %0d blocks, %0d in memory, %0d lookups answered (%0d hits)",
             list.size(), tree.count_state(tree.IN_TREE), look.answered, look.hits);
  endtask

  task automatic print_traffic();
    $display("paths %0d, write-backs %0d, fill beats %0d, write-back beats %0d, cycles %0d",
             chan.done_count(), sb.write_backs, chan.fill_beats, chan.wb_beats, cycle);
  endtask

  // TESTS
  task automatic test_workload();
    int warm;
    int count;
    longint span;
    int placed;
    realtime idle_start;
    chan.leaf_mode = 1;
    placed = chan.populate(600, 12);
    chan.background_on = 1;
    chan.combined_pct = 100;
    chan.stash_target_pct = 10;
    sb.flag_check_enable = 1;
    look.ready_wait_limit = 8;
    run_paths(44, 40000);
    warm = 8;
    count = sb.wb_end_cycle.size() - warm;
    span = sb.wb_end_cycle[sb.wb_end_cycle.size() - 1] - sb.wb_end_cycle[warm - 1];
    $display("blocks placed %0d, registry %0d", placed, tree.blocks.size());
    print_traffic();
    $display("FIGURE cycles_per_access %0d", (span + count - 1) / count);
    $display("FIGURE wb_bubbles %0d", chan.bubbles);
    $display("FIGURE load_start_ns %0d", longint'(sb.wb_end_time[warm - 1]));
    $display("FIGURE load_end_ns %0d", longint'(sb.wb_end_time[warm - 1 + 8]));
    final_sweep();

    // IDLE WINDOW: no traffic and every input steady, once the banks' clock gates have closed
    chan.drive_on = 0;
    look.drive_on = 0;
    cycles(100);
    idle_start = $realtime;
    cycles(1200);
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    chan.drive_on = 1;
    look.drive_on = 1;
  endtask

  task automatic lookup_round(int count, int long_idle_every);
    logic [31:0] list[$];
    tree.stashed_list(list);
    for (int i = 0; i < count; i++) begin
      logic [31:0] addr;
      if (i % long_idle_every == 0)
        cycles(300 + $urandom_range(3));
      else
        cycles($urandom_range(2, 30));
      if (list.size() > 0 && $urandom_range(1) == 1)
        addr = list[$urandom_range(list.size() - 1)];
      else
        addr = chan.miss_address();
      look.push(addr, 0, '0, 0);
      `WAIT_UNTIL(look.idle(), 200, "uncontended lookup")
    end
  endtask

  task automatic test_lookup();
    int id;
    chan.leaf_mode = 1;
    void'(chan.populate(300, 8));
    sb.flag_check_enable = 1;
    run_paths(3, 6000);
    id = directed_path(24'h00F00F);
    void'(add_path_blocks(24'h00F00F, 2, 1));
    `WAIT_UNTIL(chan.paths[id].state == chan.OPEN, 3000, "directed fill")
    look.measure = 1;
    lookup_round(24, 6);
    write_ctrl(2'b01);
    cycles(40);
    lookup_round(8, 4);
    write_ctrl(2'b11);
    cycles(40);
    look.measure = 0;
    evict_now();
    drain(3000);
    look.measure = 1;
    lookup_round(12, 3);
    look.measure = 0;
    lookup_meets_fill();
    blocked_kinds();
    $display("lookups measured %0d", look.measured);
    $display("FIGURE lookup_cycles %0d", look.worst_latency);
    if (look.worst_latency > 9)
      sb.fail($sformatf("uncontended lookup took %0d cycles", look.worst_latency));
    final_sweep();
  endtask

  // LOOKUPS THAT MEET THEIR BLOCK'S FILL
  // The second fill beat of the block one edge before the request handshake gives a hit, at the same
  // edge either outcome, one edge after a miss. The scoreboard judges each answer, and each of the
  // three cases must occur.
  task automatic lookup_meets_fill();
    int seen[3];
    seen = '{0, 0, 0};
    for (int round = 0; round < 6 && (seen[0] == 0 || seen[1] == 0 || seen[2] == 0); round++) begin
      logic [23:0] leaf;
      int id;
      leaf = $urandom;
      void'(add_path_blocks(leaf, 4, 1));
      id = directed_path(leaf);
      while (chan.paths[id].state < chan.OPEN) begin
        int beat;
        int level;
        int position;
        logic [31:0] addr;
        longint offset;
        cycles(1 + $urandom_range(2));
        beat = chan.paths[id].sent + $urandom_range(3);
        level = 24 - beat / 8;
        position = (beat % 8) / 2;
        if (chan.paths[id].state != chan.FILLING || beat >= 200 || !look.idle())
          continue;
        if (!chan.paths[id].is_real[level][position])
          continue;
        addr = chan.paths[id].addr[level][position];
        look.push(addr, 0, '0, 0);
        `WAIT_UNTIL(look.idle() && tree.state_of(addr) == tree.STASHED, 200, "lookup of an arriving block")
        offset = tree.blocks[addr].complete_cycle - look.request_cycle;
        if (offset >= -1 && offset <= 1)
          seen[offset + 1]++;
      end
      evict_now();
      `WAIT_UNTIL(chan.paths[id].state == chan.DONE, 3000, "path of the lookups that meet its fill")
    end
    $display("second fill beat one edge before, at and one edge after the lookup: %0d, %0d, %0d", seen[0], seen[1], seen[2]);
    if (seen[0] == 0 || seen[1] == 0 || seen[2] == 0)
      sb.fail("bench: a lookup did not meet its block's second fill beat in every neighbouring edge");
  endtask

  // EVICT AND REMAP LOOKUPS AT THE EDGES OF THEIR BLOCKING
  // Evict lookups are offered in the last beats of their path's fill, the second one also while the
  // first write-back ends, and the channel judges each evict handshake. A remap lookup of a
  // candidate follows the first evict lookup at once. Taken inside the select loop, it would change
  // the candidate's leaf before its write-back, which the scoreboard sees in the header.
  task automatic blocked_kinds();
    for (int round = 0; round < 4; round++) begin
      logic [23:0] leaf_a;
      logic [23:0] leaf_b;
      logic [31:0] list[$];
      int first;
      int second;
      leaf_a = $urandom;
      leaf_b = leaf_a ^ 24'h800000;
      void'(add_path_blocks(leaf_a, 2, 1));
      void'(add_path_blocks(leaf_b, 2, 1));
      first = directed_path(leaf_a);
      `WAIT_UNTIL(chan.paths[first].sent >= 196 + round, 3000, "end of the first fill")
      evict_now();
      tree.stashed_list(list);
      foreach (list[i]) begin
        if (tree.blocks[list[i]].leaf == leaf_a) begin
          look.push(list[i], 1, leaf_a ^ 24'h1, 0);
          break;
        end
      end
      second = chan.new_path(chan.DIRECTED, leaf_b, '0);
      `WAIT_UNTIL(chan.paths[second].sent >= 192 + 2 * round, 3000, "end of the second fill")
      evict_now();
      `WAIT_UNTIL(chan.paths[second].state == chan.DONE, 3000, "second write-back")
    end
  endtask

  // FAULTS IN THE MACRO MODELS: one read bit stuck in every data macro and in every index macro
  function automatic void clear_faults();
    fakeram7_64x256_faults::stuck_mask = '0;
    fakeram7_64x256_faults::stuck_value = '0;
    fakeram7_64x28_faults::stuck_mask = '0;
    fakeram7_64x28_faults::stuck_value = '0;
  endfunction

  function automatic void set_faults(int data_bit, int index_bit);
    clear_faults();
    fakeram7_64x256_faults::stuck_mask[data_bit] = 1'b1;
    fakeram7_64x256_faults::stuck_value[data_bit] = 1'($urandom_range(1));
    fakeram7_64x28_faults::stuck_mask[index_bit] = 1'b1;
    fakeram7_64x28_faults::stuck_value[index_bit] = 1'($urandom_range(1));
  endfunction

  // BIST: traffic stops, the macros fail as expected, the stash is empty after
  task automatic run_bist(logic [15:0] expected, output int bist_cycles);
    logic [31:0] status;
    longint start;
    @(posedge clk);
    #(0.41 * period_ns);
    mbist_en = 1;
    abandon_traffic();
    start = cycle;
    #(4.0 * period_ns);
    ready_low = 1;
    valid_low = 1;
    sb.quiet = 0;
    `WAIT_UNTIL(mbist_done === 1'b1, 5000, "mbist_done")
    bist_cycles = int'(cycle - start);
    if (mbist_fail !== (|expected))
      sb.fail($sformatf("mbist_fail %0d, expected %0d", mbist_fail, |expected));
    for (int i = 0; i < 50; i++) begin
      ahb.read(STATUS, status);
      if (status[18])
        break;
    end
    if (!status[18] || status[19] !== (|expected))
      sb.fail($sformatf("STATUS after BIST reads %h", status));
    ahb.check(BIST, 32'hFFFF, expected, "BIST");
    cycles(20);
    if (mbist_done !== 1'b1)
      sb.fail("mbist_done fell while mbist_en is high");
    clear_faults();
    #(0.3 * period_ns);
    mbist_en = 0;
    ready_low = 0;
    valid_low = 0;
  endtask

  task automatic test_bist();
    int id;
    int bist_cycles;
    logic [31:0] old_blocks[$];
    chan.leaf_mode = 1;
    void'(chan.populate(300, 10));
    run_paths(3, 6000);
    id = directed_path(24'h80F00F);
    void'(add_path_blocks(24'h80F00F, 2, 2));
    `WAIT_UNTIL(chan.paths[id].state == chan.OPEN, 3000, "directed fill")
    tree.stashed_list(old_blocks);
    if (old_blocks.size() == 0)
      sb.fail("bench: nothing in the stash before BIST");
    run_bist(16'h0000, bist_cycles);
    $display("FIGURE mbist_cycles %0d", bist_cycles);

    // BIST cut short: no result, the register keeps the last one, the stash is empty
    @(posedge clk);
    #(0.41 * period_ns);
    mbist_en = 1;
    abandon_traffic();
    #(4.0 * period_ns);
    ready_low = 1;
    valid_low = 1;
    sb.quiet = 0;
    cycles(400);
    if (mbist_done !== 1'b0)
      sb.fail("mbist_done after 400 cycles");
    #(0.3 * period_ns);
    mbist_en = 0;
    ready_low = 0;
    valid_low = 0;
    cycles(10);
    ahb.check(BIST, 32'hFFFF, 32'h0, "BIST after an aborted run");
    if (mbist_done !== 1'b0)
      sb.fail("mbist_done high after an aborted run");

    // A stuck bit in one byte of the data word and in one of the four groups of the index word,
    // group by group: every macro must fail in every run.
    for (int group = 0; group < 32; group++) begin
      cycles(100);
      set_faults(8 * group + $urandom_range(7), 7 * (group % 4) + $urandom_range(6));
      run_bist(16'hFFFF, bist_cycles);
    end

    // an aborted run keeps the failing result, and both resets clear it
    cycles(100);
    @(posedge clk);
    #(0.41 * period_ns);
    mbist_en = 1;
    abandon_traffic();
    #(4.0 * period_ns);
    ready_low = 1;
    valid_low = 1;
    sb.quiet = 0;
    cycles(300);
    #(0.3 * period_ns);
    mbist_en = 0;
    ready_low = 0;
    valid_low = 0;
    cycles(10);
    ahb.check(BIST, 32'hFFFF, 32'hFFFF, "BIST after an aborted run that followed a failing one");
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 0;
    abandon_traffic();
    @(posedge hclk);
    #(0.2);
    hresetn = 0;
    #(4.0 * period_ns);
    ready_low = 1;
    valid_low = 1;
    sb.quiet = 0;
    repeat (10) @(posedge hclk);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1;
    ready_low = 0;
    valid_low = 0;
    @(posedge hclk);
    #(0.2);
    hresetn = 1;
    reg_ctrl = 32'h3;
    reg_threshold = clamp;
    sb.threshold = clamp;
    sb.overflow_en = 1;
    read_registers(1);
    run_bist(16'h0000, bist_cycles);

    foreach (old_blocks[i])
      look.push(old_blocks[i], 0, '0, 0);
    drain(4000);
    run_paths(4, 6000);
    final_sweep();
  endtask

  task automatic test_bist_traffic();
    int bist_cycles;
    chan.leaf_mode = 1;
    void'(chan.populate(400, 10));
    chan.combined_pct = 50;
    chan.probes = 1;
    run_paths(3, 6000);
    chan.engine_limit = chan.engine_created + 6;
    chan.engine_on = 1;
    cycles($urandom_range(300, 700));
    run_bist(16'h0000, bist_cycles);
    $display("BIST in traffic took %0d cycles", bist_cycles);
    run_paths(5, 8000);
    final_sweep();
  endtask

  // random AHB traffic while paths run
  task automatic random_registers(int count);
    for (int i = 0; i < count; i++) begin
      logic [31:0] value;
      case ($urandom_range(3))
        0: write_threshold($urandom_range(0, 511));
        1: write_ctrl(2'($urandom_range(1, 3)));
        2: ahb.read(STATUS, value);
        default: ahb.read(ERROR, value);
      endcase
      repeat ($urandom_range(1, 20)) @(posedge hclk);
    end
  endtask

  // a path that leaves blocks in the stash, then the overflow flag against the core's threshold
  task automatic check_flag(bit expected, string where);
    cycles(40);
    if (lookup_overflow !== expected)
      sb.fail($sformatf("%s: lookup_overflow %0d, expected %0d (persistent %0d)", where, lookup_overflow, expected, sb.persistent));
  endtask

  task automatic test_resets();
    logic [23:0] leaf;
    int rewrite_gaps[4] = '{4, 24, 44, 58};
    chan.leaf_mode = 1;
    void'(chan.populate(400, 10));
    chan.combined_pct = 50;
    chan.background_on = 1;

    // random start state, then rst_n alone in mid-traffic, three times
    for (int round = 0; round < 3; round++) begin
      chan.engine_limit = chan.engine_created + 4;
      chan.engine_on = 1;
      fork
        random_registers(6);
        cycles($urandom_range(200, 900));
      join
      sb.flag_check_enable = 0;
      core_reset(16, 0, '0);
      settle_config();
      run_paths(2, 6000);
    end

    // rst_n again while the banks rewrite their index rows after the previous one, at four points of
    // the rewrite; the rewrite starts again at row 0, so fill_ready comes at the same edge as before
    foreach (rewrite_gaps[i]) begin
      int judged;
      core_reset_release(16, 0, '0);
      cycles(rewrite_gaps[i]);
      judged = ready_edges_checked;
      core_reset_release(16, 0, '0);
      cycles(80);
      if (ready_edges_checked != judged + 1)
        sb.fail($sformatf("bench: fill_ready edge not judged after rst_n %0d cycles into the rewrite",
                          rewrite_gaps[i]));
      read_registers(0);
      settle_config();
      run_paths(1, 6000);
    end

    // both resets, overlapping at random
    chan.engine_limit = chan.engine_created + 3;
    chan.engine_on = 1;
    cycles($urandom_range(200, 600));
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 0;
    abandon_traffic();
    #(4.0 * period_ns);
    ready_low = 1;
    cycles($urandom_range(0, 6));
    @(posedge hclk);
    #(0.2);
    hresetn = 0;
    valid_low = 1;
    sb.quiet = 0;
    chan.engine_on = 1;
    look.push(chan.miss_address(), 0, '0, 0);
    repeat (8) @(posedge hclk);
    cycles($urandom_range(0, 10));
    #(0.3 * period_ns);
    rst_n = 1;
    ready_low = 0;
    valid_low = 0;
    @(posedge hclk);
    #(0.2);
    hresetn = 1;
    reg_ctrl = 32'h3;
    reg_threshold = clamp;
    sb.threshold = clamp;
    sb.overflow_en = 1;
    read_registers(1);
    run_paths(3, 6000);
    drain(6000);

    // rst_n swept over the register transfer; the core must hold the resent threshold
    chan.engine_on = 0;
    leaf = 24'h5A5A5A;
    for (int delay = 0; delay < 16; delay++) begin
      bit low;
      low = delay[0];
      write_threshold(low ? 0 : clamp);
      cycles(delay);
      core_reset(16, 1, leaf);
      drain(3000);
      sb.threshold = reg_threshold;
      if (sb.persistent == 0)
        sb.fail("bench: no block stayed in the stash");
      check_flag(low, $sformatf("rst_n %0d cycles after a threshold write", delay));
    end
    write_threshold(clamp);
    settle_config();
    sb.flag_check_enable = 1;
    run_paths(3, 6000);
    final_sweep();
  endtask

  task automatic test_fabric_reset();
    logic [23:0] leaf;
    chan.leaf_mode = 2;
    chan.stash_target_pct = 0;
    void'(chan.populate(400, 10));
    chan.combined_pct = 50;

    // blocks that stay in the stash, which hresetn must keep
    leaf = 24'h3C3C3C;
    void'(add_stuck_blocks(leaf, 10));
    directed_access(leaf, 3000);
    if (sb.persistent == 0)
      sb.fail("bench: no block stayed in the stash");

    // hresetn alone in mid-traffic: traffic pauses and resumes, the stash keeps its blocks
    for (int round = 0; round < 2; round++) begin
      chan.engine_limit = chan.engine_created + 4;
      chan.engine_on = 1;
      cycles($urandom_range(200, 900));
      fabric_reset();
      drain(8000);
      sb.flag_check_enable = 1;
    end
    chan.engine_on = 0;
    final_sweep();

    // traffic may have placed those blocks: stuck blocks again for the sweep, which runs without traffic
    void'(add_stuck_blocks(leaf, 10));
    directed_access(leaf, 3000);
    if (sb.persistent == 0)
      sb.fail("bench: no block stayed in the stash");

    // hresetn swept over the register transfer of a threshold write
    for (int delay = 0; delay < 24; delay++) begin
      write_threshold(delay[0] ? 0 : clamp - 1);
      cycles(delay);
      fabric_reset();
      check_flag(0, $sformatf("hresetn %0d cycles after a threshold write", delay));
      write_threshold(0);
      settle_config();
      check_flag(1, "threshold write after hresetn");
      write_threshold(clamp);
      settle_config();
      check_flag(0, "threshold restored");
    end
    run_paths(3, 6000);
    final_sweep();
  endtask

  // many addresses of few patterns: whatever the bank's hash, some share a set
  task automatic test_conflict();
    logic [23:0] leaves[3];
    int id[3];
    leaves[0] = 24'h123456;
    leaves[1] = 24'h923456;
    leaves[2] = 24'h12B456;
    for (int p = 0; p < 3; p++) begin
      int n;
      n = 0;
      for (int level = 24; level >= 1; level--) begin
        for (int k = 0; k < 4; k++) begin
          logic [31:0] addr;
          logic [23:0] leaf;
          int i;
          i = n + 100 * p;
          case (p)
            0: addr = 32'h0001_0000 * (i + 1) + 32'h40;
            1: addr = 32'h0000_0040 * (i + 1) + 32'h4000_0000;
            default: addr = {8'(i + 1), 8'h5A, 8'(i * 7), 8'h00};
          endcase
          leaf = leaves[p];
          leaf[7:0] = $urandom;
          leaf = (k == 0) ? leaves[p] : leaf;
          if (chan.claim_address(addr) && tree.create(addr, leaf, level, leaves[p]))
            n++;
        end
      end
    end
    chan.probes = 0;
    for (int p = 0; p < 3; p++) begin
      logic [31:0] list[$];
      id[p] = chan.new_path(chan.DIRECTED, leaves[p], '0);
      `WAIT_UNTIL(chan.paths[id[p]].state == chan.OPEN, 12000, "conflict fill")
      tree.stashed_list(list);
      foreach (list[i])
        if (tree.blocks[list[i]].held_by < 0) begin
          look.push(list[i], 0, '0, 0);
          look.push(list[i] ^ 32'h0000_0040, 0, '0, 0);
          look.push(list[i] ^ 32'h0100_0000, 0, '0, 0);
        end
      evict_now();
    end
    drain(20000);
    chan.leaf_mode = 0;
    chan.probes = 2;
    run_paths(4, 8000);
    final_sweep();
    chan.probes = 0;
    test_deep_slots();
    final_sweep();
    core_reset(16, 0, '0);
    drain(3000);
    test_slot_reuse();
    final_sweep();
  endtask

  // The highest slot of a full bank keeps its block while blocks of its index set arrive in that
  // bank, so that the index row of that set is rebuilt around it. From an empty stash:
  // 8 * SLOTS - 200 stuck blocks, path e of 100 blocks, then path f, whose blocks are held, fills
  // all slots but four before e's evict lookup. The banks that are full took one of f's last blocks
  // in their highest slot. Path g, held behind f, brings a round of eight blocks (one per bank) in
  // the index set of each of f's last 12 blocks, and every stored block is looked up before f's
  // write-back. Buckets of g's shallow levels may hold blocks from earlier paths, so fewer rounds
  // can be made.
  task automatic test_slot_reuse();
    logic [23:0] leaf_t;
    logic [23:0] leaf_e;
    logic [23:0] leaf_f;
    logic [23:0] leaf_g;
    logic [5:0] sets[12];
    int e;
    int f;
    int g;
    int made;
    leaf_t = 24'h1B2C3D;
    leaf_e = 24'h3D4E5F;
    leaf_f = 24'hC6A5B4;
    leaf_g = 24'h7A1E93;
    look.ready_wait_limit = 8;
    raise_persistent(8 * sb.slots - 200, leaf_t);

    void'(add_path_blocks(leaf_e, 4, 1));
    e = directed_path(leaf_e);
    `WAIT_UNTIL(chan.paths[e].state == chan.OPEN, 4000, "path before the full stash")
    void'(add_path_blocks(leaf_f, 4, 1));
    f = chan.new_path(chan.DIRECTED, leaf_f, '0);
    `WAIT_UNTIL(chan.paths[f].sent >= 192, 4000, "held blocks up to the full stash")
    cycles(20);
    if (tree.stash_count() != 8 * sb.slots - 4)
      sb.fail($sformatf("bench: stash holds %0d blocks, not all slots but four", tree.stash_count()));
    evict_now();
    `WAIT_UNTIL(chan.paths[e].state == chan.DONE && chan.paths[f].state == chan.OPEN, 4000, "write-back beside a full stash")

    // f's last blocks in fill order: 4 per bucket, level 1 last
    for (int m = 0; m < 12; m++)
      sets[m] = index_set(chan.paths[f].addr[1 + m / 4][3 - m % 4]);
    made = 0;
    for (int level = 24; level >= 1; level--)
      for (int k = 0; k < 4; k++)
        if (tree.create(address_in_set(sets[(made / 8) % 12]), leaf_g, level, leaf_g))
          made++;
    g = chan.new_path(chan.DIRECTED, leaf_g, '0);
    `WAIT_UNTIL(chan.paths[g].sent >= 192, 4000, "blocks in the index sets of the highest slots")
    cycles(20);
    lookup_stash();
    evict_now();
    `WAIT_UNTIL(chan.paths[f].state == chan.DONE, 4000, "write-back of the full banks")
    evict_now();
    `WAIT_UNTIL(chan.paths[g].state == chan.DONE, 4000, "write-back of the index set blocks")
    if (made < 64)
      sb.fail($sformatf("bench: only %0d blocks made in the index sets, fewer than eight rounds", made));
    look.ready_wait_limit = 0;
  endtask

  // The stash runs near full, so that the highest slots of every bank are used. Stuck blocks use the
  // lower 32 index sets and the deep blocks the upper 32, in pairs per bank (see add_paired_blocks).
  task automatic test_deep_slots();
    logic [23:0] leaf_s;
    logic [23:0] leaf_a;
    logic [23:0] leaf_b;
    logic [23:0] leaf_c;
    int a;
    int b;
    int c;
    int made;
    int present;
    leaf_s = 24'h2D5A3C;
    look.ready_wait_limit = 8;

    // held blocks in the high slots: path b shares levels 0 to 3 with path a, and its blocks of
    // levels 24 to 4 arrive before a's evict lookup
    for (int round = 0; round < 2; round++) begin
      leaf_a = 24'h5C3A5E ^ 24'(round << 21);
      leaf_b = leaf_a ^ 24'h100000;
      raise_persistent(8 * sb.slots - 116, leaf_s);

      // own blocks of path a, so that 102 slots are free when path b starts
      present = 0;
      for (int level = 0; level <= 24; level++)
        present += tree.count_in(tree.key(level, leaf_a));
      for (int i = 0; i < 8 * sb.slots - 102 - sb.persistent - present; i++)
        void'(tree.create(chan.fresh_address(), leaf_a, 24 - i / 4, leaf_a));
      a = directed_path(leaf_a);
      `WAIT_UNTIL(chan.paths[a].state == chan.OPEN, 4000, "path before the held blocks")
      made = add_paired_blocks(leaf_b, 4, 8 * round);
      b = chan.new_path(chan.DIRECTED, leaf_b, '0);
      `WAIT_UNTIL(chan.paths[b].sent >= 2 * made, 4000, "held blocks in the high slots")
      cycles(20);
      lookup_stash();
      evict_now();
      `WAIT_UNTIL(chan.paths[a].state == chan.DONE, 4000, "write-back beside held blocks")
      evict_now();
      `WAIT_UNTIL(chan.paths[b].state == chan.DONE, 4000, "write-back of the held blocks")
      if (made != 84)
        sb.fail($sformatf("bench: %0d held blocks made", made));
    end

    // every slot of every bank: persistent occupancy at the admission limit, then a path of 100 blocks
    leaf_c = 24'h75C1A7;
    raise_persistent(8 * sb.slots - 100, leaf_s);
    made = add_paired_blocks(leaf_c, 1, 4);
    c = directed_path(leaf_c);
    `WAIT_UNTIL(chan.paths[c].state == chan.OPEN, 4000, "path that fills the stash")
    if (tree.stash_count() != 8 * sb.slots)
      sb.fail($sformatf("bench: stash holds %0d blocks, not all slots", tree.stash_count()));
    remap_stash(leaf_c);
    evict_now();
    `WAIT_UNTIL(chan.paths[c].state == chan.DONE, 4000, "write-back of a full stash")
    expect_error(2, "REMAP");
    look.ready_wait_limit = 0;
  endtask

  // Blocks with leaves in the upper half are stuck in the stash while demand paths stay in the lower half,
  // which brings the stash near its limit. Background evictions on upper-half leaves must place them,
  // so the flag must fall.
  task automatic test_overflow();
    int placed;
    int stuck;
    int threshold;
    chan.leaf_mode = 2;
    chan.background_leaf_mode = 3;
    placed = chan.populate(300, 12);
    threshold = clamp - 54;
    write_threshold(threshold);
    settle_config();
    stuck = add_stuck_blocks(24'h3C0000, 96);
    directed_access(24'h3C0000, 3000);
    stuck += add_stuck_blocks(24'h3C0000, clamp - 4 - stuck);
    directed_access(24'h3C0000, 3000);
    $display("stuck blocks %0d, persistent occupancy %0d, threshold %0d", stuck, sb.persistent, threshold);
    sb.flag_check_enable = 1;
    overflow_falls = 0;
    overflow_seen_high = 0;
    check_flag(1, "stuck blocks above the threshold");
    chan.background_on = 1;
    chan.combined_pct = 100;
    chan.stash_target_pct = 0;
    run_paths(12, 16000);
    $display("blocks placed %0d, background paths %0d, flag falls %0d, persistent %0d",
             placed, chan.background_count(), overflow_falls, sb.persistent);
    if (!overflow_seen_high || overflow_falls == 0)
      sb.fail("lookup_overflow never rose and fell");
    ahb.check(ERROR, 32'h1, 32'h0, "ERROR.OCCUPANCY");

    // flag follows the threshold and the enable
    sb.flag_check_enable = 0;
    stuck = add_stuck_blocks(24'h3C0000, 8);
    directed_access(24'h3C0000, 3000);
    write_threshold(0);
    settle_config();
    check_flag(sb.persistent > 0, "threshold 0");
    write_ctrl(2'b10);
    settle_config();
    check_flag(0, "overflow disabled");
    write_ctrl(2'b11);
    write_threshold(clamp);
    settle_config();
    check_flag(0, "threshold at the clamp");
    sb.flag_check_enable = 1;
    final_sweep();
  endtask

  task automatic test_stalls();
    chan.leaf_mode = 1;
    void'(chan.populate(400, 12));
    void'(chan.populate(200, 24));
    chan.evict_delay = 150;
    chan.fill_gap_pct = 30;
    chan.wb_stall_pct = 30;
    chan.garbage = 1;
    chan.combined_pct = 50;
    chan.probes = 3;
    chan.probe_permille = 40;
    chan.race_probe = 1;
    chan.stash_target_pct = 30;
    chan.background_on = 1;
    look.rsp_stall_pct = 40;
    look.request_gap_pct = 20;
    sb.flag_check_enable = 1;
    look.ready_wait_limit = 8;
    fork
      run_paths(36, 40000);
      begin
        logic [31:0] value;
        while (chan.engine_on || chan.done_count() == 0) begin
          ahb.read(STATUS, value);
          repeat ($urandom_range(5, 40)) @(posedge hclk);
        end
      end
    join
    print_traffic();
    chan.fill_gap_pct = 0;
    chan.wb_stall_pct = 0;
    look.rsp_stall_pct = 0;
    final_sweep();
  endtask

  // error bits appear some cycles after their cause; W1C clears them
  task automatic expect_error(int bit_index, string name);
    logic [31:0] value;
    for (int i = 0; i < 50; i++) begin
      ahb.read(ERROR, value);
      if (value[bit_index])
        break;
    end
    if (!value[bit_index])
      sb.fail($sformatf("ERROR.%s not set", name));
    ahb.write(ERROR, 32'h1 << bit_index);
    ahb.check(ERROR, 32'h7, 32'h0, "ERROR after clear");
  endtask

  // PERSISTENT OCCUPANCY WITH TWO OPEN PATHS
  // Path b ends early during the write-back of path a, and path c follows at once. With fill_last
  // on beat 41 its first beat is taken before admission and waits in the stash, with fill_last on
  // beat 40 it waits at the port. Either way c is admitted, held behind b, as a's write-back ends,
  // so its first block reaches a bank before a's occupancy sample. b's write-back then ends while
  // c still fills, and with THRESHOLD 0 the occupancy must read 0 and lookup_overflow stay low.
  task automatic open_paths_case(int last_beat);
    logic [23:0] leaf_a;
    logic [23:0] leaf_b;
    logic [23:0] leaf_c;
    logic [31:0] status;
    string variant;
    longint beats;
    int a;
    int b;
    int c;
    int made;
    int starts;
    int lost;
    int high;

    // a and b share the root only, c shares levels 0 and 1 with a
    variant = $sformatf("fill_last on beat %0d", last_beat);
    leaf_a = {2'b00, last_beat[0], 21'h0D6B2E};
    leaf_b = leaf_a ^ 24'h800000;
    leaf_c = leaf_a ^ 24'h400000;
    lost = tree.lost_on_overwrite;
    made = 0;
    for (int i = 0; i < 31; i++)
      if (tree.create(chan.fresh_address(), leaf_a, 24 - i / 4, leaf_a))
        made++;
    if (made != 31)
      sb.fail($sformatf("bench: occupancy case path a has %0d blocks of its own, not 31", made));
    void'(add_path_blocks(leaf_b, 2, 20));
    void'(add_path_blocks(leaf_c, 2, 1));

    a = directed_path(leaf_a);
    `WAIT_UNTIL(chan.paths[a].state == chan.OPEN, 3000, "fill of path a")
    beats = chan.wb_beats;
    evict_now();
    `WAIT_UNTIL(chan.wb_beats >= beats + 64, 1000, "first beats of the write-back of path a")

    // The write-back stalls while b streams, so that c's first beat comes right behind b's end.
    chan.wb_stall_pct = 100;
    b = chan.new_path(chan.DIRECTED, leaf_b, '0);
    chan.paths[b].length = 42;
    chan.paths[b].last_beat = last_beat;
    c = chan.new_path(chan.DIRECTED, leaf_c, '0);
    chan.paths[c].ordered = 1;
    starts = chan.unannounced_starts;
    `WAIT_UNTIL(chan.paths[b].state == chan.OPEN, 1000, "early end of path b")
    cycles(4);
    if (last_beat % 2 == 1 && chan.unannounced_starts != starts + 1)
      sb.fail($sformatf("bench: first beat of path c not taken right behind the end of path b (%s)", variant));
    if (chan.paths[a].state != chan.EVICTED)
      sb.fail($sformatf("bench: write-back of path a ended before path b (%s)", variant));
    chan.wb_stall_pct = 0;
    `WAIT_UNTIL(chan.paths[a].state == chan.DONE, 1000, "write-back of path a")
    evict_now();
    `WAIT_UNTIL(chan.paths[b].state == chan.DONE, 1000, "write-back of path b")
    if (chan.paths[c].state != chan.FILLING)
      sb.fail($sformatf("bench: fill of path c ended before the write-back of path b (%s)", variant));

    // The status word reaches STATUS some cycles after the flag, so the read waits 40 cycles.
    high = 0;
    for (int i = 1; i <= 40; i++) begin
      @(posedge clk);
      if (lookup_overflow !== 1'b0 && high == 0)
        high = i;
    end
    if (high != 0)
      sb.fail($sformatf("lookup_overflow high %0d cycles after the write-back of path b, THRESHOLD 0, path c still filling (%s)", high, variant));
    ahb.read(STATUS, status);
    if (status[8:0] !== 9'd0 || status[16] !== 1'b0)
      sb.fail($sformatf("STATUS occupancy %0d, overflow %0d after the write-back of path b, expected 0 and 0 with path c still filling (%s)",
                        status[8:0], status[16], variant));

    evict_now();
    `WAIT_UNTIL(chan.paths[c].state == chan.DONE, 3000, "write-back of path c")
    expect_error(1, $sformatf("FILL_LENGTH (%s)", variant));

    // b never read the root, so its write-back drops whatever a's write-back put there
    tree.lost_on_overwrite = lost;
  endtask

  task automatic test_occupancy();
    write_threshold(0);
    settle_config();
    sb.flag_check_enable = 1;
    open_paths_case(41);
    open_paths_case(40);
    sb.flag_check_enable = 0;
    write_threshold(clamp);
    settle_config();
    final_sweep();
  endtask

  task automatic test_directed();
    logic [31:0] value;
    int id;
    int a;
    int b;
    int c;
    bit error;
    logic [31:0] x;
    logic [31:0] y;
    logic [23:0] leaf;

    // evict before any fill: held until a path is filled
    evict_now();
    cycles(300);
    if (look.answered != 0 || look.active)
      sb.fail("evict lookup accepted with no path filled");
    id = directed_path(24'h0A0A0A);
    void'(add_path_blocks(24'h0A0A0A, 1, 8));
    `WAIT_UNTIL(chan.paths[id].state == chan.DONE, 3000, "first path after an early evict")

    // fourth offers of the banks' selects, then rst_n empties the stash for the cases below
    test_select_offers();
    core_reset(16, 0, '0);
    drain(3000);
    test_occupancy();

    // two evicts for one path: the second waits for the next path
    evict_now();
    evict_now();
    id = directed_path(24'h0B0B0B);
    void'(add_path_blocks(24'h0B0B0B, 1, 8));
    `WAIT_UNTIL(chan.paths[id].state == chan.DONE, 3000, "path of the first evict")
    cycles(400);
    if (look.queue.size() != 0 || look.active || look.presenting == 0)
      sb.fail("second evict for one path was accepted");
    id = directed_path(24'h0C0C0C);
    `WAIT_UNTIL(chan.paths[id].state == chan.DONE, 3000, "path of the second evict")
    ahb.check(ERROR, 32'h7, 32'h0, "ERROR before the fill length cases");

    // fill ends early on a second beat, early on a first beat, and runs long
    id = directed_path(24'h0D0D0D);
    void'(add_path_blocks(24'h0D0D0D, 2, 1));
    chan.paths[id].length = 104;
    chan.paths[id].last_beat = 103;
    evict_now();
    `WAIT_UNTIL(chan.paths[id].state == chan.DONE, 3000, "short path")
    expect_error(1, "FILL_LENGTH (short)");
    id = directed_path(24'h0E0E0E);
    void'(add_path_blocks(24'h0E0E0E, 2, 1));
    chan.paths[id].length = 52;
    chan.paths[id].last_beat = 50;
    evict_now();
    `WAIT_UNTIL(chan.paths[id].state == chan.DONE, 3000, "path with last on a first beat")
    expect_error(1, "FILL_LENGTH (last on a first beat)");
    id = directed_path(24'h0F0F0F);
    void'(add_path_blocks(24'h0F0F0F, 2, 1));
    chan.paths[id].last_beat = -1;
    evict_now();
    `WAIT_UNTIL(chan.paths[id].state == chan.DONE, 3000, "path without last")
    expect_error(1, "FILL_LENGTH (long)");
    directed_access(24'h101010, 3000);
    ahb.check(ERROR, 32'h7, 32'h0, "ERROR after a good path");

    // two remap hits in one path
    leaf = 24'h111111;
    x = chan.fresh_address();
    y = chan.fresh_address();
    void'(tree.create(x, leaf, 24, leaf));
    void'(tree.create(y, leaf, 23, leaf));
    id = directed_path(leaf);
    `WAIT_UNTIL(chan.paths[id].state == chan.OPEN, 3000, "remap fill")
    look.push(x, 1, 24'h222222, 0);
    look.push(y, 1, leaf, 0);
    evict_now();
    `WAIT_UNTIL(chan.paths[id].state == chan.DONE, 3000, "remap path")
    if (!sb.remap_error_expected)
      sb.fail("bench: second remap did not hit");
    expect_error(2, "REMAP");

    // blocks of a path that starts while the previous path is open are held: they would be eligible in
    // the earlier write-back (depth 15), and they all arrive before its evict lookup is answered
    begin
      logic [23:0] leaf_b;
      int b_blocks;
      leaf = 24'h3A3A3A;
      leaf_b = leaf ^ 24'h000100;
      void'(add_path_blocks(leaf, 1, 10));
      a = directed_path(leaf);
      `WAIT_UNTIL(chan.paths[a].state == chan.OPEN, 3000, "first of two overlapping paths")
      b_blocks = add_path_blocks(leaf_b, 4, 16);
      b = chan.new_path(chan.DIRECTED, leaf_b, '0);
      `WAIT_UNTIL(chan.paths[b].sent >= 72, 3000, "deep buckets of the second path")
      evict_now();
      `WAIT_UNTIL(chan.paths[a].state == chan.DONE, 3000, "write-back of the first path")
      evict_now();
      `WAIT_UNTIL(chan.paths[b].state == chan.DONE, 3000, "write-back of the second path")
      if (b_blocks != 36)
        sb.fail("bench: deep buckets of the second path not filled");
    end

    // registers: clamp, read-only fields, error responses
    ahb.check(THRESHOLD, 32'h1FF, clamp, "THRESHOLD reset value");
    ahb.write(THRESHOLD, 32'h1FF);
    ahb.check(THRESHOLD, 32'h1FF, clamp, "THRESHOLD clamped from 511");
    ahb.write(THRESHOLD, clamp + 1);
    ahb.check(THRESHOLD, 32'h1FF, clamp, "THRESHOLD clamped from the clamp plus one");
    ahb.write(THRESHOLD, 7);
    ahb.check(THRESHOLD, 32'h1FF, 7, "THRESHOLD 7");
    ahb.write(THRESHOLD, clamp);
    ahb.write(CTRL, 0);
    ahb.check(CTRL, 32'h3, 0, "CTRL 0");
    ahb.write(CTRL, 3);
    ahb.check(CTRL, 32'h3, 3, "CTRL 3");
    ahb.write(ID, 32'hFFFF_FFFF);
    ahb.check(ID, 32'hFFFF_FFFF, id_value, "ID after a write");
    ahb.transfer(0, 12'h018, '0, 3'd2, value, error);
    if (!error)
      sb.fail("no error response for an unmapped address");
    ahb.transfer(1, 12'h800, 32'h1, 3'd2, value, error);
    if (!error)
      sb.fail("no error response for an unmapped write");
    ahb.transfer(0, ID, '0, 3'd0, value, error);
    if (!error)
      sb.fail("no error response for a byte read");
    ahb.transfer(1, THRESHOLD, 32'h5, 3'd1, value, error);
    if (!error)
      sb.fail("no error response for a halfword write");
    ahb.check(THRESHOLD, 32'h1FF, clamp, "THRESHOLD after a refused write");

    // paths 10, 11 and 12 of the protocol model: 10 and 12 share levels 0 to 5, 11 only the root.
    // Blocks of path 12 sit in the shared buckets; path 10 writes them back there and path 12 must find them.
    begin
      logic [23:0] leaf_a;
      logic [23:0] leaf_b;
      logic [23:0] leaf_c;
      logic [31:0] target_a;
      logic [31:0] target_b;
      logic [31:0] target_c;
      int made;
      leaf_a = 24'b11000_1_010101010101010101;
      leaf_c = 24'b11000_0_101010101010101010;
      leaf_b = 24'b01111_1_010101010101010101;
      made = 0;
      for (int level = 1; level <= 5; level++)
        for (int k = 0; k < 4; k++)
          if (tree.create(chan.fresh_address(), leaf_c ^ 24'(k), level, leaf_a))
            made++;
      target_a = chan.fresh_address();
      target_b = chan.fresh_address();
      void'(tree.create(target_a, leaf_a, 24, leaf_a));
      void'(tree.create(target_b, leaf_b, 24, leaf_b));
      target_c = tree.bucket_addr[tree.key(3, leaf_a)][0];
      a = chan.new_path(chan.DEMAND, leaf_a, target_a);
      b = chan.new_path(chan.DEMAND, leaf_b, target_b);
      c = chan.new_path(chan.DEMAND, tree.blocks[target_c].leaf, target_c);
      `WAIT_UNTIL(chan.paths[c].state == chan.DONE, 6000, "paths 10, 11 and 12")
      if (made != 20)
        sb.fail("bench: shared buckets not filled");
    end

    // persistent occupancy above the limit: flagged, and no path is admitted; rst_n recovers
    begin
      int first;
      leaf = 24'h777777;
      drain(3000);
      first = (8 * sb.slots - 100 < 96) ? 8 * sb.slots - 100 : 96;
      void'(add_stuck_blocks(leaf, first));
      directed_access(leaf, 4000);
      void'(add_stuck_blocks(leaf, 96));
      directed_access(leaf, 4000);
      if (!sb.occupancy_error_expected)
        sb.fail($sformatf("bench: persistent occupancy only %0d", sb.persistent));
      check_flag(1, "persistent occupancy above the limit");
      expect_error(0, "OCCUPANCY");
      id = directed_path(24'h999999);
      cycles(500);
      if (chan.paths[id].sent != 0)
        sb.fail("path admitted with fewer than 100 free slots");
      core_reset(16, 0, '0);
      sb.occupancy_error_expected = 0;
      drain(3000);
      directed_access(24'h999999, 3000);
    end

    // two filled paths wait for their evict lookups: the second is short, so it needs no bucket
    // of the first. It never read the root, so its write-back overwrites the root that the first
    // path wrote, and whatever that held is lost by the front end, not by the stash.
    begin
      int lost;
      lost = tree.lost_on_overwrite;
      void'(add_path_blocks(24'h5C5C5C, 1, 17));
      void'(add_path_blocks(24'hA3A3A3, 1, 19));
      a = directed_path(24'h5C5C5C);
      `WAIT_UNTIL(chan.paths[a].state == chan.OPEN, 3000, "first waiting path")
      b = chan.new_path(chan.DIRECTED, 24'hA3A3A3, '0);
      chan.paths[b].length = 52;
      chan.paths[b].last_beat = 50;
      `WAIT_UNTIL(chan.paths[b].state == chan.OPEN, 3000, "second waiting path")
      evict_now();
      evict_now();
      `WAIT_UNTIL(chan.paths[b].state == chan.DONE, 3000, "write-backs of two waiting paths")
      expect_error(1, "FILL_LENGTH (short path behind a waiting path)");
      tree.lost_on_overwrite = lost;
    end

    // a path ends by fill_last on a second beat while an earlier path waits for its evict lookup,
    // and the next path's first beat follows at once: it can be taken before its admission, waits
    // in the stash, and its path is admitted, held, once the first write-back has ended. The short
    // path never read the root, so the front end loses what the first write-back put there.
    begin
      int lost;
      int starts;
      lost = tree.lost_on_overwrite;
      void'(add_path_blocks(24'h3C3C3C, 1, 17));
      void'(add_path_blocks(24'hC3C3C3, 2, 13));
      void'(add_path_blocks(24'h636363, 2, 1));
      a = directed_path(24'h3C3C3C);
      `WAIT_UNTIL(chan.paths[a].state == chan.OPEN, 3000, "path before the unannounced end")
      b = chan.new_path(chan.DIRECTED, 24'hC3C3C3, '0);
      chan.paths[b].length = 104;
      chan.paths[b].last_beat = 103;
      c = chan.new_path(chan.DIRECTED, 24'h636363, '0);
      starts = chan.unannounced_starts;
      `WAIT_UNTIL(chan.paths[c].state == chan.FILLING, 3000, "path behind the unannounced end")
      if (chan.unannounced_starts != starts + 1)
        sb.fail("bench: the first beat of the next path did not follow the unannounced end");
      evict_now();
      evict_now();
      evict_now();
      `WAIT_UNTIL(chan.paths[c].state == chan.DONE, 6000, "path behind the unannounced end")
      expect_error(1, "FILL_LENGTH (unannounced end)");
      tree.lost_on_overwrite = lost;
    end

    // one candidate at every depth of the next path, brought in by a path that shares only the root,
    // so that each bucket has exactly one block to take while the banks' clocks gate between levels
    look.ready_wait_limit = 8;
    for (int round = 0; round < 4; round++) begin
      logic [23:0] leaf_p;
      logic [23:0] leaf_q;
      leaf_p = $urandom;
      leaf_q = leaf_p ^ 24'h800000;
      for (int depth = 1; depth <= 24; depth++) begin
        logic [23:0] keep;
        keep = ~(24'hFFFFFF >> depth);
        leaf = (leaf_p & keep) | (24'($urandom) & ~keep);
        if (depth < 24)
          leaf[23 - depth] = ~leaf_p[23 - depth];
        void'(tree.create(chan.fresh_address(), leaf, depth, leaf_q));
      end
      directed_access(leaf_q, 3000);
      directed_access(leaf_p, 3000);
    end

    // Over stuck blocks in the low slots, paths of 24 blocks on their own leaf: a bank whose block
    // was granted at one level offers its next blocks at the level after, as the first bank of the
    // rotating merge order when the rounds line up.
    void'(add_stuck_blocks(24'h4B4B4B, 40));
    directed_access(24'h4B4B4B, 3000);
    for (int round = 0; round < 8; round++) begin
      leaf = 24'h3000F0 ^ 24'(round << 17);
      void'(add_path_blocks(leaf, 4, 19));
      directed_access(leaf, 3000);
    end
    look.ready_wait_limit = 0;

    final_sweep();
    test_slot_release();
    final_sweep();
  endtask

  // A lookup that waits in its bank behind write-back reads meets the grant and the read of its own
  // block, and a fill block for that bank arrives before the answer has been read. Path q's blocks
  // come in bucket order, so that with every bank taking blocks in turn every eighth one goes to
  // the same bank: the first (target, depth 23) and seven of depth 24 behind it. That bank alone
  // supplies levels 24 and 23, and the target's slot is the lowest one it frees. The other blocks
  // fill levels 22 to 1. Path r streams while q's write-back starts, and the target's lookup goes
  // out at a delay after the evict answer that the rounds sweep, as does r's lead.
  task automatic test_slot_release();
    for (int round = 0; round < 12; round++) begin
      logic [23:0] leaf_q;
      logic [23:0] leaf_r;
      logic [31:0] target;
      int q;
      int r;
      int others;
      int answered;
      leaf_q = $urandom;
      leaf_r = $urandom;
      leaf_r[23] = ~leaf_q[23];
      target = '0;
      others = 0;
      for (int level = 24; level >= 1; level--) begin
        for (int k = 0; k < 4; k++) begin
          logic [31:0] addr;
          logic [23:0] leaf;
          logic [23:0] keep;
          int index;
          int depth;
          index = 4 * (24 - level) + tree.count_in(tree.key(level, leaf_q));
          addr = chan.fresh_address();
          if (index < 64 && index % 8 == 0) begin
            leaf = (index == 0) ? leaf_q ^ 24'h1 : leaf_q;
            if (tree.create(addr, leaf, level, leaf_q) && index == 0)
              target = addr;
          end else begin
            depth = 22 - others / 4;
            keep = ~(24'hFFFFFF >> depth);
            leaf = (leaf_q & keep) | (24'($urandom) & ~keep);
            leaf[23 - depth] = ~leaf_q[23 - depth];
            if (tree.create(addr, leaf, level, leaf_q))
              others++;
          end
        end
      end
      if (target == '0)
        sb.fail("bench: no target block for the slot release case");
      q = directed_path(leaf_q);
      chan.paths[q].ordered = 1;
      `WAIT_UNTIL(chan.paths[q].state == chan.OPEN, 4000, "path of the slot release case")
      void'(add_path_blocks(leaf_r, 4, 1));
      r = chan.new_path(chan.DIRECTED, leaf_r, '0);
      `WAIT_UNTIL(chan.paths[r].sent >= 2 + 2 * (round % 8), 4000, "lead of the refilling path")
      answered = look.answered;
      evict_now();
      `WAIT_UNTIL(look.answered > answered, 400, "evict answer of the slot release case")
      cycles(round % 12);
      look.push(target, 0, '0, 0);
      `WAIT_UNTIL(chan.paths[q].state == chan.DONE, 4000, "write-back of the slot release case")
      evict_now();
      `WAIT_UNTIL(chan.paths[r].state == chan.DONE, 4000, "write-back of the refilling path")
    end
  endtask

  // FOURTH OFFER OF EACH BANK'S SELECT
  // A bank's fourth offer must be the eligible slot above exactly three eligible ones, wherever
  // those lie. Banks cannot be told apart at the ports, so every bank gets the same slot layout:
  // blocks come in runs of eight (two buckets) of one class, and each bank takes one of every run.
  //   A  the path's own leaf, granted at levels 24 to 17
  //   B  16 levels shared with the path, granted at levels 16 to 9
  //   C  7 levels shared with every path of the case, granted at levels 7 to 0, four per bank
  // In each group of eight levels every bank leads the merge once and is granted its four lowest
  // eligible slots. A path brings its runs while the previous one is open, so they are held above
  // it, and pauses before level 8 until that write-back has ended; the C blocks of levels 7 to 0
  // then come back into the four lowest slots.
  localparam logic [7:0] SELECT_PREFIX = 8'h5A;

  byte select_slot[32];          // class of the candidate in each slot of one bank, 0 when free
  byte select_held[32];

  // consecutive paths share levels 0 to 8 only
  function automatic logic [23:0] select_leaf(int index);
    return {SELECT_PREFIX, index[0], 7'(index >> 1), 8'($urandom)};
  endfunction

  function automatic logic [23:0] select_class_leaf(byte kind, logic [23:0] path_leaf);
    logic [23:0] leaf;
    leaf = $urandom;
    case (kind)
      "A": leaf = path_leaf;
      "B": leaf = {path_leaf[23:8], ~path_leaf[7], leaf[6:0]};
      default: leaf = {SELECT_PREFIX[7:1], ~SELECT_PREFIX[0], leaf[15:0]};
    endcase
    return leaf;
  endfunction

  // one run per two buckets from the leaf towards the root; each bank puts it in its lowest free slot
  function automatic void select_runs(logic [23:0] path_leaf, string runs, bit held);
    int made;
    made = 0;
    for (int r = 0; r < runs.len(); r++) begin
      for (int k = 0; k < 8; k++)
        if (tree.create(chan.fresh_address(), select_class_leaf(runs[r], path_leaf), 24 - 2 * r - k / 4, path_leaf))
          made++;
      for (int s = 0; s < 32; s++) begin
        if (select_slot[s] == 0 && select_held[s] == 0) begin
          if (held)
            select_held[s] = runs[r];
          else
            select_slot[s] = runs[r];
          break;
        end
      end
    end
    if (made != 8 * runs.len())
      sb.fail($sformatf("bench: select case path %h has %0d blocks, not %0d", path_leaf, made, 8 * runs.len()));
  endfunction

  // the four lowest candidates of the classes; returns the slot of the fourth, or -1 for none
  function automatic int select_group(byte first, byte second);
    int taken;
    taken = 0;
    for (int s = 0; s < 32; s++) begin
      if (select_slot[s] != 0 && (select_slot[s] == first || select_slot[s] == second)) begin
        select_slot[s] = 0;
        taken++;
        if (taken == 4)
          return s;
      end
    end
    if (taken != 0)
      sb.fail($sformatf("bench: select case group %s%s has %0d blocks per bank", first, second, taken));
    return -1;
  endfunction

  function automatic void select_writeback(ref bit [31:0] covered, input bit refill);
    int fourth;
    fourth = select_group("A", "A");
    if (fourth > 0)
      covered[fourth - 1] = 1;
    fourth = select_group("A", "B");
    if (fourth > 0)
      covered[fourth - 1] = 1;
    fourth = select_group("C", "C");
    if (fourth > 0)
      covered[fourth - 1] = 1;
    for (int s = 0; s < 32; s++) begin
      if (select_held[s] != 0)
        select_slot[s] = select_held[s];
      select_held[s] = 0;
    end
    if (refill)
      select_returned();
  endfunction

  // C blocks of levels 7 to 0, back with the next path
  function automatic void select_returned();
    for (int r = 0; r < 4; r++) begin
      for (int s = 0; s < 32; s++) begin
        if (select_slot[s] == 0) begin
          select_slot[s] = "C";
          break;
        end
      end
    end
  endfunction

  function automatic void forget_path(logic [23:0] leaf, int from_level);
    for (int level = from_level; level <= 24; level++)
      tree.forget_bucket(tree.key(level, leaf));
  endfunction

  // One path per run string, after a first path with none open before it. Slots 27 to 31 stay out
  // of reach: with every bank alike, admission leaves at most 19 blocks per bank below held runs.
  task automatic test_select_offers();
    string runs[$];
    logic [23:0] leaf;
    bit [31:0] covered;
    int open;
    int next;
    int used;
    longint start;
    string list;
    runs = '{"AAAABBBB", "AAABBBAB", "AAABBBBA", "CAAAA", "AAAABBBB", "AAABABBB", "AAABABBB",
             "CCCCAAAA", "AAABBBAB", "AAABBBAB", "CCAAAA", "AAABBBBA", "AAABBBAB"};
    if (sb.slots != 32) begin
      sb.fail($sformatf("bench: the select case is laid out for 32 slots per bank, not %0d", sb.slots));
      return;
    end
    for (int level = 0; level <= 8; level++)
      if (tree.count_in(tree.key(level, {SELECT_PREFIX, 16'h0})) != 0)
        sb.fail($sformatf("bench: select case bucket at level %0d is not empty", level));
    if (tree.stash_count() != 0)
      sb.fail("bench: select case starts with blocks in the stash");
    select_slot = '{default: 0};
    select_held = '{default: 0};
    covered = '0;
    start = cycle;

    leaf = select_leaf(0);
    select_runs(leaf, "CCCCAAABBABB", 0);
    open = directed_path(leaf);
    `WAIT_UNTIL(chan.paths[open].state == chan.OPEN, 3000, "first path of the select case")
    foreach (runs[i]) begin
      leaf = select_leaf(i + 1);
      select_runs(leaf, runs[i], 1);
      next = chan.new_path(chan.DIRECTED, leaf, '0);
      chan.paths[next].pause_beat = 128;
      `WAIT_UNTIL(chan.paths[next].sent >= 128, 3000, "held runs of the select case")
      evict_now();
      `WAIT_UNTIL(chan.paths[open].state == chan.DONE, 3000, "write-back of the select case")
      select_writeback(covered, 1);

      // Written-back A and B blocks leave the memory, so that a later path of the case that
      // shares their buckets finds them empty.
      forget_path(chan.paths[open].leaf, 9);
      chan.paths[next].pause_beat = -1;
      `WAIT_UNTIL(chan.paths[next].state == chan.OPEN, 3000, "levels 8 to 0 of the select case")
      used = 0;
      foreach (select_slot[s])
        used += (select_slot[s] != 0);
      if (tree.stash_count() != 8 * used)
        sb.fail($sformatf("bench: select case stash holds %0d blocks, %0d expected", tree.stash_count(), 8 * used));
      open = next;
    end
    evict_now();
    `WAIT_UNTIL(chan.paths[open].state == chan.DONE, 3000, "last write-back of the select case")
    select_writeback(covered, 0);
    forget_path(leaf, 0);

    list = "";
    for (int s = 0; s < 32; s++)
      if (covered[s])
        list = {list, $sformatf(" %0d", s + 1)};
    $display("select case: fourth offers at slots%s, %0d cycles", list, cycle - start);

    // every slot from 9 to 26
    for (int s = 8; s <= 25; s++)
      if (!covered[s])
        sb.fail($sformatf("bench: select case has no fourth offer at slot %0d", s + 1));
  endtask

  // mbist_en high for width clk cycles, traffic abandoned
  task automatic pulse_bist(int width);
    @(posedge clk);
    #(0.41 * period_ns);
    mbist_en = 1;
    abandon_traffic();
    #(width * period_ns);
    mbist_en = 0;
    sb.quiet = 0;
  endtask

  // BIST AGAINST FREES IN FLIGHT
  // mbist_en rises at a swept cycle of a write-back of a full stash, while freed slots are on their
  // way to the credits, and the next round fills every slot again. A credit counted twice sends a
  // block to a bank with no free slot, which the lookups of the full stash see. Every other round
  // cuts BIST short after 40 cycles.
  task automatic fill_every_slot(logic [23:0] stuck_leaf, logic [23:0] leaf, output int id);
    raise_persistent(8 * sb.slots - 100, stuck_leaf);
    for (int level = 24; level >= 0; level--)
      for (int k = 0; k < 4; k++)
        void'(tree.create(chan.fresh_address(), leaf, level, leaf));
    id = directed_path(leaf);
    `WAIT_UNTIL(chan.paths[id].state == chan.OPEN, 4000, "path that fills every slot")
    if (tree.stash_count() != 8 * sb.slots)
      sb.fail($sformatf("bench: stash holds %0d blocks, not every slot", tree.stash_count()));
    lookup_stash();
  endtask

  task automatic bist_frees();
    int bist_cycles;
    int id;
    int width;
    width = 40;
    chan.leaf_mode = 1;
    void'(chan.populate(300, 10));
    run_paths(2, 6000);
    for (int round = 0; round < 8; round++) begin
      logic [23:0] leaf;
      leaf = $urandom;
      fill_every_slot(leaf ^ 24'h400000, leaf, id);
      evict_now();
      `WAIT_UNTIL(wb_valid === 1'b1, 3000, "first write-back beat of the full stash")
      cycles(round);
      if (round % 2 == 0) begin
        run_bist(16'h0000, bist_cycles);
      end else begin
        pulse_bist(width);
        cycles(100);
      end
      sb.persistent = 0;
      $display("BIST %0d cycles after the first write-back beat of a full stash", round);
    end
    fill_every_slot(24'h2D2D2D, 24'h6D2D2D, id);
    evict_now();
    drain(4000);
  endtask

  // SHORT BIST
  // mbist_en high for width clk cycles while every bank is idle with its clock gated off and blocks
  // are stored. The stash must be empty after it, and every slot usable once. With pending a path is
  // offered as soon as fill_ready has fallen, and each of its blocks must hit.
  task automatic short_bist(int width, bit pending);
    int id;
    logic [31:0] old_blocks[$];
    chan.leaf_mode = 1;
    void'(chan.populate(300, 10));
    run_paths(2, 6000);
    void'(add_stuck_blocks(24'h3C0000, 40));
    directed_access(24'h3C0000, 3000);
    drain(3000);
    tree.stashed_list(old_blocks);
    if (old_blocks.size() == 0)
      sb.fail("bench: nothing in the stash before BIST");
    cycles(100);
    pulse_bist(width);
    // A handshake up to four cycles after mbist_en rises belongs to the abandoned traffic, whatever
    // mbist_en does meanwhile, so the next path waits for fill_ready to fall.
    if (pending) begin
      `WAIT_UNTIL(fill_ready === 1'b0, 10, "fill_ready low after mbist_en")
      void'(add_path_blocks(24'h1E1E1E, 4, 1));
      id = directed_path(24'h1E1E1E);
      `WAIT_UNTIL(chan.paths[id].state == chan.OPEN, 3000, "path offered as BIST ends")
      lookup_stash();
      evict_now();
      drain(3000);
    end
    cycles(200);
    foreach (old_blocks[i])
      look.push(old_blocks[i], 0, '0, 0);
    drain(4000);
    sb.persistent = 0;
    $display("BIST of %0d cycles, %0d blocks stored before it", width, old_blocks.size());
    fill_every_slot(24'h2D2D2D, 24'h6D2D2D, id);
    evict_now();
    drain(4000);
  endtask

  task automatic test_short_bist();
    short_bist(3, 1);
    short_bist(1, 0);
    short_bist(2, 1);
    bist_frees();
    final_sweep();
  endtask

  // MAIN: starts after every unit has set its own state at time zero
  initial begin
    #(0.001);
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    chan.verbose = $test$plusargs("verbose");
    $display("test %s, clk period %0.3f ns", test, period_ns);
    power_on();
    case (test)
      "workload": test_workload();
      "lookup": test_lookup();
      "bist": begin
        test_short_bist();
        test_bist();
      end
      "bist_traffic": test_bist_traffic();
      "resets": test_resets();
      "fabric_reset": test_fabric_reset();
      "conflict": test_conflict();
      "overflow": test_overflow();
      "stalls": test_stalls();
      "directed": test_directed();
      "occupancy": test_occupancy();
      "bist_fault": bist_fault.run();
      default: sb.fail($sformatf("unknown test %s", test));
    endcase
    if (!sb.remap_error_expected && test != "directed")
      ahb.check(ERROR, 32'h7, 32'h0, "ERROR at the end");
    finish_run();
  end

endmodule
