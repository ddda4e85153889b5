// Root clock gate of a partition, the kit's integrated gate behind a wrapper.
module stm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  // The cell is instantiated rather than described, so that every simulator and the netlist see
  // the same latch timing (the enable is sampled while the clock is low).
  ICGx2_ASAP7_75t_R u_gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (clk_gated)
  );

endmodule
