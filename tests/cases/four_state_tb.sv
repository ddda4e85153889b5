`timescale 1ns/1ps

module four_state_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 600;
  localparam int READY_LIMIT = 2000;
  localparam int RESPONSE_LIMIT = 50;
  localparam int REPORTED_UNKNOWNS = 20;
  localparam logic [31:0] MISS_ADDRESS = 32'h0001_2345;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #0.5 clk = ~clk;

  // hclk edges sit 0.25 ns away from every clk edge
  initial begin
    #0.25;
    forever #1.0 hclk = ~hclk;
  end

  // DESIGN
  logic          rst_n;
  logic          hresetn;
  logic          lookup_req_valid;
  logic          lookup_req_ready;
  logic [31:0]   lookup_req_addr;
  logic          lookup_req_remap;
  logic [23:0]   lookup_req_leaf;
  logic          lookup_req_evict;
  logic          lookup_rsp_valid;
  logic          lookup_rsp_ready;
  logic          lookup_rsp_hit;
  logic          lookup_rsp_last;
  logic [255:0]  lookup_rsp_data;
  logic          lookup_overflow;
  logic          fill_valid;
  logic          fill_ready;
  logic [255:0]  fill_data;
  logic          fill_hdr_real;
  logic [31:0]   fill_hdr_addr;
  logic [23:0]   fill_hdr_leaf;
  logic [23:0]   fill_path_leaf;
  logic          fill_last;
  logic          wb_valid;
  logic          wb_ready;
  logic [255:0]  wb_data;
  logic          wb_hdr_real;
  logic [31:0]   wb_hdr_addr;
  logic [23:0]   wb_hdr_leaf;
  logic          wb_last;
  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic          scan_en;
  logic [39:0]   scan_in;
  logic [39:0]   scan_out;
  logic          mbist_en;
  logic          mbist_done;
  logic          mbist_fail;

  helene_stm dut (.*);

  // CONTROL OUTPUTS
  int unknowns = 0;
  bit checking = 1'b0;

  task automatic expect_known(input string name, input logic value);
    if ($isunknown(value)) begin
      if (unknowns < REPORTED_UNKNOWNS) begin
        $display("FOUR_STATE UNKNOWN %s %b at %0t", name, value, $time);
      end
      unknowns++;
    end
  endtask

  // Outputs are sampled at the falling edge, where they have settled
  always @(negedge clk) begin
    if (checking) begin
      expect_known("lookup_req_ready", lookup_req_ready);
      expect_known("lookup_rsp_valid", lookup_rsp_valid);
      expect_known("lookup_rsp_hit", lookup_rsp_hit);
      expect_known("lookup_rsp_last", lookup_rsp_last);
      expect_known("lookup_overflow", lookup_overflow);
      expect_known("fill_ready", fill_ready);
      expect_known("wb_valid", wb_valid);
      expect_known("wb_hdr_real", wb_hdr_real);
      expect_known("wb_last", wb_last);
      expect_known("mbist_done", mbist_done);
      expect_known("mbist_fail", mbist_fail);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
    end
  end

  // STIMULUS
  int waited;
  int failures = 0;
  int cycles = 0;

  always @(posedge clk) begin
    if (checking) begin
      cycles++;
    end
  end

  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    lookup_req_valid = 1'b0;
    lookup_req_addr = '0;
    lookup_req_remap = 1'b0;
    lookup_req_leaf = '0;
    lookup_req_evict = 1'b0;
    lookup_rsp_ready = 1'b1;
    fill_valid = 1'b0;
    fill_data = '0;
    fill_hdr_real = 1'b0;
    fill_hdr_addr = '0;
    fill_hdr_leaf = '0;
    fill_path_leaf = '0;
    fill_last = 1'b0;
    wb_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;

    // Both resets at their minimum length, released together
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
      end
    join
    @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    checking = 1'b1;

    // One miss lookup once the stash is ready. Ready may wait for the request itself, so valid is
    // raised first and held until the handshake.
    waited = 0;
    while (fill_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    $display("FOUR_STATE READY %0d", waited);
    lookup_req_valid = 1'b1;
    lookup_req_addr = MISS_ADDRESS;
    waited = 0;
    while (lookup_req_ready !== 1'b1 && waited < RESPONSE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (lookup_req_ready !== 1'b1) begin
      $display("FOUR_STATE FAIL lookup request not accepted");
      failures++;
    end
    @(negedge clk);
    lookup_req_valid = 1'b0;
    waited = 0;
    while (lookup_rsp_valid !== 1'b1 && waited < RESPONSE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (lookup_rsp_valid !== 1'b1) begin
      $display("FOUR_STATE FAIL no lookup response within %0d cycles", RESPONSE_LIMIT);
      failures++;
    end else begin
      $display("FOUR_STATE RESPONSE hit %b last %b data_unknown %0d", lookup_rsp_hit, lookup_rsp_last,
               $isunknown(lookup_rsp_data));
      if (lookup_rsp_hit !== 1'b0 || lookup_rsp_last !== 1'b1 || lookup_rsp_data !== '0) begin
        $display("FOUR_STATE FAIL miss answer is not hit 0, last 1, data 0");
        failures++;
      end
    end

    while (cycles < CHECK_CYCLES) begin
      @(negedge clk);
    end
    if (unknowns == 0 && failures == 0) begin
      $display("FOUR_STATE PASS %0d cycles", cycles);
    end else begin
      $display("FOUR_STATE FAIL %0d unknown samples, %0d failures", unknowns, failures);
    end
    $finish;
  end

endmodule
