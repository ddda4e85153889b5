// Helene-STM stash manager: eight stash banks around the spine.
module helene_stm (
  input  logic          clk,
  input  logic          hclk,
  input  logic          rst_n,
  input  logic          hresetn,

  // LOOKUP
  input  logic          lookup_req_valid,
  output logic          lookup_req_ready,
  input  logic [31:0]   lookup_req_addr,
  input  logic          lookup_req_remap,
  input  logic [23:0]   lookup_req_leaf,
  input  logic          lookup_req_evict,
  output logic          lookup_rsp_valid,
  input  logic          lookup_rsp_ready,
  output logic          lookup_rsp_hit,
  output logic          lookup_rsp_last,
  output logic [255:0]  lookup_rsp_data,
  output logic          lookup_overflow,

  // FILL
  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [255:0]  fill_data,
  input  logic          fill_hdr_real,
  input  logic [31:0]   fill_hdr_addr,
  input  logic [23:0]   fill_hdr_leaf,
  input  logic [23:0]   fill_path_leaf,
  input  logic          fill_last,

  // WRITE-BACK
  output logic          wb_valid,
  input  logic          wb_ready,
  output logic [255:0]  wb_data,
  output logic          wb_hdr_real,
  output logic [31:0]   wb_hdr_addr,
  output logic [23:0]   wb_hdr_leaf,
  output logic          wb_last,

  // AHB-LITE
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,

  // TEST
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]   scan_out,
  input  logic          mbist_en,
  output logic          mbist_done,
  output logic          mbist_fail
);

  // Must equal the SLOTS default of stash_bank, which is instantiated without override
  localparam int SLOTS = 32;

  // RESETS
  logic core_rst_n;
  logic hrst_n;
  logic fabric_rst_n;
  logic bank_rst_stage;
  logic bank_rst_n;

  stm_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_rst_n)
  );

  stm_reset_sync u_fabric_reset_sync (
    .clk         (hclk),
    .rst_n_async (hresetn),
    .rst_n_sync  (hrst_n)
  );

  stm_sync u_fabric_reset_core_sync (
    .clk (clk),
    .d   (hresetn),
    .q   (fabric_rst_n)
  );

  // Two register stages carry the reset up the spine, and each bank registers it once more
  always_ff @(posedge clk) begin
    bank_rst_stage <= core_rst_n;
    bank_rst_n <= bank_rst_stage;
  end

  // MBIST
  logic        mbist_en_sync;
  logic        bist_active;
  logic        bist_active_next;
  logic        bist_valid;
  logic        bist_write;
  logic [5:0]  bist_addr;
  logic        bist_background;
  logic        bist_invert;
  logic        bist_clear;
  logic [15:0] bist_fail;
  logic [15:0] bist_result;

  stm_sync u_mbist_en_sync (
    .clk (clk),
    .d   (mbist_en),
    .q   (mbist_en_sync)
  );

  stm_mbist u_mbist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .mbist_en        (mbist_en_sync),
    .bist_active     (bist_active),
    .bist_active_next (bist_active_next),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .bist_result     (bist_result)
  );

  // BIST ENABLE COPIES
  // Each pair takes bist_en from its own copy of bist_active's register, placed beside the pair, so the
  // banks see it in the same cycle without the spine-wide fan-out of bist_active. The flow stitches each
  // copy into a chain of the pair's west bank.
  logic [3:0]  pair_bist_en;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pair_bist_en <= '0;
    end else begin
      pair_bist_en <= {4{bist_active_next}};
    end
  end

  // CONFIGURATION AND STATUS CROSSING
  logic        cfg_req;
  logic [10:0] cfg_data;
  logic        cfg_ack;
  logic        sts_req;
  logic [31:0] sts_data;
  logic        sts_ack;
  logic        config_valid;
  logic [8:0]  threshold;
  logic        overflow_en;
  logic        gate_en;
  logic [8:0]  occupancy;
  logic        occupancy_event;
  logic        fill_length_event;
  logic        remap_event;

  stm_regs #(
    .SLOTS (SLOTS)
  ) u_regs (
    .hclk      (hclk),
    .hrst_n    (hrst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .cfg_req   (cfg_req),
    .cfg_data  (cfg_data),
    .cfg_ack   (cfg_ack),
    .sts_req   (sts_req),
    .sts_data  (sts_data),
    .sts_ack   (sts_ack)
  );

  stm_config #(
    .SLOTS (SLOTS)
  ) u_config (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .cfg_req      (cfg_req),
    .cfg_data     (cfg_data),
    .cfg_ack      (cfg_ack),
    .sts_req      (sts_req),
    .sts_data     (sts_data),
    .sts_ack      (sts_ack),
    .config_valid (config_valid),
    .threshold    (threshold),
    .overflow_en  (overflow_en),
    .gate_en      (gate_en),
    .occupancy    (occupancy),
    .overflow     (lookup_overflow),
    .error_event  ({remap_event, fill_length_event, occupancy_event}),
    .bist_done    (mbist_done),
    .bist_fail    (mbist_fail),
    .bist_result  (bist_result)
  );

  // PORT ENABLE
  logic banks_ready;
  logic port_enable;

  assign port_enable = config_valid & banks_ready & !bist_active;

  // BANK SIGNALS
  logic [7:0]    clk_en;
  logic          req_valid;
  logic [31:0]   req_addr;
  logic          req_remap;
  logic [23:0]   req_leaf;
  logic [7:0]    ins_valid;
  logic          ins_first;
  logic          ins_held;
  logic [31:0]   ins_addr;
  logic [23:0]   ins_leaf;
  logic [255:0]  ins_data;
  logic          sel_start;
  logic [23:0]   sel_path_leaf;
  logic          sel_level_valid;
  logic [4:0]    sel_level;
  logic          sel_done;
  logic [7:0]    sel_offer_valid;
  logic [31:0]   sel_offer_mask;
  logic [159:0]  sel_offer_slot;
  logic [7:0]    sel_grant_valid;
  logic [31:0]   sel_grant_mask;
  logic [7:0]    sel_read_valid;
  logic [39:0]   sel_read_slot;
  logic [7:0]    sel_read_beat;
  logic [31:0]   sel_read_tag;
  logic [7:0]    rd_valid;
  logic [7:0]    rd_kind;
  logic [7:0]    rd_hit;
  logic [7:0]    rd_last;
  logic [31:0]   rd_tag;
  logic [7:0]    rd_real;
  logic [255:0]  rd_addr;
  logic [191:0]  rd_leaf;
  logic [2047:0] rd_data;

  // READ TRUNKS
  // Pair k (banks 2k and 2k+1) joins both read chains, the lookup chain and the write-back chain, and each
  // runs in two halves: pairs 0 and 1 join the half that runs north from the south end, pairs 3 and 2 the
  // half that runs south from the north end. The halves meet at the middle of the spine, at the lookup
  // unit's beat registers and at the write-back unit's return registers, so that no beat crosses more than
  // half the die height in its cycle.
  logic [255:0] lookup_chain [4];
  logic [316:0] return_chain [4];
  logic [255:0] answer_data;
  logic [316:0] return_beat;

  for (genvar pair = 0; pair < 4; pair++) begin : g_read_row
    logic [255:0] lookup_from_outer;
    logic [316:0] return_from_outer;

    if (pair == 0 || pair == 3) begin : g_chain_end
      assign lookup_from_outer = '0;
      assign return_from_outer = '0;
    end else if (pair == 1) begin : g_south_half
      assign lookup_from_outer = lookup_chain[0];
      assign return_from_outer = return_chain[0];
    end else begin : g_north_half
      assign lookup_from_outer = lookup_chain[3];
      assign return_from_outer = return_chain[3];
    end

    stm_read_join u_read_join (
      .rd_valid   (rd_valid[2*pair +: 2]),
      .rd_kind    (rd_kind[2*pair +: 2]),
      .rd_tag     (rd_tag[8*pair +: 8]),
      .rd_real    (rd_real[2*pair +: 2]),
      .rd_addr    (rd_addr[64*pair +: 64]),
      .rd_leaf    (rd_leaf[48*pair +: 48]),
      .rd_data    (rd_data[512*pair +: 512]),
      .lookup_in  (lookup_from_outer),
      .lookup_out (lookup_chain[pair]),
      .return_in  (return_from_outer),
      .return_out (return_chain[pair])
    );
  end

  assign answer_data = lookup_chain[1] | lookup_chain[2];
  assign return_beat = return_chain[1] | return_chain[2];

  logic [7:0]    stat_freed;
  logic [7:0]    stat_busy;
  logic [7:0]    stat_ready;

  // STATUS STAGE
  // stat_freed is registered beside each pair ahead of the fill's credit adders at the south end, so a
  // freed slot returns its credit one cycle later. The stage clears with the credits during BIST, so no
  // free from before its end counts after it. The flow stitches each stage into its bank's first chain.
  logic [7:0]    bank_stat_freed;

  always_ff @(posedge clk) begin
    if (!core_rst_n | bist_active) begin
      bank_stat_freed <= '0;
    end else begin
      bank_stat_freed <= stat_freed;
    end
  end

  // LOOKUP
  logic          lookup_transfer;
  logic          evict_allowed;
  logic [23:0]   evict_leaf;
  logic          evict_accepted;
  logic          loop_active;
  logic          wb_busy;
  logic          wb_start;
  logic [23:0]   wb_path_leaf;
  logic          wb_done;

  stm_lookup u_lookup (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .enable           (port_enable),
    .abort            (bist_active),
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
    .req_valid        (req_valid),
    .req_addr         (req_addr),
    .req_remap        (req_remap),
    .req_leaf         (req_leaf),
    .lookup_transfer  (lookup_transfer),
    .rd_valid         (rd_valid),
    .rd_kind          (rd_kind),
    .rd_hit           (rd_hit),
    .rd_last          (rd_last),
    .answer_data      (answer_data),
    .evict_allowed    (evict_allowed),
    .evict_leaf       (evict_leaf),
    .evict_accepted   (evict_accepted),
    .loop_active      (loop_active),
    .wb_busy          (wb_busy),
    .wb_start         (wb_start),
    .wb_path_leaf     (wb_path_leaf),
    .remap_event      (remap_event)
  );

  // FILL
  logic [7:0] fill_transfer;

  stm_fill #(
    .SLOTS (SLOTS)
  ) u_fill (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .enable            (port_enable),
    .abort             (bist_active),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_data         (fill_data),
    .fill_hdr_real     (fill_hdr_real),
    .fill_hdr_addr     (fill_hdr_addr),
    .fill_hdr_leaf     (fill_hdr_leaf),
    .fill_path_leaf    (fill_path_leaf),
    .fill_last         (fill_last),
    .ins_valid         (ins_valid),
    .ins_first         (ins_first),
    .ins_held          (ins_held),
    .ins_addr          (ins_addr),
    .ins_leaf          (ins_leaf),
    .ins_data          (ins_data),
    .fill_transfer     (fill_transfer),
    .stat_freed        (bank_stat_freed),
    .evict_allowed     (evict_allowed),
    .evict_leaf        (evict_leaf),
    .evict_accepted    (evict_accepted),
    .wb_done           (wb_done),
    .threshold         (threshold),
    .overflow_en       (overflow_en),
    .lookup_overflow   (lookup_overflow),
    .occupancy         (occupancy),
    .occupancy_event   (occupancy_event),
    .fill_length_event (fill_length_event)
  );

  // WRITE-BACK
  logic [7:0] wb_transfer;

  stm_writeback u_writeback (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .abort           (bist_active),
    .start           (wb_start),
    .start_path_leaf (wb_path_leaf),
    .loop_active     (loop_active),
    .busy            (wb_busy),
    .done            (wb_done),
    .sel_start       (sel_start),
    .sel_path_leaf   (sel_path_leaf),
    .sel_level_valid (sel_level_valid),
    .sel_level       (sel_level),
    .sel_done        (sel_done),
    .sel_offer_valid (sel_offer_valid),
    .sel_offer_mask  (sel_offer_mask),
    .sel_offer_slot  (sel_offer_slot),
    .sel_grant_valid (sel_grant_valid),
    .sel_grant_mask  (sel_grant_mask),
    .sel_read_valid  (sel_read_valid),
    .sel_read_slot   (sel_read_slot),
    .sel_read_beat   (sel_read_beat),
    .sel_read_tag    (sel_read_tag),
    .fill_write      (fill_transfer),
    .rd_valid        (rd_valid),
    .rd_kind         (rd_kind),
    .return_beat     (return_beat),
    .bank_transfer   (wb_transfer),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_data         (wb_data),
    .wb_hdr_real     (wb_hdr_real),
    .wb_hdr_addr     (wb_hdr_addr),
    .wb_hdr_leaf     (wb_hdr_leaf),
    .wb_last         (wb_last)
  );

  // CLOCK ENABLES
  stm_power u_power (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .bist_active     (bist_active),
    .gate_en         (gate_en),
    .stat_ready      (stat_ready),
    .stat_busy       (stat_busy),
    .lookup_transfer (lookup_transfer),
    .fill_transfer   (fill_transfer),
    .wb_transfer     (wb_transfer),
    .clk_en          (clk_en),
    .banks_ready     (banks_ready)
  );

  // BANK SCAN PORT STAGES
  // Each bank chain is registered once at each top port, because the top's port budget, the
  // bank's own budget and the spine wire do not fit into one cycle. The stages have no reset, so
  // that they shift during a reset too. The flow leaves them out of its own chains by name.
  logic [31:0] scan_in_stage;
  logic [31:0] scan_out_stage;
  logic [31:0] bank_scan_out;

  always_ff @(posedge clk) begin
    scan_in_stage <= scan_in[31:0];
    scan_out_stage <= bank_scan_out;
  end

  assign scan_out[31:0] = scan_out_stage;

  // BANKS
  stash_bank u_bank0 (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .clk_en          (clk_en[0]),
    .req_valid       (req_valid),
    .req_addr        (req_addr),
    .req_remap       (req_remap),
    .req_leaf        (req_leaf),
    .ins_valid       (ins_valid[0]),
    .ins_first       (ins_first),
    .ins_held        (ins_held),
    .ins_addr        (ins_addr),
    .ins_leaf        (ins_leaf),
    .ins_data        (ins_data),
    .sel_start       (sel_start),
    .sel_path_leaf   (sel_path_leaf),
    .sel_level_valid (sel_level_valid),
    .sel_level       (sel_level),
    .sel_offer_valid (sel_offer_valid[0]),
    .sel_offer_mask  (sel_offer_mask[3:0]),
    .sel_offer_slot  (sel_offer_slot[19:0]),
    .sel_grant_valid (sel_grant_valid[0]),
    .sel_grant_mask  (sel_grant_mask[3:0]),
    .sel_read_valid  (sel_read_valid[0]),
    .sel_read_slot   (sel_read_slot[4:0]),
    .sel_read_beat   (sel_read_beat[0]),
    .sel_read_tag    (sel_read_tag[3:0]),
    .sel_done        (sel_done),
    .rd_valid        (rd_valid[0]),
    .rd_kind         (rd_kind[0]),
    .rd_hit          (rd_hit[0]),
    .rd_last         (rd_last[0]),
    .rd_tag          (rd_tag[3:0]),
    .rd_real         (rd_real[0]),
    .rd_addr         (rd_addr[31:0]),
    .rd_leaf         (rd_leaf[23:0]),
    .rd_data         (rd_data[255:0]),
    .bist_en         (pair_bist_en[0]),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[1:0]),
    .stat_freed      (stat_freed[0]),
    .stat_busy       (stat_busy[0]),
    .stat_ready      (stat_ready[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in_stage[3:0]),
    .scan_out        (bank_scan_out[3:0])
  );

  stash_bank u_bank1 (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .clk_en          (clk_en[1]),
    .req_valid       (req_valid),
    .req_addr        (req_addr),
    .req_remap       (req_remap),
    .req_leaf        (req_leaf),
    .ins_valid       (ins_valid[1]),
    .ins_first       (ins_first),
    .ins_held        (ins_held),
    .ins_addr        (ins_addr),
    .ins_leaf        (ins_leaf),
    .ins_data        (ins_data),
    .sel_start       (sel_start),
    .sel_path_leaf   (sel_path_leaf),
    .sel_level_valid (sel_level_valid),
    .sel_level       (sel_level),
    .sel_offer_valid (sel_offer_valid[1]),
    .sel_offer_mask  (sel_offer_mask[7:4]),
    .sel_offer_slot  (sel_offer_slot[39:20]),
    .sel_grant_valid (sel_grant_valid[1]),
    .sel_grant_mask  (sel_grant_mask[7:4]),
    .sel_read_valid  (sel_read_valid[1]),
    .sel_read_slot   (sel_read_slot[9:5]),
    .sel_read_beat   (sel_read_beat[1]),
    .sel_read_tag    (sel_read_tag[7:4]),
    .sel_done        (sel_done),
    .rd_valid        (rd_valid[1]),
    .rd_kind         (rd_kind[1]),
    .rd_hit          (rd_hit[1]),
    .rd_last         (rd_last[1]),
    .rd_tag          (rd_tag[7:4]),
    .rd_real         (rd_real[1]),
    .rd_addr         (rd_addr[63:32]),
    .rd_leaf         (rd_leaf[47:24]),
    .rd_data         (rd_data[511:256]),
    .bist_en         (pair_bist_en[0]),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[3:2]),
    .stat_freed      (stat_freed[1]),
    .stat_busy       (stat_busy[1]),
    .stat_ready      (stat_ready[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in_stage[7:4]),
    .scan_out        (bank_scan_out[7:4])
  );

  stash_bank u_bank2 (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .clk_en          (clk_en[2]),
    .req_valid       (req_valid),
    .req_addr        (req_addr),
    .req_remap       (req_remap),
    .req_leaf        (req_leaf),
    .ins_valid       (ins_valid[2]),
    .ins_first       (ins_first),
    .ins_held        (ins_held),
    .ins_addr        (ins_addr),
    .ins_leaf        (ins_leaf),
    .ins_data        (ins_data),
    .sel_start       (sel_start),
    .sel_path_leaf   (sel_path_leaf),
    .sel_level_valid (sel_level_valid),
    .sel_level       (sel_level),
    .sel_offer_valid (sel_offer_valid[2]),
    .sel_offer_mask  (sel_offer_mask[11:8]),
    .sel_offer_slot  (sel_offer_slot[59:40]),
    .sel_grant_valid (sel_grant_valid[2]),
    .sel_grant_mask  (sel_grant_mask[11:8]),
    .sel_read_valid  (sel_read_valid[2]),
    .sel_read_slot   (sel_read_slot[14:10]),
    .sel_read_beat   (sel_read_beat[2]),
    .sel_read_tag    (sel_read_tag[11:8]),
    .sel_done        (sel_done),
    .rd_valid        (rd_valid[2]),
    .rd_kind         (rd_kind[2]),
    .rd_hit          (rd_hit[2]),
    .rd_last         (rd_last[2]),
    .rd_tag          (rd_tag[11:8]),
    .rd_real         (rd_real[2]),
    .rd_addr         (rd_addr[95:64]),
    .rd_leaf         (rd_leaf[71:48]),
    .rd_data         (rd_data[767:512]),
    .bist_en         (pair_bist_en[1]),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[5:4]),
    .stat_freed      (stat_freed[2]),
    .stat_busy       (stat_busy[2]),
    .stat_ready      (stat_ready[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in_stage[11:8]),
    .scan_out        (bank_scan_out[11:8])
  );

  stash_bank u_bank3 (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .clk_en          (clk_en[3]),
    .req_valid       (req_valid),
    .req_addr        (req_addr),
    .req_remap       (req_remap),
    .req_leaf        (req_leaf),
    .ins_valid       (ins_valid[3]),
    .ins_first       (ins_first),
    .ins_held        (ins_held),
    .ins_addr        (ins_addr),
    .ins_leaf        (ins_leaf),
    .ins_data        (ins_data),
    .sel_start       (sel_start),
    .sel_path_leaf   (sel_path_leaf),
    .sel_level_valid (sel_level_valid),
    .sel_level       (sel_level),
    .sel_offer_valid (sel_offer_valid[3]),
    .sel_offer_mask  (sel_offer_mask[15:12]),
    .sel_offer_slot  (sel_offer_slot[79:60]),
    .sel_grant_valid (sel_grant_valid[3]),
    .sel_grant_mask  (sel_grant_mask[15:12]),
    .sel_read_valid  (sel_read_valid[3]),
    .sel_read_slot   (sel_read_slot[19:15]),
    .sel_read_beat   (sel_read_beat[3]),
    .sel_read_tag    (sel_read_tag[15:12]),
    .sel_done        (sel_done),
    .rd_valid        (rd_valid[3]),
    .rd_kind         (rd_kind[3]),
    .rd_hit          (rd_hit[3]),
    .rd_last         (rd_last[3]),
    .rd_tag          (rd_tag[15:12]),
    .rd_real         (rd_real[3]),
    .rd_addr         (rd_addr[127:96]),
    .rd_leaf         (rd_leaf[95:72]),
    .rd_data         (rd_data[1023:768]),
    .bist_en         (pair_bist_en[1]),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[7:6]),
    .stat_freed      (stat_freed[3]),
    .stat_busy       (stat_busy[3]),
    .stat_ready      (stat_ready[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in_stage[15:12]),
    .scan_out        (bank_scan_out[15:12])
  );

  stash_bank u_bank4 (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .clk_en          (clk_en[4]),
    .req_valid       (req_valid),
    .req_addr        (req_addr),
    .req_remap       (req_remap),
    .req_leaf        (req_leaf),
    .ins_valid       (ins_valid[4]),
    .ins_first       (ins_first),
    .ins_held        (ins_held),
    .ins_addr        (ins_addr),
    .ins_leaf        (ins_leaf),
    .ins_data        (ins_data),
    .sel_start       (sel_start),
    .sel_path_leaf   (sel_path_leaf),
    .sel_level_valid (sel_level_valid),
    .sel_level       (sel_level),
    .sel_offer_valid (sel_offer_valid[4]),
    .sel_offer_mask  (sel_offer_mask[19:16]),
    .sel_offer_slot  (sel_offer_slot[99:80]),
    .sel_grant_valid (sel_grant_valid[4]),
    .sel_grant_mask  (sel_grant_mask[19:16]),
    .sel_read_valid  (sel_read_valid[4]),
    .sel_read_slot   (sel_read_slot[24:20]),
    .sel_read_beat   (sel_read_beat[4]),
    .sel_read_tag    (sel_read_tag[19:16]),
    .sel_done        (sel_done),
    .rd_valid        (rd_valid[4]),
    .rd_kind         (rd_kind[4]),
    .rd_hit          (rd_hit[4]),
    .rd_last         (rd_last[4]),
    .rd_tag          (rd_tag[19:16]),
    .rd_real         (rd_real[4]),
    .rd_addr         (rd_addr[159:128]),
    .rd_leaf         (rd_leaf[119:96]),
    .rd_data         (rd_data[1279:1024]),
    .bist_en         (pair_bist_en[2]),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[9:8]),
    .stat_freed      (stat_freed[4]),
    .stat_busy       (stat_busy[4]),
    .stat_ready      (stat_ready[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in_stage[19:16]),
    .scan_out        (bank_scan_out[19:16])
  );

  stash_bank u_bank5 (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .clk_en          (clk_en[5]),
    .req_valid       (req_valid),
    .req_addr        (req_addr),
    .req_remap       (req_remap),
    .req_leaf        (req_leaf),
    .ins_valid       (ins_valid[5]),
    .ins_first       (ins_first),
    .ins_held        (ins_held),
    .ins_addr        (ins_addr),
    .ins_leaf        (ins_leaf),
    .ins_data        (ins_data),
    .sel_start       (sel_start),
    .sel_path_leaf   (sel_path_leaf),
    .sel_level_valid (sel_level_valid),
    .sel_level       (sel_level),
    .sel_offer_valid (sel_offer_valid[5]),
    .sel_offer_mask  (sel_offer_mask[23:20]),
    .sel_offer_slot  (sel_offer_slot[119:100]),
    .sel_grant_valid (sel_grant_valid[5]),
    .sel_grant_mask  (sel_grant_mask[23:20]),
    .sel_read_valid  (sel_read_valid[5]),
    .sel_read_slot   (sel_read_slot[29:25]),
    .sel_read_beat   (sel_read_beat[5]),
    .sel_read_tag    (sel_read_tag[23:20]),
    .sel_done        (sel_done),
    .rd_valid        (rd_valid[5]),
    .rd_kind         (rd_kind[5]),
    .rd_hit          (rd_hit[5]),
    .rd_last         (rd_last[5]),
    .rd_tag          (rd_tag[23:20]),
    .rd_real         (rd_real[5]),
    .rd_addr         (rd_addr[191:160]),
    .rd_leaf         (rd_leaf[143:120]),
    .rd_data         (rd_data[1535:1280]),
    .bist_en         (pair_bist_en[2]),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[11:10]),
    .stat_freed      (stat_freed[5]),
    .stat_busy       (stat_busy[5]),
    .stat_ready      (stat_ready[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in_stage[23:20]),
    .scan_out        (bank_scan_out[23:20])
  );

  stash_bank u_bank6 (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .clk_en          (clk_en[6]),
    .req_valid       (req_valid),
    .req_addr        (req_addr),
    .req_remap       (req_remap),
    .req_leaf        (req_leaf),
    .ins_valid       (ins_valid[6]),
    .ins_first       (ins_first),
    .ins_held        (ins_held),
    .ins_addr        (ins_addr),
    .ins_leaf        (ins_leaf),
    .ins_data        (ins_data),
    .sel_start       (sel_start),
    .sel_path_leaf   (sel_path_leaf),
    .sel_level_valid (sel_level_valid),
    .sel_level       (sel_level),
    .sel_offer_valid (sel_offer_valid[6]),
    .sel_offer_mask  (sel_offer_mask[27:24]),
    .sel_offer_slot  (sel_offer_slot[139:120]),
    .sel_grant_valid (sel_grant_valid[6]),
    .sel_grant_mask  (sel_grant_mask[27:24]),
    .sel_read_valid  (sel_read_valid[6]),
    .sel_read_slot   (sel_read_slot[34:30]),
    .sel_read_beat   (sel_read_beat[6]),
    .sel_read_tag    (sel_read_tag[27:24]),
    .sel_done        (sel_done),
    .rd_valid        (rd_valid[6]),
    .rd_kind         (rd_kind[6]),
    .rd_hit          (rd_hit[6]),
    .rd_last         (rd_last[6]),
    .rd_tag          (rd_tag[27:24]),
    .rd_real         (rd_real[6]),
    .rd_addr         (rd_addr[223:192]),
    .rd_leaf         (rd_leaf[167:144]),
    .rd_data         (rd_data[1791:1536]),
    .bist_en         (pair_bist_en[3]),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[13:12]),
    .stat_freed      (stat_freed[6]),
    .stat_busy       (stat_busy[6]),
    .stat_ready      (stat_ready[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in_stage[27:24]),
    .scan_out        (bank_scan_out[27:24])
  );

  stash_bank u_bank7 (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .clk_en          (clk_en[7]),
    .req_valid       (req_valid),
    .req_addr        (req_addr),
    .req_remap       (req_remap),
    .req_leaf        (req_leaf),
    .ins_valid       (ins_valid[7]),
    .ins_first       (ins_first),
    .ins_held        (ins_held),
    .ins_addr        (ins_addr),
    .ins_leaf        (ins_leaf),
    .ins_data        (ins_data),
    .sel_start       (sel_start),
    .sel_path_leaf   (sel_path_leaf),
    .sel_level_valid (sel_level_valid),
    .sel_level       (sel_level),
    .sel_offer_valid (sel_offer_valid[7]),
    .sel_offer_mask  (sel_offer_mask[31:28]),
    .sel_offer_slot  (sel_offer_slot[159:140]),
    .sel_grant_valid (sel_grant_valid[7]),
    .sel_grant_mask  (sel_grant_mask[31:28]),
    .sel_read_valid  (sel_read_valid[7]),
    .sel_read_slot   (sel_read_slot[39:35]),
    .sel_read_beat   (sel_read_beat[7]),
    .sel_read_tag    (sel_read_tag[31:28]),
    .sel_done        (sel_done),
    .rd_valid        (rd_valid[7]),
    .rd_kind         (rd_kind[7]),
    .rd_hit          (rd_hit[7]),
    .rd_last         (rd_last[7]),
    .rd_tag          (rd_tag[31:28]),
    .rd_real         (rd_real[7]),
    .rd_addr         (rd_addr[255:224]),
    .rd_leaf         (rd_leaf[191:168]),
    .rd_data         (rd_data[2047:1792]),
    .bist_en         (pair_bist_en[3]),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[15:14]),
    .stat_freed      (stat_freed[7]),
    .stat_busy       (stat_busy[7]),
    .stat_ready      (stat_ready[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in_stage[31:28]),
    .scan_out        (bank_scan_out[31:28])
  );

  // SPINE SCAN CHAINS
  // Chains 32 to 39 are stitched by the flow after synthesis, so their outputs are tied low
  // here and their inputs have no load in RTL.
  assign scan_out[39:32] = '0;

endmodule
