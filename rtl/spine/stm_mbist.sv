// March C- memory BIST controller for all bank macros at once.
module stm_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_en,
  output logic        bist_active,
  output logic        bist_active_next,  // D input of bist_active, for its copies
  output logic        bist_valid,
  output logic        bist_write,
  output logic [5:0]  bist_addr,
  output logic        bist_background,
  output logic        bist_invert,
  output logic        bist_clear,
  input  logic [15:0] bist_fail,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [15:0] bist_result
);

  // Banks open their clock gates and register bist_en before the first operation
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;

  // The fail bits are sampled at the tenth edge after the banks capture the
  // last operation. A bank performs it at the first edge and has eight more
  // edges to compare and register its sticky fail bit.
  localparam logic [3:0] DRAIN_CYCLES = 4'd11;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SETTLE,
    STATE_MARCH,
    STATE_DRAIN,
    STATE_DONE
  } state_t;

  state_t     state;
  logic [3:0] wait_count;
  logic [2:0] element;       // march element 0 to 5
  logic [5:0] step;          // address position inside the element
  logic       operation;     // second operation of a read-write element
  logic       background;    // 0 solid, 1 checkerboard

  // ELEMENT DECODE
  // {up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)}
  logic two_operations;
  logic descending;
  logic operation_write;
  logic operation_invert;
  logic element_end;
  logic march_end;
  logic settle_end;
  logic drain_end;

  assign two_operations = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign operation_write = (element == 3'd0) | (two_operations & operation);

  // r0 then w1 in elements 1 and 3, r1 then w0 in elements 2 and 4
  assign operation_invert = two_operations & (operation ^ ~element[0]);

  assign element_end = (~two_operations | operation) & (step == 6'd63);
  assign march_end = element_end & (element == 3'd5) & background;

  assign settle_end = (state == STATE_SETTLE) & (wait_count == SETTLE_CYCLES - 4'd1);
  assign drain_end = (state == STATE_DRAIN) & (wait_count == DRAIN_CYCLES - 4'd1);

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_en) begin
      state <= STATE_IDLE;
      wait_count <= 4'd0;
      element <= 3'd0;
      step <= 6'd0;
      operation <= 1'b0;
      background <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          state <= STATE_SETTLE;
        end

        STATE_SETTLE: begin
          wait_count <= wait_count + 4'd1;
          if (settle_end) begin
            state <= STATE_MARCH;
            wait_count <= 4'd0;
          end
        end

        STATE_MARCH: begin
          if (two_operations && !operation) begin
            operation <= 1'b1;
          end else begin
            operation <= 1'b0;
            step <= step + 6'd1;
            if (element_end) begin
              if (element == 3'd5) begin
                element <= 3'd0;
                background <= ~background;
              end else begin
                element <= element + 3'd1;
              end
            end
          end
          if (march_end) begin
            state <= STATE_DRAIN;
          end
        end

        STATE_DRAIN: begin
          wait_count <= wait_count + 4'd1;
          if (drain_end) begin
            state <= STATE_DONE;
            wait_count <= 4'd0;
          end
        end

        default: begin
          state <= STATE_DONE;
        end
      endcase
    end
  end

  // BROADCAST
  // MINIMUM LENGTH
  // A BIST cut short within a few cycles could end before a bank whose clock was gated has woken, seen
  // bist_en and lowered stat_ready, so that bank would keep its blocks or take a fill beat while it clears
  // its index. Once raised, bist_active therefore stays high for at least MIN_ACTIVE_CYCLES.
  localparam logic [2:0] MIN_ACTIVE_CYCLES = 3'd6;

  logic [2:0] active_count;

  assign bist_active_next = mbist_en | (active_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_count <= 3'd0;
    end else if (mbist_en && !bist_active) begin
      active_count <= MIN_ACTIVE_CYCLES - 3'd1;
    end else if (active_count != 3'd0) begin
      active_count <= active_count - 3'd1;
    end
  end

  logic marching;

  assign marching = (state == STATE_MARCH) & mbist_en;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= 6'd0;
      bist_background <= 1'b0;
      bist_invert <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_active <= bist_active_next;
      bist_valid <= marching;
      bist_write <= marching & operation_write;
      bist_background <= marching & background;
      bist_invert <= marching & operation_invert;
      bist_clear <= settle_end & mbist_en;
      if (!marching) begin
        bist_addr <= 6'd0;
      end else if (descending) begin
        bist_addr <= ~step;
      end else begin
        bist_addr <= step;
      end
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      bist_result <= 16'd0;
    end else begin
      if (!mbist_en) begin
        mbist_done <= 1'b0;
        mbist_fail <= 1'b0;
      end else if (drain_end) begin
        mbist_done <= 1'b1;
        mbist_fail <= |bist_fail;
      end

      if (mbist_en && drain_end) begin
        bist_result <= bist_fail;
      end
    end
  end

endmodule
