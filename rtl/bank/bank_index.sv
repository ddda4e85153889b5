// Index writes of the bank: row initialization and the insert write built without a read.
module bank_index (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  // INSERT
  input  logic              insert_valid,         // first beat of a block
  input  logic [31:0]       insert_address,
  input  logic [4:0]        insert_slot,
  input  logic [31:0]       slot_valid,
  input  logic [31:0]       slot_unindexed,
  input  logic [31:0]       slot_way,
  input  logic [31:0][5:0]  slot_set,
  input  logic [31:0][7:0]  slot_tag,
  output logic              position_write,
  output logic [4:0]        position_slot,
  output logic [5:0]        position_set,
  output logic              position_way,
  output logic              position_unindexed,
  output logic [7:0]        position_tag,
  // LOOKUP READ
  input  logic              lookup_read,
  input  logic [5:0]        lookup_set,
  output logic              port_busy,            // write in this cycle, the lookup waits
  // MEMORY PORT
  output logic              ram_enable,
  output logic              ram_write,
  output logic [5:0]        ram_address,
  output logic [27:0]       ram_data,
  // STATUS
  output logic              init_active,
  output logic              busy
);

  logic [5:0]  hash_set;
  logic [7:0]  hash_tag;
  logic        stage_valid;
  logic [5:0]  stage_set;
  logic [7:0]  stage_tag;
  logic [4:0]  stage_slot;
  logic [31:0] stage_live0;
  logic [31:0] stage_live1;
  logic        live0;
  logic        live1;
  logic [4:0]  holder0_slot;
  logic [4:0]  holder1_slot;
  logic [7:0]  holder0_tag;
  logic [7:0]  holder1_tag;
  logic [13:0] new_entry;
  logic [13:0] holder0_entry;
  logic [13:0] holder1_entry;
  logic        write_valid;
  logic [5:0]  write_set;
  logic [27:0] write_row;
  logic [5:0]  init_set;

  bank_hash u_hash (
    .address (insert_address),
    .set     (hash_set),
    .tag     (hash_tag)
  );

  // LIVENESS
  // A way is live when a valid indexed slot holds that position. Only the slot flops are
  // read, so stale rows and rows left by removed blocks never count.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= insert_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_valid) begin
      stage_set <= hash_set;
      stage_tag <= hash_tag;
      stage_slot <= insert_slot;
      for (int s = 0; s < 32; s++) begin
        stage_live0[s] <= slot_valid[s] & !slot_unindexed[s] & !slot_way[s] & (slot_set[s] == hash_set);
        stage_live1[s] <= slot_valid[s] & !slot_unindexed[s] & slot_way[s] & (slot_set[s] == hash_set);
      end
    end
  end

  // WAY CHOICE
  assign live0 = |stage_live0;
  assign live1 = |stage_live1;

  assign position_write = stage_valid;
  assign position_slot = stage_slot;
  assign position_set = stage_set;
  assign position_way = live0;
  assign position_unindexed = live0 & live1;
  assign position_tag = stage_tag;

  // ROW REBUILT FROM THE SLOT FLOPS
  // At most one slot holds a position, so the holder's number and tag are ORed out.
  always_comb begin
    holder0_slot = '0;
    holder1_slot = '0;
    holder0_tag = '0;
    holder1_tag = '0;
    for (int s = 0; s < 32; s++) begin
      holder0_slot = holder0_slot | (stage_live0[s] ? 5'(s) : 5'd0);
      holder1_slot = holder1_slot | (stage_live1[s] ? 5'(s) : 5'd0);
      holder0_tag = holder0_tag | (stage_live0[s] ? slot_tag[s] : 8'd0);
      holder1_tag = holder1_tag | (stage_live1[s] ? slot_tag[s] : 8'd0);
    end
  end

  assign new_entry = {1'b1, stage_tag, stage_slot};
  assign holder0_entry = {1'b1, holder0_tag, holder0_slot};
  assign holder1_entry = {live1, holder1_tag, holder1_slot};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= stage_valid & !(live0 & live1);
    end
  end

  always_ff @(posedge clk) begin
    write_set <= stage_set;
    write_row <= live0 ? {new_entry, holder0_entry} : {holder1_entry, new_entry};
  end

  // INITIALIZATION
  // Every row is written to zero after a reset and after BIST, before the bank reports ready.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      init_active <= 1'b1;
      init_set <= '0;
    end else if (init_active) begin
      init_set <= init_set + 6'd1;
      if (init_set == 6'd63) begin
        init_active <= 1'b0;
      end
    end
  end

  // MEMORY PORT
  assign port_busy = init_active | write_valid;
  assign ram_enable = init_active | write_valid | lookup_read;
  assign ram_write = init_active | write_valid;
  assign ram_data = write_valid ? write_row : '0;

  always_comb begin
    if (init_active) begin
      ram_address = init_set;
    end else if (write_valid) begin
      ram_address = write_set;
    end else begin
      ram_address = lookup_set;
    end
  end

  assign busy = stage_valid | write_valid | init_active;

endmodule
