// Bit synchronizer for a signal arriving from another clock domain.
module stm_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The flow leaves flops named sync_stage out of the scan chains
  logic [STAGES-1:0] sync_stage;

  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[STAGES-2:0], d};
  end

  assign q = sync_stage[STAGES-1];

endmodule
