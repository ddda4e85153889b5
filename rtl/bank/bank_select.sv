// Write-back select of the bank: prefix match per slot and the first four eligible slots.
module bank_select (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  // COMMANDS
  input  logic              start,
  input  logic [23:0]       path_leaf,
  input  logic              level_valid,
  input  logic [4:0]        level,
  input  logic              grant_valid,
  input  logic [3:0]        grant_mask,
  // SLOTS
  input  logic [31:0]       slot_candidate,
  input  logic [31:0]       slot_granted,
  input  logic [31:0][23:0] slot_leaf,
  output logic [31:0]       grant_set,
  // OFFERS
  output logic              offer_valid,
  output logic [3:0]        offer_mask,
  output logic [19:0]       offer_slot,
  // STATUS
  output logic              busy
);

  logic [23:0]           active_leaf;
  logic [23:0]           level_mask;
  logic [31:0]           eligible;
  logic [31:0]           eligible_q;
  logic                  eligible_valid;
  logic [31:0][3:0]      near_count;             // eligible slots among the four up to each slot
  logic [31:0][3:0]      count;                  // eligible slots up to each slot
  logic [3:0][31:0]      pick_onehot;            // per offer
  logic [3:0]            pick_mask;
  logic [19:0]           pick_slot;
  logic [3:0]            record_mask;
  logic [19:0]           record_slot;

  // Saturating sum of two counts kept as thermometer codes (bit k set: count above k).
  function automatic logic [3:0] count_sum(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
    return sum;
  endfunction

  function automatic logic [4:0] slot_number(input logic [31:0] onehot);
    logic [4:0] number;
    number = '0;
    for (int s = 0; s < 32; s++) begin
      number = number | (onehot[s] ? 5'(s) : 5'd0);
    end
    return number;
  endfunction

  // PATH LEAF
  always_ff @(posedge clk) begin
    if (start) begin
      active_leaf <= path_leaf;
    end
  end

  // ELIGIBILITY
  // A slot matches level L when the top L bits of its leaf equal those of the path.
  always_comb begin
    for (int b = 0; b < 24; b++) begin
      level_mask[b] = 5'(23 - b) < level;
    end
    for (int s = 0; s < 32; s++) begin
      eligible[s] = slot_candidate[s] & !slot_granted[s] & ~|((slot_leaf[s] ^ active_leaf) & level_mask);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      eligible_valid <= 1'b0;
    end else begin
      eligible_valid <= level_valid;
    end
  end

  // FIRST FOUR ELIGIBLE SLOTS
  // A Kogge-Stone prefix of saturating counts gives each slot the number of eligible slots
  // up to and including itself, in five stages of two gate levels. The first two stages
  // (distances 1 and 2) run in the eligibility cycle and the last three in the offer cycle.
  for (genvar stage = 0; stage < 3; stage++) begin : g_near
    logic [31:0][3:0] total;
    for (genvar s = 0; s < 32; s++) begin : g_slot
      if (stage == 0) begin : g_own
        assign total[s] = {3'b000, eligible[s]};
      end else if (s >= (1 << (stage - 1))) begin : g_sum
        assign total[s] = count_sum(g_near[stage - 1].total[s], g_near[stage - 1].total[s - (1 << (stage - 1))]);
      end else begin : g_keep
        assign total[s] = g_near[stage - 1].total[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (level_valid) begin
      eligible_q <= eligible;
      near_count <= g_near[2].total;
    end
  end

  for (genvar stage = 0; stage < 4; stage++) begin : g_far
    logic [31:0][3:0] total;
    for (genvar s = 0; s < 32; s++) begin : g_slot
      if (stage == 0) begin : g_near_sum
        assign total[s] = near_count[s];
      end else if (s >= (1 << (stage + 1))) begin : g_sum
        assign total[s] = count_sum(g_far[stage - 1].total[s], g_far[stage - 1].total[s - (1 << (stage + 1))]);
      end else begin : g_keep
        assign total[s] = g_far[stage - 1].total[s];
      end
    end
  end

  assign count = g_far[3].total;

  // Slot s is offer k when it is eligible and exactly k eligible slots lie below it.
  for (genvar s = 0; s < 32; s++) begin : g_pick
    if (s == 0) begin : g_lowest
      assign pick_onehot[0][s] = eligible_q[s];
      assign pick_onehot[1][s] = 1'b0;
      assign pick_onehot[2][s] = 1'b0;
      assign pick_onehot[3][s] = 1'b0;
    end else begin : g_above
      assign pick_onehot[0][s] = eligible_q[s] & !count[s - 1][0];
      assign pick_onehot[1][s] = eligible_q[s] & count[s - 1][0] & !count[s - 1][1];
      assign pick_onehot[2][s] = eligible_q[s] & count[s - 1][1] & !count[s - 1][2];
      assign pick_onehot[3][s] = eligible_q[s] & count[s - 1][2] & !count[s - 1][3];
    end
  end

  assign pick_mask = count[31];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pick_slot[5*k +: 5] = slot_number(pick_onehot[k]);
    end
  end

  // OFFER REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      offer_valid <= 1'b0;
      offer_mask <= '0;
      offer_slot <= '0;
    end else begin
      offer_valid <= eligible_valid;
      offer_mask <= eligible_valid ? pick_mask : 4'd0;
      offer_slot <= eligible_valid ? pick_slot : 20'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (eligible_valid) begin
      record_mask <= pick_mask;
      record_slot <= pick_slot;
    end
  end

  // GRANTS
  always_comb begin
    for (int s = 0; s < 32; s++) begin
      grant_set[s] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        grant_set[s] = grant_set[s] | (grant_valid & grant_mask[k] & record_mask[k] & (record_slot[5*k +: 5] == 5'(s)));
      end
    end
  end

  assign busy = level_valid | eligible_valid;

endmodule
