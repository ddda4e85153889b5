// Reset synchronizer for an asynchronous active-low reset.
module stm_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  // Assertion is sampled as well as release, because every flop behind this
  // has a synchronous reset and only the synchronizer flops may see rst_n_async.
  stm_sync #(
    .STAGES (2)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (rst_n_sync)
  );

endmodule
