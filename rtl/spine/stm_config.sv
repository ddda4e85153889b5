// Core side of the configuration and status crossings.
module stm_config #(
  parameter int SLOTS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_rst_n,
  input  logic        cfg_req,
  input  logic [10:0] cfg_data,
  output logic        cfg_ack,
  output logic        sts_req,
  output logic [31:0] sts_data,
  input  logic        sts_ack,
  output logic        config_valid,
  output logic [8:0]  threshold,
  output logic        overflow_en,
  output logic        gate_en,
  input  logic [8:0]  occupancy,
  input  logic        overflow,
  input  logic [2:0]  error_event,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [15:0] bist_result
);

  localparam logic [8:0] THRESHOLD_MAX = 9'(8 * SLOTS - 102);

  // CONFIGURATION RECEIVER
  logic cfg_req_sync;
  logic cfg_capture;

  stm_sync u_cfg_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  // A request seen while the fabric is in reset is ignored and never
  // acknowledged. The fabric drops it in reset and sends the whole
  // configuration again afterwards.
  assign cfg_capture = cfg_req_sync & ~cfg_ack & fabric_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      if (cfg_capture) begin
        cfg_ack <= 1'b1;
      end else if (!cfg_req_sync) begin
        cfg_ack <= 1'b0;
      end

      if (!fabric_rst_n) begin
        config_valid <= 1'b0;
      end else if (cfg_capture) begin
        config_valid <= 1'b1;
      end
    end
  end

  // configuration copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold <= THRESHOLD_MAX;
      overflow_en <= 1'b1;
      gate_en <= 1'b1;
    end else if (cfg_capture) begin
      threshold <= cfg_data[8:0];
      overflow_en <= cfg_data[9];
      gate_en <= cfg_data[10];
    end
  end

  // STATUS SENDER
  logic       sts_ack_sync;
  logic       sts_start;
  logic [2:0] error_pending;
  logic [2:0] error_sent;
  logic       config_valid_next;

  stm_sync u_sts_ack_sync (
    .clk (clk),
    .d   (sts_ack),
    .q   (sts_ack_sync)
  );

  assign sts_start = ~sts_req & ~sts_ack_sync;

  assign error_sent = error_pending | error_event;

  assign config_valid_next = fabric_rst_n & (config_valid | cfg_capture);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_req <= 1'b0;
      error_pending <= 3'd0;
    end else begin
      if (sts_start) begin
        sts_req <= 1'b1;
      end else if (sts_ack_sync) begin
        sts_req <= 1'b0;
      end

      if (sts_start) begin
        error_pending <= 3'd0;
      end else begin
        error_pending <= error_sent;
      end
    end
  end

  // Held data is loaded only with a new request and has no reset, so that a
  // core reset never changes it while the fabric may be capturing it.
  // [8:0] occupancy, [9] overflow, [10] configuration valid, [11] BIST done,
  // [12] BIST fail, [15:13] error events, [31:16] BIST result
  always_ff @(posedge clk) begin
    if (rst_n && sts_start) begin
      sts_data <= {bist_result, error_sent, bist_fail, bist_done, config_valid_next, overflow, occupancy};
    end
  end

endmodule
