// Lookup pipeline of the bank: index read, confirmation against the slots, answer beats.
module bank_lookup (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  // REQUEST
  input  logic              request_valid,
  input  logic [31:0]       request_address,
  input  logic              request_remap,
  input  logic [23:0]       request_leaf,
  // SLOTS
  input  logic [31:0]       slot_valid,
  input  logic [31:0]       slot_complete,
  input  logic [31:0]       slot_granted_next,
  input  logic [31:0]       slot_unindexed,
  input  logic [31:0]       slot_way,
  input  logic [31:0][31:0] slot_address,
  output logic              remap_write,
  output logic [4:0]        remap_slot,
  output logic [23:0]       remap_leaf,
  // INDEX PORT
  input  logic              index_busy,
  output logic              index_read,
  output logic [5:0]        index_set,
  input  logic [27:0]       index_data,
  // ANSWER BEATS
  output logic              beat_valid,
  output logic              beat_read,            // the beat carries a data row
  output logic [5:0]        beat_row,
  output logic              beat_hit,
  output logic              beat_last,
  input  logic              beat_taken,
  // STATUS
  output logic              busy
);

  logic [5:0]  hash_set;
  logic [7:0]  hash_tag;
  logic        waiting;
  logic        index_pending;
  logic        reading;
  logic        confirming;
  logic [5:0]  lookup_set;
  logic [7:0]  lookup_tag;
  logic        lookup_remap;
  logic [23:0] lookup_leaf;
  logic [31:0] address_match;
  logic [27:0] entry_row;
  logic [31:0] usable;
  logic [31:0] usable_way0;
  logic [31:0] usable_way1;
  logic [31:0] usable_unindexed;
  logic [31:0] way0_usable;
  logic [31:0] way1_usable;
  logic        unindexed_hit;
  logic [4:0]  unindexed_slot;
  logic [4:0]  unindexed_slot_next;
  logic        entry0_valid;
  logic        entry1_valid;
  logic [7:0]  entry0_tag;
  logic [7:0]  entry1_tag;
  logic [4:0]  entry0_slot;
  logic [4:0]  entry1_slot;
  logic        way0_hit;
  logic        way1_hit;
  logic        answer_hit;
  logic [4:0]  answer_slot;
  logic        answer_beat;
  logic        answer_pending;
  logic        remap_pending;

  bank_hash u_hash (
    .address (request_address),
    .set     (hash_set),
    .tag     (hash_tag)
  );

  // INDEX READ
  // The request register drives the index port through the hash. An insert write wins the
  // port, and the lookup then issues its read from the registered set one cycle later.
  assign index_pending = request_valid | waiting;
  assign index_read = index_pending & !index_busy;
  assign index_set = request_valid ? hash_set : lookup_set;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      waiting <= 1'b0;
      reading <= 1'b0;
      confirming <= 1'b0;
    end else begin
      waiting <= index_pending & index_busy;
      reading <= index_read;
      confirming <= reading;
    end
  end

  // ADDRESS COMPARE
  // Only complete blocks count. A slot that is freed and takes a new block while the
  // lookup waits for the index port is invalid or incomplete at one of the two samples.
  always_ff @(posedge clk) begin
    if (request_valid) begin
      lookup_set <= hash_set;
      lookup_tag <= hash_tag;
      lookup_remap <= request_remap;
      lookup_leaf <= request_leaf;
      for (int s = 0; s < 32; s++) begin
        address_match[s] <= slot_valid[s] & slot_complete[s] & (slot_address[s] == request_address);
      end
    end
  end

  // SLOT QUALIFICATION
  // Granted bits are taken as they will be after this edge. A block granted later is still
  // answered, and the data port keeps its slot until the answer rows have been read.
  // Equal addresses have equal sets, so an indexed slot that matches holds the set read.
  always_comb begin
    usable = address_match & slot_valid & slot_complete & ~slot_granted_next;
    usable_way0 = usable & ~slot_unindexed & ~slot_way;
    usable_way1 = usable & ~slot_unindexed & slot_way;
    usable_unindexed = usable & slot_unindexed;
    unindexed_slot_next = '0;
    for (int s = 0; s < 32; s++) begin
      unindexed_slot_next = unindexed_slot_next | (usable_unindexed[s] ? 5'(s) : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      entry_row <= index_data;
      way0_usable <= usable_way0;
      way1_usable <= usable_way1;
      unindexed_hit <= |usable_unindexed;
      unindexed_slot <= unindexed_slot_next;
    end
  end

  // DECISION
  assign {entry1_valid, entry1_tag, entry1_slot, entry0_valid, entry0_tag, entry0_slot} = entry_row;
  assign way0_hit = entry0_valid & (entry0_tag == lookup_tag) & way0_usable[entry0_slot];
  assign way1_hit = entry1_valid & (entry1_tag == lookup_tag) & way1_usable[entry1_slot];

  always_ff @(posedge clk) begin
    if (confirming) begin
      answer_hit <= way0_hit | way1_hit | unindexed_hit;
      if (way0_hit) begin
        answer_slot <= entry0_slot;
      end else if (way1_hit) begin
        answer_slot <= entry1_slot;
      end else begin
        answer_slot <= unindexed_slot;
      end
    end
  end

  // ANSWER
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      answer_pending <= 1'b0;
      answer_beat <= 1'b0;
      remap_pending <= 1'b0;
    end else begin
      remap_pending <= confirming & lookup_remap & (way0_hit | way1_hit | unindexed_hit);
      if (confirming) begin
        answer_pending <= 1'b1;
        answer_beat <= 1'b0;
      end else if (beat_taken) begin
        answer_pending <= answer_hit & !answer_beat;
        answer_beat <= 1'b1;
      end
    end
  end

  assign beat_valid = answer_pending;
  assign beat_read = answer_hit;
  assign beat_row = {answer_slot, answer_beat};
  assign beat_hit = answer_hit;
  assign beat_last = answer_beat | !answer_hit;

  // REMAP
  assign remap_write = remap_pending;
  assign remap_slot = answer_slot;
  assign remap_leaf = lookup_leaf;

  assign busy = request_valid | waiting | reading | confirming | answer_pending | remap_pending;

endmodule
