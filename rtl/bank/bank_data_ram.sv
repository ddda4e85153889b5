// Block data memory of the bank with the memory BIST port select.
module bank_data_ram (
  input  logic         clk,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  input  logic         test_mode,
  input  logic         test_enable,
  input  logic         test_write,
  input  logic [5:0]   test_address,
  input  logic [255:0] test_data,
  output logic [255:0] read_data
);

  logic         macro_enable;
  logic         macro_write;
  logic [5:0]   macro_address;
  logic [255:0] macro_data;

  // BIST SELECT
  assign macro_enable = test_mode ? test_enable : chip_enable;
  assign macro_write = test_mode ? test_write : write_enable;
  assign macro_address = test_mode ? test_address : address;
  assign macro_data = test_mode ? test_data : write_data;

  fakeram7_64x256 u_macro (
    .rd_out  (read_data),
    .addr_in (macro_address),
    .we_in   (macro_write),
    .wd_in   (macro_data),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

endmodule
