// One row of the read trunks, where a pair of banks joins the lookup chain and the write-back chain.
(* keep_hierarchy *)
module stm_read_join (
  // BANK PAIR
  input  logic [1:0]   rd_valid,
  input  logic [1:0]   rd_kind,
  input  logic [7:0]   rd_tag,
  input  logic [1:0]   rd_real,
  input  logic [63:0]  rd_addr,
  input  logic [47:0]  rd_leaf,
  input  logic [511:0] rd_data,

  // NORTHWARD LOOKUP CHAIN: answer data
  input  logic [255:0] north_in,
  output logic [255:0] north_out,

  // SOUTHWARD WRITE-BACK CHAIN: {tag, real, addr, leaf, data}
  input  logic [316:0] south_in,
  output logic [316:0] south_out
);

  // The module is kept whole through synthesis, so that each chain stays a chain along the spine
  // and only one bundle per direction crosses each row. A balanced OR tree would bring every
  // bank's raw read data to one place and double the wires across the middle of the spine.
  logic [1:0]   answer;
  logic [1:0]   beat;
  logic [316:0] south_pair [2];

  assign answer = rd_valid & ~rd_kind;
  assign beat = rd_valid & rd_kind;

  assign north_out = north_in
                   | (rd_data[255:0] & {256{answer[0]}})
                   | (rd_data[511:256] & {256{answer[1]}});

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      south_pair[bank] = {rd_tag[4*bank +: 4], rd_real[bank], rd_addr[32*bank +: 32], rd_leaf[24*bank +: 24],
                          rd_data[256*bank +: 256]} & {317{beat[bank]}};
    end
  end

  assign south_out = south_in | south_pair[0] | south_pair[1];

endmodule
