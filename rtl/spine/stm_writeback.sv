// Write-back unit: per-level select loop over the banks, read sequencer and write-back port.
module stm_writeback (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          abort,             // BIST owns the stash: drop everything while high

  // START / STATUS
  input  logic          start,
  input  logic [23:0]   start_path_leaf,
  output logic          loop_active,
  output logic          busy,
  output logic          done,

  // SELECT COMMANDS TO THE BANKS
  output logic          sel_start,
  output logic [23:0]   sel_path_leaf,
  output logic          sel_level_valid,
  output logic [4:0]    sel_level,
  output logic          sel_done,

  // OFFERS FROM THE BANKS
  input  logic [7:0]    sel_offer_valid,
  input  logic [31:0]   sel_offer_mask,
  input  logic [159:0]  sel_offer_slot,

  // GRANTS AND READS TO THE BANKS
  output logic [7:0]    sel_grant_valid,
  output logic [31:0]   sel_grant_mask,
  output logic [7:0]    sel_read_valid,
  output logic [39:0]   sel_read_slot,
  output logic [7:0]    sel_read_beat,
  output logic [31:0]   sel_read_tag,

  // FILL WRITES
  input  logic [7:0]    fill_write,        // an ins beat for bank b is loaded at the next edge

  // READ DATA FROM THE BANKS
  input  logic [7:0]    rd_valid,
  input  logic [7:0]    rd_kind,
  input  logic [316:0]  return_beat,     // {tag, real, addr, leaf, data}, joined along the spine from both ends

  // CLOCK ENABLE REQUEST
  output logic [7:0]    bank_transfer,

  // WRITE-BACK PORT
  output logic          wb_valid,
  input  logic          wb_ready,
  output logic [255:0]  wb_data,
  output logic          wb_hdr_real,
  output logic [31:0]   wb_hdr_addr,
  output logic [23:0]   wb_hdr_leaf,
  output logic          wb_last
);

  localparam logic [4:0] TOP_LEVEL = 5'd24;

  logic clear;

  assign clear = !rst_n | abort;

  // START AND END
  // sel_done and sel_start never go out at the same edge: a start that arrives while done is
  // high waits one cycle, so the banks release the held blocks before taking candidates.
  logic start_waiting;
  logic start_go;
  logic handover_last;

  assign start_go = (start & !done) | start_waiting;
  assign handover_last = wb_valid & wb_ready & wb_last;

  always_ff @(posedge clk) begin
    if (clear) begin
      start_waiting <= 1'b0;
      sel_start <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      sel_done <= 1'b0;
    end else begin
      start_waiting <= start & done;
      sel_start <= start_go;
      busy <= start | (busy & !handover_last);
      done <= handover_last;
      sel_done <= done;
    end
  end

  // Data registers have no reset, so that synthesis gates their clock by the load enable.
  always_ff @(posedge clk) begin
    if (start) begin
      sel_path_leaf <= start_path_leaf;
    end
  end

  // LEVEL SEQUENCE
  // A level goes out once the grants of the level before have gone out, and two edges after
  // sel_start for the first level, which gives the banks one edge for their prefix depths.
  logic       level_wait;
  logic       final_grant;
  logic       issue_level;
  logic       merge;
  logic [7:0] offer_seen;
  logic [1:0] queue_count;
  logic       queue_room;

  assign issue_level = loop_active & !final_grant & !level_wait & !start_waiting & !sel_start & queue_room;
  assign merge = level_wait & (&offer_seen);

  always_ff @(posedge clk) begin
    if (clear) begin
      loop_active <= 1'b0;
      final_grant <= 1'b0;
      level_wait <= 1'b0;
      sel_level_valid <= 1'b0;
      sel_level <= '0;
    end else begin
      loop_active <= start | (loop_active & !final_grant);
      final_grant <= merge & sel_level == 5'd0;
      level_wait <= issue_level | (level_wait & !merge);
      sel_level_valid <= issue_level;
      if (start) begin
        sel_level <= TOP_LEVEL;
      end else if (merge & sel_level != 5'd0) begin
        sel_level <= sel_level - 5'd1;
      end
    end
  end

  // OFFER REGISTERS
  logic [31:0]  offer_mask;
  logic [159:0] offer_slot;

  always_ff @(posedge clk) begin
    if (clear | merge) begin
      offer_seen <= '0;
    end else begin
      offer_seen <= offer_seen | (sel_offer_valid & {8{level_wait}});
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (sel_offer_valid[bank]) begin
        offer_mask[4*bank +: 4] <= sel_offer_mask[4*bank +: 4];
        offer_slot[20*bank +: 20] <= sel_offer_slot[20*bank +: 20];
      end
    end
  end

  // MERGE AND GRANTS
  logic [2:0]  first_bank;
  logic [31:0] merge_grant;
  logic [3:0]  entry_valid;
  logic [11:0] entry_bank;
  logic [19:0] entry_slot;
  logic        entry_ready;

  stm_merge u_merge (
    .clk         (clk),
    .merge       (merge),
    .offer_mask  (offer_mask),
    .offer_slot  (offer_slot),
    .first_bank  (first_bank),
    .grant_mask  (merge_grant),
    .entry_valid (entry_valid),
    .entry_bank  (entry_bank),
    .entry_slot  (entry_slot)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      sel_grant_valid <= '0;
      sel_grant_mask <= '0;
      first_bank <= '0;
      entry_ready <= 1'b0;
    end else begin
      sel_grant_valid <= {8{merge}};
      entry_ready <= merge;
      if (merge) begin
        sel_grant_mask <= merge_grant;
        first_bank <= first_bank + 3'd1;
      end
    end
  end

  // BUCKET QUEUE
  // Two bucket lists between the select loop and the allocator. A level is sent only while
  // the queue has room, so its list always finds a place.
  logic [3:0]  queue_valid [2];
  logic [11:0] queue_bank [2];
  logic [19:0] queue_slot [2];
  logic        queue_write;
  logic        queue_read;
  logic        queue_pop;

  assign queue_room = queue_count == 2'd0 | (queue_count == 2'd1 & !entry_ready);

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write ^ entry_ready;
      queue_read <= queue_read ^ queue_pop;
      queue_count <= queue_count + {1'b0, entry_ready} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (entry_ready) begin
      queue_valid[queue_write] <= entry_valid;
      queue_bank[queue_write] <= entry_bank;
      queue_slot[queue_write] <= entry_slot;
    end
  end

  // BUFFER BLOCKS
  // The buffer holds eight blocks of two beats; a read's tag is {block, beat}. Blocks are
  // taken in order by the allocator and freed in order when their second beat is handed on.
  logic [7:0]  block_used;
  logic [7:0]  block_dummy;
  logic [7:0]  block_last;
  logic [2:0]  block_bank [8];
  logic [4:0]  block_slot [8];
  logic [15:0] beat_filled;

  // ALLOCATOR
  logic [2:0] allocate_block;
  logic [1:0] position;
  logic [4:0] bucket;
  logic       allocate;
  logic       allocate_real;

  assign allocate = queue_count != 2'd0 & !block_used[allocate_block];
  assign allocate_real = queue_valid[queue_read][position];
  assign queue_pop = allocate & position == 2'd3;

  always_ff @(posedge clk) begin
    if (clear) begin
      allocate_block <= '0;
      position <= '0;
      bucket <= '0;
    end else if (allocate) begin
      allocate_block <= allocate_block + 3'd1;
      position <= position + 2'd1;
      if (position == 2'd3) begin
        bucket <= (bucket == TOP_LEVEL) ? 5'd0 : bucket + 5'd1;
      end
    end
  end

  // READ ISSUE
  // Reads go out in buffer order, one per cycle in all; a dummy block is passed over in one
  // cycle. Every bank answers a read at the same fixed latency, so the reads come back in
  // issue order, one per cycle, and never meet on the shared write-back chain, and a bank's
  // read queue never holds more than one. A read waits while its bank takes a fill write at
  // the same edge; fill_write arrives late and only gates the issue.
  logic [3:0] head;
  logic [3:0] issue_tag;
  logic [2:0] issue_block;
  logic [2:0] issue_bank;
  logic [3:0] unissued;                 // allocated blocks the issue has not passed yet
  logic       issue;
  logic       pass_dummy;
  logic       pass_block;
  logic [7:0] issue_select;

  assign issue_block = issue_tag[3:1];
  assign issue_bank = block_bank[issue_block];
  assign issue = unissued != 4'd0 & !block_dummy[issue_block] & !fill_write[issue_bank];
  assign pass_dummy = unissued != 4'd0 & block_dummy[issue_block];
  assign pass_block = pass_dummy | (issue & issue_tag[0]);
  assign issue_select = issue ? 8'd1 << issue_bank : 8'd0;

  always_ff @(posedge clk) begin
    if (clear) begin
      issue_tag <= '0;
      unissued <= '0;
    end else begin
      unissued <= unissued + {3'd0, allocate} - {3'd0, pass_block};
      if (issue) begin
        issue_tag <= issue_tag + 4'd1;
      end else if (pass_dummy) begin
        issue_tag <= issue_tag + 4'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      sel_read_valid <= '0;
    end else begin
      sel_read_valid <= issue_select;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_read_beat <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        if (issue_select[bank]) begin
          sel_read_beat[bank] <= issue_tag[0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (issue_select[bank]) begin
        sel_read_slot[5*bank +: 5] <= block_slot[issue_block];
        sel_read_tag[4*bank +: 4] <= issue_tag;
      end
    end
  end

  // RETURN REGISTERS
  // They end the two halves of the write-back chain at the middle of the spine. Only write-back beats
  // (kind 1) are taken. One bank at most returns one in a cycle.
  logic [7:0]   write_back_beat;
  logic [3:0]   beat_tag;
  logic         beat_real;
  logic [31:0]  beat_addr;
  logic [23:0]  beat_leaf;
  logic [255:0] beat_data;
  logic [3:0]   return_tag;
  logic         return_real;
  logic [31:0]  return_addr;
  logic [23:0]  return_leaf;
  logic [255:0] return_data;
  logic         return_valid;

  assign write_back_beat = rd_valid & rd_kind;

  assign {beat_tag, beat_real, beat_addr, beat_leaf, beat_data} = return_beat;

  always_ff @(posedge clk) begin
    if (clear) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= |write_back_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (|write_back_beat) begin
      return_tag <= beat_tag;
      return_real <= beat_real;
      return_addr <= beat_addr;
      return_leaf <= beat_leaf;
      return_data <= beat_data;
    end
  end

  // BUFFER
  logic [255:0] head_data;
  logic         head_real;
  logic [31:0]  head_addr;
  logic [23:0]  head_leaf;

  stm_wb_buffer u_buffer (
    .clk         (clk),
    .write_valid (return_valid),
    .write_tag   (return_tag),
    .write_data  (return_data),
    .write_real  (return_real),
    .write_addr  (return_addr),
    .write_leaf  (return_leaf),
    .read_tag    (head),
    .read_data   (head_data),
    .read_real   (head_real),
    .read_addr   (head_addr),
    .read_leaf   (head_leaf)
  );

  // BLOCK STATE
  // The first beat of a write-back waits until all sixteen buffer places hold ready beats. The
  // reads issued meanwhile give the port the lead that hides the read round trip, the first
  // bucket lists and the cycles lost to fill writes, so that it does not idle once started.
  logic [15:0] beat_ready;
  logic        streaming;
  logic        head_ready;
  logic        handover;
  logic        release_block;

  always_comb begin
    for (int tag = 0; tag < 16; tag++) begin
      beat_ready[tag] = block_used[tag / 2] & (block_dummy[tag / 2] | beat_filled[tag]);
    end
  end

  assign head_ready = beat_ready[head] & (streaming | (&beat_ready));
  assign handover = head_ready & (!wb_valid | wb_ready);
  assign release_block = handover & head[0];

  always_ff @(posedge clk) begin
    if (clear) begin
      streaming <= 1'b0;
    end else begin
      streaming <= (streaming | handover) & !handover_last;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      block_used <= '0;
      beat_filled <= '0;
      head <= '0;
    end else begin
      for (int block = 0; block < 8; block++) begin
        if (allocate & allocate_block == 3'(block)) begin
          block_used[block] <= 1'b1;
          beat_filled[2*block +: 2] <= 2'b00;
        end else begin
          if (release_block & head[3:1] == 3'(block)) begin
            block_used[block] <= 1'b0;
          end
          for (int beat = 0; beat < 2; beat++) begin
            if (return_valid & return_tag == 4'(2*block+beat)) begin
              beat_filled[2*block+beat] <= 1'b1;
            end
          end
        end
      end
      if (handover) begin
        head <= head + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      block_dummy[allocate_block] <= !allocate_real;
      block_last[allocate_block] <= bucket == TOP_LEVEL & position == 2'd3;
      block_bank[allocate_block] <= queue_bank[queue_read][3*position +: 3];
      block_slot[allocate_block] <= queue_slot[queue_read][5*position +: 5];
    end
  end

  // WRITE-BACK PORT
  // Dummy beats and second beats carry a zero header; dummy beats carry zero data.
  logic head_header;

  assign head_header = !head[0] & !block_dummy[head[3:1]];

  always_ff @(posedge clk) begin
    if (clear) begin
      wb_valid <= 1'b0;
      wb_hdr_real <= 1'b0;
      wb_last <= 1'b0;
    end else begin
      wb_valid <= head_ready | (wb_valid & !wb_ready);
      if (handover) begin
        wb_hdr_real <= head_header & head_real;
        wb_last <= head[0] & block_last[head[3:1]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      wb_data <= block_dummy[head[3:1]] ? 256'd0 : head_data;
      wb_hdr_addr <= head_header ? head_addr : 32'd0;
      wb_hdr_leaf <= head_header ? head_leaf : 24'd0;
    end
  end

  // CLOCK ENABLE REQUEST
  assign bank_transfer = clear ? 8'd0 : {8{start_go | issue_level | merge | done}} | issue_select;

endmodule
