// Fill port, path admission and distribution of real blocks to the banks.
module stm_fill #(
  parameter int SLOTS = 32
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          enable,            // configuration present, banks ready, no BIST
  input  logic          abort,             // BIST owns the stash

  // FILL PORT
  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [255:0]  fill_data,
  input  logic          fill_hdr_real,
  input  logic [31:0]   fill_hdr_addr,
  input  logic [23:0]   fill_hdr_leaf,
  input  logic [23:0]   fill_path_leaf,
  input  logic          fill_last,

  // INSERTION
  output logic [7:0]    ins_valid,
  output logic          ins_first,
  output logic          ins_held,
  output logic [31:0]   ins_addr,
  output logic [23:0]   ins_leaf,
  output logic [255:0]  ins_data,
  output logic [7:0]    fill_transfer,     // D input of ins_valid, for the clock enables
  input  logic [7:0]    stat_freed,

  // PATHS
  output logic          evict_allowed,
  output logic [23:0]   evict_leaf,
  input  logic          evict_accepted,
  input  logic          wb_done,

  // OCCUPANCY
  input  logic [8:0]    threshold,
  input  logic          overflow_en,
  output logic          lookup_overflow,
  output logic [8:0]    occupancy,
  output logic          occupancy_event,
  output logic          fill_length_event
);

  localparam logic [8:0] TOTAL_SLOTS = 9'(8 * SLOTS);
  localparam logic [8:0] ERROR_LIMIT = 9'(8 * SLOTS - 100);
  localparam logic [8:0] PATH_SLOTS = 9'd100;
  localparam logic [7:0] LAST_BEAT = 8'd199;
  localparam logic [5:0] BANK_SLOTS = 6'(SLOTS);

  // FILL PORT REGISTERS
  // Every fill input is registered as it stands at the port. A beat is taken apart in the cycle
  // after its handshake, from this copy.
  logic         port_valid;
  logic         port_real;
  logic [31:0]  port_addr;
  logic [23:0]  port_leaf;
  logic [23:0]  port_path_leaf;
  logic         port_last;
  logic [255:0] port_data;
  logic         ready_sampled;

  always_ff @(posedge clk) begin
    port_valid <= fill_valid;
    port_real <= fill_hdr_real;
    port_addr <= fill_hdr_addr;
    port_leaf <= fill_hdr_leaf;
    port_path_leaf <= fill_path_leaf;
    port_last <= fill_last;
    port_data <= fill_data;
  end

  // PATH STATE
  logic        in_path;
  logic [7:0]  beat_count;
  logic        last_pending;
  logic        block_real;
  logic [23:0] path_leaf;

  logic        accepted;
  logic        beat_present;
  logic        admitted;
  logic        start_blocked;
  logic        beat_valid;
  logic        beat_first;
  logic        beat_real;
  logic        beat_last;
  logic        port_beat_real;
  logic        ends_now;
  logic        length_bad;

  // A path's first beat waits for admission in the start register
  logic        start_pending;
  logic        start_real;
  logic        start_last;

  logic [8:0]  credit_total;
  logic [1:0]  open_count;

  assign accepted = port_valid & ready_sampled;
  assign beat_present = accepted | start_pending;
  assign admitted = credit_total >= PATH_SLOTS & open_count <= 2'd1;
  assign start_blocked = !in_path & !admitted;
  assign beat_valid = beat_present & !start_blocked;

  assign beat_first = !in_path | !beat_count[0];
  assign port_beat_real = beat_first ? port_real : block_real;
  assign beat_real = start_pending ? start_real : port_beat_real;
  assign beat_last = start_pending ? start_last : port_last;
  assign ends_now = beat_valid & in_path & beat_count[0] & (beat_last | last_pending | beat_count == LAST_BEAT);
  assign length_bad = !(beat_count == LAST_BEAT & beat_last & !last_pending);

  always_ff @(posedge clk) begin
    if (!rst_n | abort) begin
      in_path <= 1'b0;
      beat_count <= '0;
      last_pending <= 1'b0;
      block_real <= 1'b0;
    end else if (beat_valid) begin
      if (ends_now) begin
        in_path <= 1'b0;
        beat_count <= '0;
        last_pending <= 1'b0;
      end else begin
        in_path <= 1'b1;
        beat_count <= beat_count + 8'd1;
        last_pending <= last_pending | (beat_first & beat_last);
      end
      if (beat_first) begin
        block_real <= beat_real;
      end
    end
  end

  // After a path that ends early on a second beat, the next beat can be taken before the stash
  // knows of the end. If it then finds no admission, it waits here with fill_ready low.
  always_ff @(posedge clk) begin
    if (!rst_n | abort) begin
      start_pending <= 1'b0;
    end else begin
      start_pending <= beat_present & start_blocked;
    end
  end

  // Data registers have no reset, so that synthesis gates their clock by the load enable.
  always_ff @(posedge clk) begin
    if (accepted & start_blocked) begin
      start_real <= port_real;
      start_last <= port_last;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted & !in_path) begin
      path_leaf <= port_path_leaf;
    end
  end

  // CREDITS
  logic [5:0] credit [8];
  logic [7:0] credit_nonzero;
  logic [3:0] freed_count;

  always_comb begin
    freed_count = '0;
    for (int bank = 0; bank < 8; bank++) begin
      credit_nonzero[bank] = credit[bank] != 6'd0;
      freed_count = freed_count + {3'd0, stat_freed[bank]};
    end
  end

  // ROUND ROBIN CHOICE
  logic [2:0] pointer;
  logic [7:0] choice;
  logic [2:0] choice_index;

  always_comb begin
    choice = '0;
    choice_index = pointer;
    for (int step = 7; step >= 0; step--) begin
      if (credit_nonzero[pointer + 3'(step)]) begin
        choice = '0;
        choice[pointer + 3'(step)] = 1'b1;
        choice_index = pointer + 3'(step);
      end
    end
  end

  // DISTRIBUTION
  logic [7:0] block_bank;
  logic       assign_block;
  logic [7:0] target;
  logic       held_now;

  assign assign_block = beat_valid & beat_first & beat_real;
  assign target = beat_first ? choice : block_bank;
  assign fill_transfer = (beat_valid & beat_real) ? target : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n | abort) begin
      pointer <= '0;
      block_bank <= '0;
    end else if (assign_block) begin
      pointer <= choice_index + 3'd1;
      block_bank <= choice;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | abort) begin
      credit_total <= TOTAL_SLOTS;
      for (int bank = 0; bank < 8; bank++) begin
        credit[bank] <= BANK_SLOTS;
      end
    end else begin
      credit_total <= credit_total + {5'd0, freed_count} - {8'd0, assign_block};
      for (int bank = 0; bank < 8; bank++) begin
        credit[bank] <= credit[bank] + {5'd0, stat_freed[bank]} - {5'd0, assign_block & choice[bank]};
      end
    end
  end

  // INSERTION REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n | abort) begin
      ins_valid <= '0;
    end else begin
      ins_valid <= fill_transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ins_first <= 1'b0;
      ins_held <= 1'b0;
    end else if (beat_valid & beat_real) begin
      ins_first <= beat_first;
      ins_held <= held_now;
    end
  end

  // A first beat that waits for admission leaves its data and header here until then, since no
  // other beat is taken meanwhile.
  always_ff @(posedge clk) begin
    if (accepted & port_beat_real) begin
      ins_data <= port_data;
    end
    if (accepted & beat_first & port_real) begin
      ins_addr <= port_addr;
      ins_leaf <= port_leaf;
    end
  end

  // OPEN PATHS AND HELD MARKING
  // The write-back unit registers sel_done one edge after done, so a block sent here with
  // held set reaches its bank no later than sel_done and is released by it.
  logic       path_held;

  // A path's first beat finds path_held of the path before it, so it takes its own from the count.
  assign held_now = (in_path ? path_held : open_count != 2'd0) & !wb_done;

  always_ff @(posedge clk) begin
    if (!rst_n | abort) begin
      open_count <= '0;
    end else begin
      open_count <= open_count + {1'b0, ends_now} - {1'b0, wb_done};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | abort) begin
      path_held <= 1'b0;
    end else if (wb_done) begin
      path_held <= 1'b0;
    end else if (beat_valid & !in_path) begin
      path_held <= open_count != 2'd0;
    end
  end

  // PATHS WAITING FOR THEIR EVICT LOOKUP
  logic [1:0]  waiting_count;
  logic [23:0] waiting_leaf [2];

  assign evict_allowed = waiting_count != 2'd0;
  assign evict_leaf = waiting_leaf[0];

  always_ff @(posedge clk) begin
    if (!rst_n | abort) begin
      waiting_count <= '0;
    end else begin
      waiting_count <= waiting_count + {1'b0, ends_now} - {1'b0, evict_accepted};
    end
  end

  always_ff @(posedge clk) begin
    if (evict_accepted) begin
      waiting_leaf[0] <= waiting_leaf[1];
    end
    if (ends_now) begin
      if (waiting_count == 2'd0 | (waiting_count == 2'd1 & evict_accepted)) begin
        waiting_leaf[0] <= path_leaf;
      end else begin
        waiting_leaf[1] <= path_leaf;
      end
    end
  end

  // FILL READY
  // Ready is decided before the beat taken at the same edge is known, so it must hold for the
  // next beat whether or not that beat arrives. The first beat of a block takes a credit when it
  // is taken apart, and the credit of the beat in the port register now is subtracted in advance.
  // A beat that may end the path at a known position lets the next one in only with admission.
  logic [8:0] credit_available;
  logic       in_path_next;
  logic       next_first;
  logic [7:0] count_next;
  logic       last_next;
  logic [1:0] open_next;
  logic       end_known;
  logic       admission;
  logic       admission_after_end;

  assign credit_available = credit_total - {8'd0, assign_block};
  assign in_path_next = beat_valid ? !ends_now : in_path;
  assign next_first = beat_valid ? !beat_first : beat_first;
  assign count_next = (beat_valid & !ends_now) ? beat_count + 8'd1 : (ends_now ? 8'd0 : beat_count);
  assign last_next = beat_valid ? !ends_now & (last_pending | (beat_first & beat_last)) : last_pending;
  assign open_next = open_count + {1'b0, ends_now};
  assign end_known = last_next | count_next == LAST_BEAT;
  assign admission = credit_available >= PATH_SLOTS & open_next <= 2'd1;
  assign admission_after_end = credit_available >= PATH_SLOTS & open_next == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n | abort) begin
      fill_ready <= 1'b0;
      ready_sampled <= 1'b0;
    end else begin
      ready_sampled <= fill_ready;
      if (beat_present & start_blocked) begin
        fill_ready <= 1'b0;
      end else if (!in_path_next) begin
        fill_ready <= enable & admission;
      end else if (next_first) begin
        fill_ready <= enable & credit_available != 9'd0;
      end else if (!fill_ready) begin
        fill_ready <= enable;
      end else if (end_known) begin
        fill_ready <= enable & admission_after_end;
      end else begin
        fill_ready <= enable & credit_available != 9'd0;
      end
    end
  end

  // FILL LENGTH
  always_ff @(posedge clk) begin
    if (!rst_n | abort) begin
      fill_length_event <= 1'b0;
    end else begin
      fill_length_event <= ends_now & length_bad;
    end
  end

  // PERSISTENT OCCUPANCY
  // Sampled five cycles after the write-back ends, so that the last frees of its slots are
  // counted: four cycles for a free to leave its bank, and one for the status stage beside the
  // bank's pair. Blocks assigned while held or inside that window belong to an open path.
  // A held block assigned inside the window belongs to a path admitted after the write-back
  // ended, which is still open at the next sample, so it is carried over this sample. First beats
  // come at least two cycles apart, so at most two such blocks fit in the window.
  logic [4:0] sample_delay;
  logic       sample;
  logic       sample_window;
  logic       excluded_window;
  logic [8:0] excluded;
  logic [1:0] carried;
  logic [8:0] persistent;

  assign sample = sample_delay[4];
  assign sample_window = wb_done | (sample_delay[3:0] != 4'd0);
  assign excluded_window = held_now | sample_window;
  assign persistent = TOTAL_SLOTS - credit_total - excluded;

  always_ff @(posedge clk) begin
    if (!rst_n | abort) begin
      sample_delay <= '0;
      excluded <= '0;
      carried <= '0;
    end else begin
      sample_delay <= {sample_delay[3:0], wb_done};
      excluded <= (sample ? {7'd0, carried} : excluded) + {8'd0, assign_block & excluded_window};
      carried <= (sample ? 2'd0 : carried) + {1'b0, assign_block & held_now & sample_window};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | abort) begin
      occupancy <= '0;
      occupancy_event <= 1'b0;
    end else begin
      occupancy_event <= sample & persistent > ERROR_LIMIT;
      if (sample) begin
        occupancy <= persistent;
      end
    end
  end

  // OVERFLOW OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_overflow <= 1'b0;
    end else begin
      lookup_overflow <= overflow_en & occupancy > threshold;
    end
  end

endmodule
