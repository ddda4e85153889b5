// Merge of the banks' 32 offers into the first four in rotating bank order.
module stm_merge (
  input  logic         clk,
  input  logic         merge,           // offers complete: grant_mask is taken at the next edge
  input  logic [31:0]  offer_mask,      // bank b offer k at [4b+k]; held until the entries are taken
  input  logic [159:0] offer_slot,      // bank b offer k at [20b+5k +: 5]
  input  logic [2:0]   first_bank,      // bank that comes first at this level
  output logic [31:0]  grant_mask,      // same layout as offer_mask
  output logic [3:0]   entry_valid,     // the cycle after merge: bucket position p holds a block
  output logic [11:0]  entry_bank,      // position p at [3p +: 3]
  output logic [19:0]  entry_slot       // position p at [5p +: 5]
);

  // Counts are thermometer codes saturated at four: bit i set means "at least i+1".
  function automatic logic [3:0] thermometer(input logic [3:0] mask);
    thermometer[0] = |mask;
    thermometer[1] = (mask[0] & (mask[1] | mask[2] | mask[3])) | (mask[1] & (mask[2] | mask[3])) | (mask[2] & mask[3]);
    thermometer[2] = (mask[0] & mask[1] & (mask[2] | mask[3])) | (mask[2] & mask[3] & (mask[0] | mask[1]));
    thermometer[3] = &mask;
  endfunction

  function automatic logic [3:0] add_saturated(input logic [3:0] left, input logic [3:0] right);
    add_saturated[0] = left[0] | right[0];
    add_saturated[1] = left[1] | right[1] | (left[0] & right[0]);
    add_saturated[2] = left[2] | right[2] | (left[0] & right[1]) | (left[1] & right[0]);
    add_saturated[3] = left[3] | right[3] | (left[0] & right[2]) | (left[1] & right[1]) | (left[2] & right[0]);
  endfunction

  // Offers of one bank below offer k, at most three.
  function automatic logic [1:0] rank(input logic [3:0] mask, input int offer);
    rank = '0;
    for (int lower = 0; lower < offer; lower++) begin
      rank = rank + 2'(mask[lower]);
    end
  endfunction

  // OFFER COUNTS
  logic [3:0] count [8];

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      count[bank] = thermometer(offer_mask[4*bank +: 4]);
    end
  end

  // OFFERS AHEAD OF EACH BANK
  // Bank b sees the counts of the banks b-1, b-2, ... back to first_bank, summed in a
  // balanced tree so that the depth stays at three saturating adders.
  logic [3:0] ahead [8];

  always_comb begin
    logic [2:0] distance;
    logic [2:0] source;
    logic [3:0] term [8];
    logic [3:0] pair [4];
    logic [3:0] quad [2];

    for (int bank = 0; bank < 8; bank++) begin
      // part selects keep the bank arithmetic unsigned and modulo eight
      distance = bank[2:0] - first_bank;
      term[0] = 4'd0;
      for (int step = 1; step < 8; step++) begin
        source = bank[2:0] - step[2:0];
        term[step] = (step[2:0] <= distance) ? count[source] : 4'd0;
      end
      for (int index = 0; index < 4; index++) begin
        pair[index] = add_saturated(term[2*index], term[2*index+1]);
      end
      quad[0] = add_saturated(pair[0], pair[1]);
      quad[1] = add_saturated(pair[2], pair[3]);
      ahead[bank] = add_saturated(quad[0], quad[1]);
    end
  end

  // GRANTS
  // Offer k of a bank is granted while the offers ahead of it number less than four, that is
  // while the count ahead of its bank has not reached 4 - rank.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int offer = 0; offer < 4; offer++) begin
        grant_mask[4*bank+offer] = offer_mask[4*bank+offer] & !ahead[bank][2'd3 - rank(offer_mask[4*bank +: 4], offer)];
      end
    end
  end

  // BUCKET ENTRIES
  // The counts ahead are kept for one cycle, so that sorting the granted offers into bucket
  // positions stays off the select loop.
  logic [3:0] ahead_kept [8];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (merge) begin
        ahead_kept[bank] <= ahead[bank];
      end
    end
  end

  logic [3:0] place [32];               // one-hot bucket position of each granted offer

  always_comb begin
    logic [2:0] position;

    for (int bank = 0; bank < 8; bank++) begin
      for (int offer = 0; offer < 4; offer++) begin
        position = 3'(ahead_kept[bank][0]) + 3'(ahead_kept[bank][1]) + 3'(ahead_kept[bank][2]) + 3'(ahead_kept[bank][3]);
        position = position + 3'(rank(offer_mask[4*bank +: 4], offer));
        for (int entry = 0; entry < 4; entry++) begin
          place[4*bank+offer][entry] = offer_mask[4*bank+offer] & (position == entry[2:0]);
        end
      end
    end
  end

  always_comb begin
    entry_valid = '0;
    entry_bank = '0;
    entry_slot = '0;
    for (int offer = 0; offer < 32; offer++) begin
      for (int entry = 0; entry < 4; entry++) begin
        entry_valid[entry] = entry_valid[entry] | place[offer][entry];
        entry_bank[3*entry +: 3] = entry_bank[3*entry +: 3] | ({3{place[offer][entry]}} & offer[4:2]);
        entry_slot[5*entry +: 5] = entry_slot[5*entry +: 5] | ({5{place[offer][entry]}} & offer_slot[5*offer +: 5]);
      end
    end
  end

endmodule
