// Root clock gate enables of the eight banks.
module stm_power (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_active,
  input  logic       gate_en,
  input  logic [7:0] stat_ready,
  input  logic [7:0] stat_busy,
  input  logic       lookup_transfer,
  input  logic [7:0] fill_transfer,
  input  logic [7:0] wb_transfer,
  output logic [7:0] clk_en,
  output logic       banks_ready
);

  // The enable stays set for three edges after a transfer, until the bank's registered
  // stat_busy covers the work that the transfer started.
  localparam logic [1:0] HOLD_CYCLES = 2'd3;

  // BANK READINESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      banks_ready <= 1'b0;
    end else begin
      banks_ready <= &stat_ready;
    end
  end

  // The gates stay forced for three cycles after BIST ends, so that even a short BIST reaches
  // every bank and lowers its stat_ready before the forcing moves over to banks_ready.
  logic [1:0] bist_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_release <= '0;
    end else if (bist_active) begin
      bist_release <= 2'd3;
    end else if (bist_release != 2'd0) begin
      bist_release <= bist_release - 2'd1;
    end
  end

  // ENABLES
  logic       force_on;
  logic [7:0] transfer;
  logic [1:0] hold [8];

  assign force_on = !banks_ready | bist_active | bist_release != 2'd0 | !gate_en;
  assign transfer = fill_transfer | wb_transfer | {8{lookup_transfer}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clk_en <= '1;
      for (int bank = 0; bank < 8; bank++) begin
        hold[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        clk_en[bank] <= force_on | transfer[bank] | hold[bank] != 2'd0 | stat_busy[bank];
        if (transfer[bank]) begin
          hold[bank] <= HOLD_CYCLES;
        end else if (hold[bank] != 2'd0) begin
          hold[bank] <= hold[bank] - 2'd1;
        end
      end
    end
  end

endmodule
