`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 4;
`endif
  localparam int PATTERN_CYCLES = 256;
  localparam int MAX_CYCLES = 4096;
  localparam real HALF_PERIOD_NS = 5.0;

  // CHAIN MAP
  // One word a chain from the file named by +chains=: bit 16 set where scan_out is inverted, the
  // length below it.
  logic [31:0] chain_words [CHAINS];
  int lengths [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  // SCAN PORTS
  // Every clock runs at 100 MHz in the shift mode, in phase.
  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD_NS) clk = ~clk;

`ifdef TOP_LEVEL
  helene_stm dut (
    .clk              (clk),
    .hclk             (clk),
    .rst_n            (1'b1),
    .hresetn          (1'b1),
    .lookup_req_valid (1'b0),
    .lookup_req_ready (),
    .lookup_req_addr  (32'd0),
    .lookup_req_remap (1'b0),
    .lookup_req_leaf  (24'd0),
    .lookup_req_evict (1'b0),
    .lookup_rsp_valid (),
    .lookup_rsp_ready (1'b0),
    .lookup_rsp_hit   (),
    .lookup_rsp_last  (),
    .lookup_rsp_data  (),
    .lookup_overflow  (),
    .fill_valid       (1'b0),
    .fill_ready       (),
    .fill_data        (256'd0),
    .fill_hdr_real    (1'b0),
    .fill_hdr_addr    (32'd0),
    .fill_hdr_leaf    (24'd0),
    .fill_path_leaf   (24'd0),
    .fill_last        (1'b0),
    .wb_valid         (),
    .wb_ready         (1'b0),
    .wb_data          (),
    .wb_hdr_real      (),
    .wb_hdr_addr      (),
    .wb_hdr_leaf      (),
    .wb_last          (),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (12'd0),
    .ahb_htrans       (2'd0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd2),
    .ahb_hwdata       (32'd0),
    .ahb_hready       (1'b1),
    .ahb_hrdata       (),
    .ahb_hreadyout    (),
    .ahb_hresp        (),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .mbist_en         (1'b0),
    .mbist_done       (),
    .mbist_fail       ()
  );
`else
  stash_bank dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .clk_en          (1'b0),
    .req_valid       (1'b0),
    .req_addr        (32'd0),
    .req_remap       (1'b0),
    .req_leaf        (24'd0),
    .ins_valid       (1'b0),
    .ins_first       (1'b0),
    .ins_held        (1'b0),
    .ins_addr        (32'd0),
    .ins_leaf        (24'd0),
    .ins_data        (256'd0),
    .sel_start       (1'b0),
    .sel_path_leaf   (24'd0),
    .sel_level_valid (1'b0),
    .sel_level       (5'd0),
    .sel_offer_valid (),
    .sel_offer_mask  (),
    .sel_offer_slot  (),
    .sel_grant_valid (1'b0),
    .sel_grant_mask  (4'd0),
    .sel_read_valid  (1'b0),
    .sel_read_slot   (5'd0),
    .sel_read_beat   (1'b0),
    .sel_read_tag    (4'd0),
    .sel_done        (1'b0),
    .rd_valid        (),
    .rd_kind         (),
    .rd_hit          (),
    .rd_last         (),
    .rd_tag          (),
    .rd_real         (),
    .rd_addr         (),
    .rd_leaf         (),
    .rd_data         (),
    .bist_en         (1'b0),
    .bist_valid      (1'b0),
    .bist_write      (1'b0),
    .bist_addr       (6'd0),
    .bist_background (1'b0),
    .bist_invert     (1'b0),
    .bist_clear      (1'b0),
    .bist_fail       (),
    .stat_freed      (),
    .stat_busy       (),
    .stat_ready      (),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  // PATTERNS AND RESPONSES
  bit   shifted [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  // The shortest length that explains every observed bit, negative where the chain inverts, or 0.
  // A task, because Icarus crashes on a function that returns from inside these loops.
  int fit_errors;
  int found;

  task automatic measure_length(input int chain, input int cycles);
    found = 0;
    for (int delay = cycles - PATTERN_CYCLES - 1; delay >= 1; delay--) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        fit_errors = 0;
        for (int cycle = delay; cycle < cycles; cycle++) begin
          if (observed[chain][cycle] !== (shifted[chain][cycle - delay] ^ polarity[0])) begin
            fit_errors++;
          end
        end
        if (fit_errors == 0) begin
          found = polarity == 1 ? -delay : delay;
        end
      end
    end
  endtask

  initial begin
    string file;
    string measured;
    int cycles;
    int failures;
    int mismatches;
    int first;

    failures = 0;

    if (!$value$plusargs("chains=%s", file)) begin
      $display("SCAN_SHIFT FAIL no +chains= file");
      $finish;
    end
    $readmemh(file, chain_words);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_words[chain]) || chain_words[chain][15:0] == 0) begin
        $display("SCAN_SHIFT FAIL chain %0d has no length in %s", chain, file);
        $finish;
      end
      lengths[chain] = chain_words[chain][15:0];
      inverted[chain] = chain_words[chain][16];
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    cycles = longest + PATTERN_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN_SHIFT FAIL a chain of %0d flops is longer than the bench can shift", longest);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        shifted[chain][cycle] = $urandom % 2;
      end
    end

    // Cycle k drives bit k and observes what the k-th rising edge shifted out.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = shifted[chain][cycle];
      end
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      first = -1;
      for (int cycle = lengths[chain]; cycle < lengths[chain] + PATTERN_CYCLES; cycle++) begin
        if (observed[chain][cycle] !== (shifted[chain][cycle - lengths[chain]] ^ inverted[chain])) begin
          mismatches++;
          first = first < 0 ? cycle : first;
        end
      end
      if (mismatches == 0) begin
        $display("SCAN_SHIFT CHAIN %0d PASS length %0d %0s", chain, lengths[chain], inverted[chain] ? "inverted" : "true");
      end else begin
        measure_length(chain, cycles);
        if (found == 0) begin
          measured = "none";
        end else begin
          measured = $sformatf("%0d %s", found < 0 ? -found : found, found < 0 ? "inverted" : "true");
        end
        $display("SCAN_SHIFT CHAIN %0d FAIL %0d of %0d bits wrong from cycle %0d; expected length %0d %0s, measured %0s",
                 chain, mismatches, PATTERN_CYCLES, first, lengths[chain], inverted[chain] ? "inverted" : "true",
                 measured);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN_SHIFT PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN_SHIFT FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
