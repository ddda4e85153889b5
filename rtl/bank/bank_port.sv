// Data memory port of the bank: fill writes, answer and write-back reads, read data register.
module bank_port (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  // FILL WRITE
  input  logic              fill_write,
  input  logic [5:0]        fill_row,
  input  logic [255:0]      fill_data,
  // LOOKUP ANSWER BEATS
  input  logic              lookup_valid,
  input  logic              lookup_read,
  input  logic [5:0]        lookup_row,
  input  logic              lookup_hit,
  input  logic              lookup_last,
  output logic              lookup_taken,
  // WRITE-BACK READS
  input  logic              read_valid,
  input  logic [4:0]        read_slot,
  input  logic              read_beat,
  input  logic [3:0]        read_tag,
  input  logic [31:0][31:0] slot_address,
  input  logic [31:0][23:0] slot_leaf,
  output logic              free_write,
  output logic [4:0]        free_slot,
  // MEMORY PORT
  output logic              ram_enable,
  output logic              ram_write,
  output logic [5:0]        ram_address,
  output logic [255:0]      ram_data,
  input  logic [255:0]      ram_read_data,
  // READ DATA REGISTER
  output logic              rd_valid,
  output logic              rd_kind,
  output logic              rd_hit,
  output logic              rd_last,
  output logic [3:0]        rd_tag,
  output logic              rd_real,
  output logic [31:0]       rd_addr,
  output logic [23:0]       rd_leaf,
  output logic [255:0]      rd_data,
  output logic              stat_freed,
  // STATUS
  output logic              busy
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][9:0] queue;
  logic [2:0]            queue_count;
  logic                  queue_pop;
  logic                  queue_push;
  logic                  writeback_valid;
  logic [9:0]            writeback_read;
  logic [4:0]            writeback_slot;
  logic                  writeback_beat;
  logic [3:0]            writeback_tag;
  logic                  writeback_go;
  logic                  lookup_go;
  logic                  header;
  logic                  release_now;
  logic                  release_hold;
  logic                  held_release;
  logic [4:0]            held_slot;
  logic                  beat_valid;
  logic                  beat_read;
  logic                  beat_kind;
  logic                  beat_hit;
  logic                  beat_last;
  logic [3:0]            beat_tag;
  logic                  beat_real;
  logic [31:0]           beat_address;
  logic [23:0]           beat_leaf;

  // WRITE-BACK READ QUEUE
  // A read goes straight from the command register to the memory when the queue is empty
  // and the port is free, otherwise it waits here in order.
  assign writeback_valid = queue_count != 3'd0 || read_valid;
  assign writeback_read = queue_count != 3'd0 ? queue[0] : {read_slot, read_beat, read_tag};
  assign {writeback_slot, writeback_beat, writeback_tag} = writeback_read;

  // PORT PRIORITY
  // Fill writes are never stalled, and write-back reads come next, so that a read returns
  // at a fixed latency whenever no fill write meets it. An answer beat takes the read data
  // register in a cycle without a write-back read, also when it reads no row (a miss).
  assign writeback_go = writeback_valid & !fill_write;
  assign lookup_go = lookup_valid & !writeback_go & !(lookup_read & fill_write);
  assign lookup_taken = lookup_go;

  assign queue_pop = writeback_go && queue_count != 3'd0;
  assign queue_push = read_valid && !(writeback_go && queue_count == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (queue_push && 3'(e) == queue_count - 3'(queue_pop)) begin
        queue[e] <= {read_slot, read_beat, read_tag};
      end else if (queue_pop && e < DEPTH - 1) begin
        queue[e] <= queue[e + 1];
      end
    end
  end

  // MEMORY PORT
  // The macro samples its pins at the next edge, driven from registers through this select
  // and the BIST select of the wrapper only, so a write-back read reaches the read data
  // register two edges after its command register.
  assign ram_enable = fill_write | (lookup_go & lookup_read) | writeback_go;
  assign ram_write = fill_write;
  assign ram_data = fill_data;

  always_comb begin
    if (fill_write) begin
      ram_address = fill_row;
    end else if (writeback_valid) begin
      ram_address = {writeback_slot, writeback_beat};
    end else begin
      ram_address = lookup_row;
    end
  end

  // SLOT RELEASE
  // The second row of a granted block is read in this cycle, so the slot may take a new
  // block from the next cycle on. A block granted after a lookup chose it may still owe
  // answer rows, and its slot is then released only when the answer has been read, so that
  // no new block overwrites those rows.
  assign release_now = writeback_go & writeback_beat;
  assign release_hold = release_now & lookup_valid & lookup_read & (lookup_row[5:1] == writeback_slot);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      held_release <= 1'b0;
    end else if (release_hold) begin
      held_release <= 1'b1;
    end else if (!lookup_valid && !release_now) begin
      held_release <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (release_hold) begin
      held_slot <= writeback_slot;
    end
  end

  assign free_write = (release_now & !release_hold) | (held_release & !lookup_valid & !release_now);
  assign free_slot = release_now ? writeback_slot : held_slot;

  // BEAT DESCRIPTION, ALIGNED WITH THE MEMORY ACCESS
  assign header = writeback_go & !writeback_beat;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      beat_valid <= 1'b0;
      beat_read <= 1'b0;
    end else begin
      beat_valid <= lookup_go | writeback_go;
      beat_read <= (lookup_go & lookup_read) | writeback_go;
    end
  end

  always_ff @(posedge clk) begin
    beat_kind <= writeback_go;
    beat_hit <= lookup_go & lookup_hit;
    beat_last <= lookup_go & lookup_last;
    beat_tag <= writeback_go ? writeback_tag : 4'd0;
    beat_real <= header;
    beat_address <= header ? slot_address[writeback_slot] : 32'd0;
    beat_leaf <= header ? slot_leaf[writeback_slot] : 24'd0;
  end

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      rd_valid <= 1'b0;
      stat_freed <= 1'b0;
    end else begin
      rd_valid <= beat_valid;
      stat_freed <= free_write;
    end
  end

  always_ff @(posedge clk) begin
    rd_kind <= beat_kind;
    rd_hit <= beat_hit;
    rd_last <= beat_last;
    rd_tag <= beat_tag;
    rd_real <= beat_real;
    rd_addr <= beat_address;
    rd_leaf <= beat_leaf;
    rd_data <= beat_read ? ram_read_data : 256'd0;
  end

  assign busy = writeback_valid | lookup_valid | beat_valid | held_release;

endmodule
