// Memory BIST of the bank: pattern for both macros, read compare and sticky fail bits.
module bank_bist (
  input  logic         clk,
  input  logic         rst_n,
  // OPERATION
  input  logic         bist_en,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [5:0]   bist_addr,
  input  logic         bist_background,
  input  logic         bist_invert,
  input  logic         bist_clear,
  // MEMORY PORTS
  output logic         test_enable,
  output logic         test_write,
  output logic [5:0]   test_address,
  output logic [255:0] data_pattern,
  output logic [27:0]  index_pattern,
  input  logic [255:0] data_read,
  input  logic [27:0]  index_read,
  // RESULT
  output logic [1:0]   bist_fail,
  output logic         busy
);

  logic         even_bit;
  logic         odd_bit;
  logic         compare_read;
  logic         compare_even;
  logic         compare_odd;
  logic         check_valid;
  logic [255:0] data_expected;
  logic [27:0]  index_expected;
  logic [31:0]  data_difference;
  logic [3:0]   index_difference;

  // PATTERN
  // Checkerboard bit i is i[0] ^ addr[0], a solid background is zero, and both may be
  // inverted.
  assign even_bit = (bist_background & bist_addr[0]) ^ bist_invert;
  assign odd_bit = (bist_background & !bist_addr[0]) ^ bist_invert;

  assign test_enable = bist_valid;
  assign test_write = bist_write;
  assign test_address = bist_addr;
  assign data_pattern = {128{odd_bit, even_bit}};
  assign index_pattern = {14{odd_bit, even_bit}};

  // EXPECTED DATA, ALIGNED WITH THE READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_read <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      compare_read <= bist_en & bist_valid & !bist_write;
      check_valid <= compare_read;
    end
  end

  always_ff @(posedge clk) begin
    compare_even <= even_bit;
    compare_odd <= odd_bit;
  end

  assign data_expected = {128{compare_odd, compare_even}};
  assign index_expected = {14{compare_odd, compare_even}};

  // COMPARE
  // The read data is compared in groups of eight bits (seven for the index) right after
  // the macro, and the groups are combined in the next cycle.
  always_ff @(posedge clk) begin
    if (compare_read) begin
      for (int g = 0; g < 32; g++) begin
        data_difference[g] <= |(data_read[8*g +: 8] ^ data_expected[8*g +: 8]);
      end
      for (int g = 0; g < 4; g++) begin
        index_difference[g] <= |(index_read[7*g +: 7] ^ index_expected[7*g +: 7]);
      end
    end
  end

  // STICKY FAIL BITS
  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      bist_fail <= 2'b00;
    end else if (check_valid) begin
      bist_fail <= bist_fail | {|index_difference, |data_difference};
    end
  end

  assign busy = bist_valid | compare_read | check_valid | bist_clear;

endmodule
