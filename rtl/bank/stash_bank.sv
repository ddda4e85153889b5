// Stash bank partition: slots, address index, block data and the write-back select.
module stash_bank #(parameter int SLOTS = 32) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_en,
  // LOOKUP
  input  logic         req_valid,
  input  logic [31:0]  req_addr,
  input  logic         req_remap,
  input  logic [23:0]  req_leaf,
  // FILL
  input  logic         ins_valid,
  input  logic         ins_first,
  input  logic         ins_held,
  input  logic [31:0]  ins_addr,
  input  logic [23:0]  ins_leaf,
  input  logic [255:0] ins_data,
  // SELECT AND WRITE-BACK READS
  input  logic         sel_start,
  input  logic [23:0]  sel_path_leaf,
  input  logic         sel_level_valid,
  input  logic [4:0]   sel_level,
  output logic         sel_offer_valid,
  output logic [3:0]   sel_offer_mask,
  output logic [19:0]  sel_offer_slot,
  input  logic         sel_grant_valid,
  input  logic [3:0]   sel_grant_mask,
  input  logic         sel_read_valid,
  input  logic [4:0]   sel_read_slot,
  input  logic         sel_read_beat,
  input  logic [3:0]   sel_read_tag,
  input  logic         sel_done,
  // READ DATA
  output logic         rd_valid,
  output logic         rd_kind,
  output logic         rd_hit,
  output logic         rd_last,
  output logic [3:0]   rd_tag,
  output logic         rd_real,
  output logic [31:0]  rd_addr,
  output logic [23:0]  rd_leaf,
  output logic [255:0] rd_data,
  // MEMORY BIST
  input  logic         bist_en,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [5:0]   bist_addr,
  input  logic         bist_background,
  input  logic         bist_invert,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail,
  // STATUS
  output logic         stat_freed,
  output logic         stat_busy,
  output logic         stat_ready,
  // SCAN
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,                  // chains are stitched by the flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  logic clk_gated;
  logic reset_n;

  // Port registers
  logic         req_valid_q;
  logic [31:0]  req_addr_q;
  logic         req_remap_q;
  logic [23:0]  req_leaf_q;
  logic         ins_valid_q;
  logic         ins_first_q;
  logic         ins_held_q;
  logic [31:0]  ins_addr_q;
  logic [23:0]  ins_leaf_q;
  logic [255:0] ins_data_q;
  logic         sel_start_q;
  logic [23:0]  sel_path_leaf_q;
  logic         sel_level_valid_q;
  logic [4:0]   sel_level_q;
  logic         sel_grant_valid_q;
  logic [3:0]   sel_grant_mask_q;
  logic         sel_read_valid_q;
  logic [4:0]   sel_read_slot_q;
  logic         sel_read_beat_q;
  logic [3:0]   sel_read_tag_q;
  logic         sel_done_q;
  logic         bist_en_q;
  logic         bist_valid_q;
  logic         bist_write_q;
  logic [5:0]   bist_addr_q;
  logic         bist_background_q;
  logic         bist_invert_q;
  logic         bist_clear_q;

  // Slot state
  logic [4:0]        insert_slot;
  logic [31:0]       slot_valid;
  logic [31:0]       slot_complete;
  logic [31:0]       slot_candidate;
  logic [31:0]       slot_granted;
  logic [31:0]       slot_granted_next;
  logic [31:0]       slot_unindexed;
  logic [31:0]       slot_way;
  logic [31:0][5:0]  slot_set;
  logic [31:0][7:0]  slot_tag;
  logic [31:0][31:0] slot_address;
  logic [31:0][23:0] slot_leaf;
  logic [31:0]       grant_set;
  logic              free_write;
  logic [4:0]        free_slot;

  // Index
  logic        position_write;
  logic [4:0]  position_slot;
  logic [5:0]  position_set;
  logic        position_way;
  logic        position_unindexed;
  logic [7:0]  position_tag;
  logic        index_busy;
  logic        index_read;
  logic [5:0]  index_set;
  logic        index_enable;
  logic        index_write;
  logic [5:0]  index_address;
  logic [27:0] index_data;
  logic [27:0] index_read_data;
  logic        init_active;

  // Lookup
  logic        remap_write;
  logic [4:0]  remap_slot;
  logic [23:0] remap_leaf;
  logic        answer_valid;
  logic        answer_read;
  logic [5:0]  answer_row;
  logic        answer_hit;
  logic        answer_last;
  logic        answer_taken;

  // Data port
  logic         data_enable;
  logic         data_write;
  logic [5:0]   data_address;
  logic [255:0] data_write_data;
  logic [255:0] data_read_data;

  // BIST
  logic         test_enable;
  logic         test_write;
  logic [5:0]   test_address;
  logic [255:0] data_pattern;
  logic [27:0]  index_pattern;

  logic index_work;
  logic lookup_work;
  logic select_work;
  logic port_work;
  logic bist_work;

  // ROOT CLOCK GATE
  stm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clk_en),
    .test_enable (scan_en),
    .clk_gated   (clk_gated)
  );

  // RESET REGISTER
  always_ff @(posedge clk_gated) begin
    reset_n <= rst_n;
  end

  // INPUT REGISTERS
  always_ff @(posedge clk_gated) begin
    if (!reset_n) begin
      req_valid_q <= 1'b0;
      ins_valid_q <= 1'b0;
      sel_start_q <= 1'b0;
      sel_level_valid_q <= 1'b0;
      sel_grant_valid_q <= 1'b0;
      sel_read_valid_q <= 1'b0;
      sel_done_q <= 1'b0;
      bist_en_q <= 1'b0;
      bist_valid_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      req_valid_q <= req_valid;
      ins_valid_q <= ins_valid;
      sel_start_q <= sel_start;
      sel_level_valid_q <= sel_level_valid;
      sel_grant_valid_q <= sel_grant_valid;
      sel_read_valid_q <= sel_read_valid;
      sel_done_q <= sel_done;
      bist_en_q <= bist_en;
      bist_valid_q <= bist_valid;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk_gated) begin
    req_addr_q <= req_addr;
    req_remap_q <= req_remap;
    req_leaf_q <= req_leaf;
    ins_first_q <= ins_first;
    ins_held_q <= ins_held;
    ins_addr_q <= ins_addr;
    ins_leaf_q <= ins_leaf;
    ins_data_q <= ins_data;
    sel_path_leaf_q <= sel_path_leaf;
    sel_level_q <= sel_level;
    sel_grant_mask_q <= sel_grant_mask;
    sel_read_slot_q <= sel_read_slot;
    sel_read_beat_q <= sel_read_beat;
    sel_read_tag_q <= sel_read_tag;
    bist_write_q <= bist_write;
    bist_addr_q <= bist_addr;
    bist_background_q <= bist_background;
    bist_invert_q <= bist_invert;
  end

  // SLOTS
  bank_slots #(.SLOTS(SLOTS)) u_slots (
    .clk                (clk_gated),
    .rst_n              (reset_n),
    .flush              (bist_en_q),
    .insert_valid       (ins_valid_q),
    .insert_first       (ins_first_q),
    .insert_held        (ins_held_q),
    .insert_address     (ins_addr_q),
    .insert_leaf        (ins_leaf_q),
    .insert_slot        (insert_slot),
    .position_write     (position_write),
    .position_slot      (position_slot),
    .position_set       (position_set),
    .position_way       (position_way),
    .position_unindexed (position_unindexed),
    .position_tag       (position_tag),
    .remap_write        (remap_write),
    .remap_slot         (remap_slot),
    .remap_leaf         (remap_leaf),
    .select_start       (sel_start_q),
    .select_done        (sel_done_q),
    .grant_set          (grant_set),
    .free_write         (free_write),
    .free_slot          (free_slot),
    .valid              (slot_valid),
    .complete           (slot_complete),
    .candidate          (slot_candidate),
    .granted            (slot_granted),
    .granted_next       (slot_granted_next),
    .unindexed          (slot_unindexed),
    .way                (slot_way),
    .set                (slot_set),
    .tag                (slot_tag),
    .address            (slot_address),
    .leaf               (slot_leaf)
  );

  // ADDRESS INDEX
  bank_index u_index (
    .clk                (clk_gated),
    .rst_n              (reset_n),
    .flush              (bist_en_q),
    .insert_valid       (ins_valid_q & ins_first_q),
    .insert_address     (ins_addr_q),
    .insert_slot        (insert_slot),
    .slot_valid         (slot_valid),
    .slot_unindexed     (slot_unindexed),
    .slot_way           (slot_way),
    .slot_set           (slot_set),
    .slot_tag           (slot_tag),
    .position_write     (position_write),
    .position_slot      (position_slot),
    .position_set       (position_set),
    .position_way       (position_way),
    .position_unindexed (position_unindexed),
    .position_tag       (position_tag),
    .lookup_read        (index_read),
    .lookup_set         (index_set),
    .port_busy          (index_busy),
    .ram_enable         (index_enable),
    .ram_write          (index_write),
    .ram_address        (index_address),
    .ram_data           (index_data),
    .init_active        (init_active),
    .busy               (index_work)
  );

  bank_index_ram u_index_ram (
    .clk          (clk_gated),
    .chip_enable  (index_enable),
    .write_enable (index_write),
    .address      (index_address),
    .write_data   (index_data),
    .test_mode    (bist_en_q),
    .test_enable  (test_enable),
    .test_write   (test_write),
    .test_address (test_address),
    .test_data    (index_pattern),
    .read_data    (index_read_data)
  );

  // LOOKUP
  bank_lookup u_lookup (
    .clk               (clk_gated),
    .rst_n             (reset_n),
    .flush             (bist_en_q),
    .request_valid     (req_valid_q),
    .request_address   (req_addr_q),
    .request_remap     (req_remap_q),
    .request_leaf      (req_leaf_q),
    .slot_valid        (slot_valid),
    .slot_complete     (slot_complete),
    .slot_granted_next (slot_granted_next),
    .slot_unindexed    (slot_unindexed),
    .slot_way          (slot_way),
    .slot_address      (slot_address),
    .remap_write       (remap_write),
    .remap_slot        (remap_slot),
    .remap_leaf        (remap_leaf),
    .index_busy        (index_busy),
    .index_read        (index_read),
    .index_set         (index_set),
    .index_data        (index_read_data),
    .beat_valid        (answer_valid),
    .beat_read         (answer_read),
    .beat_row          (answer_row),
    .beat_hit          (answer_hit),
    .beat_last         (answer_last),
    .beat_taken        (answer_taken),
    .busy              (lookup_work)
  );

  // WRITE-BACK SELECT
  bank_select u_select (
    .clk            (clk_gated),
    .rst_n          (reset_n),
    .flush          (bist_en_q),
    .start          (sel_start_q),
    .path_leaf      (sel_path_leaf_q),
    .level_valid    (sel_level_valid_q),
    .level          (sel_level_q),
    .grant_valid    (sel_grant_valid_q),
    .grant_mask     (sel_grant_mask_q),
    .slot_candidate (slot_candidate),
    .slot_granted   (slot_granted),
    .slot_leaf      (slot_leaf),
    .grant_set      (grant_set),
    .offer_valid    (sel_offer_valid),
    .offer_mask     (sel_offer_mask),
    .offer_slot     (sel_offer_slot),
    .busy           (select_work)
  );

  // DATA PORT
  bank_port u_port (
    .clk           (clk_gated),
    .rst_n         (reset_n),
    .flush         (bist_en_q),
    .fill_write    (ins_valid_q),
    .fill_row      ({insert_slot, !ins_first_q}),
    .fill_data     (ins_data_q),
    .lookup_valid  (answer_valid),
    .lookup_read   (answer_read),
    .lookup_row    (answer_row),
    .lookup_hit    (answer_hit),
    .lookup_last   (answer_last),
    .lookup_taken  (answer_taken),
    .read_valid    (sel_read_valid_q),
    .read_slot     (sel_read_slot_q),
    .read_beat     (sel_read_beat_q),
    .read_tag      (sel_read_tag_q),
    .slot_address  (slot_address),
    .slot_leaf     (slot_leaf),
    .free_write    (free_write),
    .free_slot     (free_slot),
    .ram_enable    (data_enable),
    .ram_write     (data_write),
    .ram_address   (data_address),
    .ram_data      (data_write_data),
    .ram_read_data (data_read_data),
    .rd_valid      (rd_valid),
    .rd_kind       (rd_kind),
    .rd_hit        (rd_hit),
    .rd_last       (rd_last),
    .rd_tag        (rd_tag),
    .rd_real       (rd_real),
    .rd_addr       (rd_addr),
    .rd_leaf       (rd_leaf),
    .rd_data       (rd_data),
    .stat_freed    (stat_freed),
    .busy          (port_work)
  );

  bank_data_ram u_data_ram (
    .clk          (clk_gated),
    .chip_enable  (data_enable),
    .write_enable (data_write),
    .address      (data_address),
    .write_data   (data_write_data),
    .test_mode    (bist_en_q),
    .test_enable  (test_enable),
    .test_write   (test_write),
    .test_address (test_address),
    .test_data    (data_pattern),
    .read_data    (data_read_data)
  );

  // MEMORY BIST
  bank_bist u_bist (
    .clk             (clk_gated),
    .rst_n           (reset_n),
    .bist_en         (bist_en_q),
    .bist_valid      (bist_valid_q),
    .bist_write      (bist_write_q),
    .bist_addr       (bist_addr_q),
    .bist_background (bist_background_q),
    .bist_invert     (bist_invert_q),
    .bist_clear      (bist_clear_q),
    .test_enable     (test_enable),
    .test_write      (test_write),
    .test_address    (test_address),
    .data_pattern    (data_pattern),
    .index_pattern   (index_pattern),
    .data_read       (data_read_data),
    .index_read      (index_read_data),
    .bist_fail       (bist_fail),
    .busy            (bist_work)
  );

  // STATUS REGISTERS
  // Busy covers every register that holds work, so the read data, freed and offer outputs
  // are idle in the cycle it falls and stay idle when the spine stops the clock.
  always_ff @(posedge clk_gated) begin
    if (!reset_n) begin
      stat_busy <= 1'b0;
      stat_ready <= 1'b0;
    end else begin
      stat_busy <= req_valid_q | ins_valid_q | sel_start_q | sel_grant_valid_q | sel_read_valid_q
                 | sel_done_q | bist_en_q | index_work | lookup_work | select_work | port_work
                 | bist_work;
      stat_ready <= !bist_en_q & !init_active;
    end
  end

  assign scan_out = '0;

endmodule
