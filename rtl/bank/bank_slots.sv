// Slot state of the bank: block headers, index positions and write-back flags.
module bank_slots #(
  parameter int SLOTS = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  // INSERT
  input  logic              insert_valid,
  input  logic              insert_first,
  input  logic              insert_held,
  input  logic [31:0]       insert_address,
  input  logic [23:0]       insert_leaf,
  output logic [4:0]        insert_slot,          // slot of the beat in the insert register
  // INDEX POSITION
  input  logic              position_write,
  input  logic [4:0]        position_slot,
  input  logic [5:0]        position_set,
  input  logic              position_way,
  input  logic              position_unindexed,
  input  logic [7:0]        position_tag,
  // REMAP
  input  logic              remap_write,
  input  logic [4:0]        remap_slot,
  input  logic [23:0]       remap_leaf,
  // WRITE-BACK
  input  logic              select_start,
  input  logic              select_done,
  input  logic [31:0]       grant_set,
  input  logic              free_write,
  input  logic [4:0]        free_slot,
  // STATE
  output logic [31:0]       valid,
  output logic [31:0]       complete,
  output logic [31:0]       candidate,
  output logic [31:0]       granted,
  output logic [31:0]       granted_next,
  output logic [31:0]       unindexed,
  output logic [31:0]       way,
  output logic [31:0][5:0]  set,
  output logic [31:0][7:0]  tag,
  output logic [31:0][31:0] address,
  output logic [31:0][23:0] leaf
);

  logic [4:0]  allocate_slot;
  logic [4:0]  allocate_next;
  logic [4:0]  block_slot;
  logic [31:0] free;
  logic [31:0] first_free;

  // ALLOCATION
  // The lowest free slot is registered from the valid bits of the cycle before. First beats
  // are at least two cycles apart, so the slot taken by one block has left the register
  // before the next block arrives.
  always_comb begin
    logic lower_free;
    lower_free = 1'b0;
    for (int s = 0; s < 32; s++) begin
      free[s] = !valid[s] && s < SLOTS;
      first_free[s] = free[s] & !lower_free;
      lower_free = lower_free | free[s];
    end
  end

  always_comb begin
    allocate_next = '0;
    for (int s = 0; s < 32; s++) begin
      allocate_next = allocate_next | (first_free[s] ? 5'(s) : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    allocate_slot <= allocate_next;
  end

  always_ff @(posedge clk) begin
    if (insert_valid && insert_first) begin
      block_slot <= allocate_slot;
    end
  end

  assign insert_slot = insert_first ? allocate_slot : block_slot;

  // SLOTS
  for (genvar s = 0; s < 32; s++) begin : g_slot
    if (s < SLOTS) begin : g_present
      logic insert_here;
      logic complete_here;
      logic position_here;
      logic remap_here;
      logic free_here;
      logic valid_flop;
      logic complete_flop;
      logic held_flop;
      logic candidate_flop;
      logic granted_flop;
      logic unindexed_flop;
      logic way_flop;
      logic [5:0] set_flop;
      logic [7:0] tag_flop;
      logic [31:0] address_flop;
      logic [23:0] leaf_flop;

      assign insert_here = insert_valid & insert_first & (insert_slot == 5'(s));
      assign complete_here = insert_valid & !insert_first & (insert_slot == 5'(s));
      assign position_here = position_write & (position_slot == 5'(s));
      assign remap_here = remap_write & (remap_slot == 5'(s));
      assign free_here = free_write & (free_slot == 5'(s));

      // CONTROL FLAGS
      always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
          valid_flop <= 1'b0;
          complete_flop <= 1'b0;
          held_flop <= 1'b0;
          candidate_flop <= 1'b0;
        end else begin
          if (insert_here) begin
            valid_flop <= 1'b1;
          end else if (free_here) begin
            valid_flop <= 1'b0;
          end

          if (insert_here) begin
            complete_flop <= 1'b0;
          end else if (complete_here) begin
            complete_flop <= 1'b1;
          end

          if (insert_here) begin
            held_flop <= insert_held;
          end else if (select_done) begin
            held_flop <= 1'b0;
          end

          if (insert_here || select_done) begin
            candidate_flop <= 1'b0;
          end else if (select_start) begin
            candidate_flop <= valid_flop & complete_flop & !held_flop;
          end
        end
      end

      // GRANTED
      always_comb begin
        if (insert_here || select_start || select_done) begin
          granted_next[s] = 1'b0;
        end else begin
          granted_next[s] = granted_flop | grant_set[s];
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
          granted_flop <= 1'b0;
        end else begin
          granted_flop <= granted_next[s];
        end
      end

      // INDEX POSITION
      // A new block counts as unindexed until its position is written one cycle later, so
      // that its slot never looks live at a stale position.
      always_ff @(posedge clk) begin
        if (insert_here) begin
          unindexed_flop <= 1'b1;
        end else if (position_here) begin
          unindexed_flop <= position_unindexed;
        end
      end

      always_ff @(posedge clk) begin
        if (position_here) begin
          way_flop <= position_way;
          set_flop <= position_set;
          tag_flop <= position_tag;
        end
      end

      // HEADER
      always_ff @(posedge clk) begin
        if (insert_here) begin
          address_flop <= insert_address;
        end
      end

      always_ff @(posedge clk) begin
        if (insert_here) begin
          leaf_flop <= insert_leaf;
        end else if (remap_here) begin
          leaf_flop <= remap_leaf;
        end
      end

      assign valid[s] = valid_flop;
      assign complete[s] = complete_flop;
      assign candidate[s] = candidate_flop;
      assign granted[s] = granted_flop;
      assign unindexed[s] = unindexed_flop;
      assign way[s] = way_flop;
      assign set[s] = set_flop;
      assign tag[s] = tag_flop;
      assign address[s] = address_flop;
      assign leaf[s] = leaf_flop;
    end else begin : g_absent
      assign valid[s] = 1'b0;
      assign complete[s] = 1'b0;
      assign candidate[s] = 1'b0;
      assign granted[s] = 1'b0;
      assign granted_next[s] = 1'b0;
      assign unindexed[s] = 1'b0;
      assign way[s] = 1'b0;
      assign set[s] = '0;
      assign tag[s] = '0;
      assign address[s] = '0;
      assign leaf[s] = '0;
    end
  end

endmodule
