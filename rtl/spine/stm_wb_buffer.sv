// Write-back beat buffer: eight blocks of two beats, written by tag and read at the head.
module stm_wb_buffer (
  input  logic         clk,

  // WRITE: one returned beat
  input  logic         write_valid,
  input  logic [3:0]   write_tag,       // {block, beat}
  input  logic [255:0] write_data,
  input  logic         write_real,      // header, taken from beat 0
  input  logic [31:0]  write_addr,
  input  logic [23:0]  write_leaf,

  // READ
  input  logic [3:0]   read_tag,
  output logic [255:0] read_data,
  output logic         read_real,
  output logic [31:0]  read_addr,
  output logic [23:0]  read_leaf
);

  logic [255:0] data [16];
  logic         header_real [8];
  logic [31:0]  header_addr [8];
  logic [23:0]  header_leaf [8];

  // STORAGE
  always_ff @(posedge clk) begin
    if (write_valid) begin
      data[write_tag] <= write_data;
      if (!write_tag[0]) begin
        header_real[write_tag[3:1]] <= write_real;
        header_addr[write_tag[3:1]] <= write_addr;
        header_leaf[write_tag[3:1]] <= write_leaf;
      end
    end
  end

  // HEAD
  assign read_data = data[read_tag];
  assign read_real = header_real[read_tag[3:1]];
  assign read_addr = header_addr[read_tag[3:1]];
  assign read_leaf = header_leaf[read_tag[3:1]];

endmodule
