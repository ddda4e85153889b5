// AHB-Lite register slave with the fabric side of the configuration and status crossings.
module stm_regs #(
  parameter int SLOTS = 32
) (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        cfg_req,
  output logic [10:0] cfg_data,
  input  logic        cfg_ack,
  input  logic        sts_req,
  input  logic [31:0] sts_data,
  output logic        sts_ack
);

  localparam logic [8:0]  THRESHOLD_MAX = 9'(8 * SLOTS - 102);
  localparam logic [31:0] ID_VALUE = {24'h53544D, 8'(SLOTS)};

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  // word index of each register
  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_CTRL = 3'd1;
  localparam logic [2:0] INDEX_THRESHOLD = 3'd2;
  localparam logic [2:0] INDEX_STATUS = 3'd3;
  localparam logic [2:0] INDEX_ERROR = 3'd4;
  localparam logic [2:0] INDEX_BIST = 3'd5;

  logic [1:0]  ctrl;             // [0] overflow enable, [1] gate enable
  logic [8:0]  threshold;
  logic [2:0]  error_flags;
  logic [31:0] status_word;
  logic        status_new;
  logic        cfg_pending;

  // ADDRESS PHASE
  logic transfer;
  logic mapped;

  assign transfer = hsel & hready & ((htrans == HTRANS_NONSEQ) | (htrans == HTRANS_SEQ));

  assign mapped = (hsize == HSIZE_WORD)
                & (haddr[11:5] == 7'd0)
                & (haddr[1:0] == 2'b00)
                & (haddr[4:2] <= INDEX_BIST);

  // DATA PHASE OF WRITES
  logic       write_pending;
  logic [2:0] write_index;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      write_pending <= 1'b0;
      write_index <= 3'd0;
    end else begin
      write_pending <= transfer & mapped & hwrite;
      if (transfer) begin
        write_index <= haddr[4:2];
      end
    end
  end

  logic       write_ctrl;
  logic       write_threshold;
  logic       write_error;
  logic [2:0] error_clear;
  logic [1:0] ctrl_next;
  logic [8:0] threshold_next;

  assign write_ctrl = write_pending & (write_index == INDEX_CTRL);
  assign write_threshold = write_pending & (write_index == INDEX_THRESHOLD);
  assign write_error = write_pending & (write_index == INDEX_ERROR);

  assign error_clear = write_error ? hwdata[2:0] : 3'd0;

  assign ctrl_next = write_ctrl ? hwdata[1:0] : ctrl;

  // The clamp compares the whole written word, so that a large value never
  // wraps into a small threshold.
  always_comb begin
    threshold_next = threshold;
    if (write_threshold) begin
      if (hwdata > 32'(THRESHOLD_MAX)) begin
        threshold_next = THRESHOLD_MAX;
      end else begin
        threshold_next = hwdata[8:0];
      end
    end
  end

  // REGISTERS
  logic [2:0] status_events;

  assign status_events = status_new ? status_word[15:13] : 3'd0;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ctrl <= 2'b11;
      threshold <= THRESHOLD_MAX;
      error_flags <= 3'd0;
    end else begin
      ctrl <= ctrl_next;
      threshold <= threshold_next;
      error_flags <= (error_flags & ~error_clear) | status_events;
    end
  end

  // STATUS RECEIVER
  logic sts_req_sync;
  logic status_capture;

  stm_sync u_sts_req_sync (
    .clk (hclk),
    .d   (sts_req),
    .q   (sts_req_sync)
  );

  assign status_capture = sts_req_sync & ~sts_ack;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      sts_ack <= 1'b0;
      status_new <= 1'b0;
      status_word <= 32'd0;
    end else begin
      sts_ack <= sts_req_sync;
      status_new <= status_capture;
      if (status_capture) begin
        status_word <= sts_data;
      end
    end
  end

  // status word fields
  logic [8:0]  status_occupancy;
  logic        status_overflow;
  logic        status_config_valid;
  logic        status_bist_done;
  logic        status_bist_fail;
  logic [15:0] status_bist_result;

  assign status_occupancy = status_word[8:0];
  assign status_overflow = status_word[9];
  assign status_config_valid = status_word[10];
  assign status_bist_done = status_word[11];
  assign status_bist_fail = status_word[12];
  assign status_bist_result = status_word[31:16];

  // CONFIGURATION SENDER
  logic cfg_ack_sync;
  logic cfg_start;
  logic config_lost;

  stm_sync u_cfg_ack_sync (
    .clk (hclk),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  // A new request waits for the acknowledge of the last one to fall, also
  // after a fabric reset that cut the last handshake short.
  assign cfg_start = cfg_pending & ~cfg_req & ~cfg_ack_sync;

  // The core reports no configuration after its own reset. A request still
  // in flight will deliver it, so only an idle sender resends.
  assign config_lost = status_new & ~status_config_valid & ~cfg_req;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      cfg_pending <= 1'b1;
      cfg_req <= 1'b0;
    end else begin
      cfg_pending <= (cfg_pending & ~cfg_start) | write_ctrl | write_threshold | config_lost;
      if (cfg_start) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_sync) begin
        cfg_req <= 1'b0;
      end
    end
  end

  // Held data is loaded only with a new request and has no reset, so that a
  // fabric reset never changes it while the core may be capturing it.
  always_ff @(posedge hclk) begin
    if (hrst_n && cfg_start) begin
      cfg_data <= {ctrl[1], ctrl[0], threshold};
    end
  end

  logic config_synced;

  assign config_synced = status_config_valid
                       & ~cfg_pending
                       & ~cfg_req
                       & ~write_ctrl
                       & ~write_threshold;

  // READ DATA
  // A read in the data phase of a write returns the written value.
  logic [31:0] read_value;

  always_comb begin
    case (haddr[4:2])
      INDEX_ID:        read_value = ID_VALUE;
      INDEX_CTRL:      read_value = {30'd0, ctrl_next};
      INDEX_THRESHOLD: read_value = {23'd0, threshold_next};
      INDEX_STATUS:    read_value = {12'd0, status_bist_fail, status_bist_done, config_synced,
                                     status_overflow, 7'd0, status_occupancy};
      INDEX_ERROR:     read_value = {29'd0, error_flags & ~error_clear};
      INDEX_BIST:      read_value = {16'd0, status_bist_result};
      default:         read_value = 32'd0;
    endcase
  end

  // RESPONSE
  // hreadyout stays low until the cycle after the synchronized reset ends, so that a transfer
  // started in the first cycles after hresetn rises waits instead of being dropped.
  logic out_of_reset;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      out_of_reset <= 1'b0;
      hrdata <= 32'd0;
      hreadyout <= 1'b0;
      hresp <= 1'b0;
    end else begin
      out_of_reset <= 1'b1;

      if (transfer & mapped & ~hwrite) begin
        hrdata <= read_value;
      end else begin
        hrdata <= 32'd0;
      end

      // two-cycle ERROR response
      if (!out_of_reset) begin
        hreadyout <= 1'b1;
        hresp <= 1'b0;
      end else if (transfer & ~mapped) begin
        hreadyout <= 1'b0;
        hresp <= 1'b1;
      end else if (!hreadyout) begin
        hreadyout <= 1'b1;
        hresp <= 1'b1;
      end else begin
        hreadyout <= 1'b1;
        hresp <= 1'b0;
      end
    end
  end

endmodule
