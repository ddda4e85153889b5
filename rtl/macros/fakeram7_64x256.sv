// Behavioural model of the 64x256 single-port SRAM macro.
package fakeram7_64x256_faults;
  logic [255:0] stuck_mask = '0;      // read bits held at stuck_value, set by the testbench
  logic [255:0] stuck_value = '0;
endpackage

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= (memory[addr_in] & ~fakeram7_64x256_faults::stuck_mask) | (fakeram7_64x256_faults::stuck_value & fakeram7_64x256_faults::stuck_mask);
      end
    end
  end

endmodule
