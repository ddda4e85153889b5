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

  // LOOKUP CHAIN: answer data, from the row further from the middle of the spine towards it
  input  logic [255:0] lookup_in,
  output logic [255:0] lookup_out,

  // WRITE-BACK CHAIN: {tag, real, addr, leaf, data}, from the row further from the middle of the spine
  // towards it
  input  logic [316:0] return_in,
  output logic [316:0] return_out
);

  // The module is kept whole through synthesis, so that each chain stays a chain along the spine
  // and only one bundle of each chain crosses each row. A balanced OR tree would bring every
  // bank's raw read data to one place and double the wires across the middle of the spine.
  localparam int SLICE = 16;
  localparam int RETURN_BITS = 317;
  localparam int RETURN_SLICES = (RETURN_BITS + SLICE - 1) / SLICE;

  logic [RETURN_BITS-1:0] return_pair [2];

  // Both chains are joined in slices of 16 bits, each kept whole with its own gates for its kind of beat,
  // so that the bank's rd_valid and rd_kind reach a gate in each slice along the row instead of one gate
  // whose output fans out to every data gate. In the lookup chain that fan-out took about 250 ps behind
  // the bank's pin, 120 ps more than the read data itself.
  for (genvar slice = 0; slice < 256 / SLICE; slice++) begin : g_slice
    stm_read_slice #(
      .WIDTH (SLICE),
      .KIND  (1'b0)
    ) u_slice (
      .rd_valid  (rd_valid),
      .rd_kind   (rd_kind),
      .data_0    (rd_data[slice * SLICE +: SLICE]),
      .data_1    (rd_data[256 + slice * SLICE +: SLICE]),
      .chain_in  (lookup_in[slice * SLICE +: SLICE]),
      .chain_out (lookup_out[slice * SLICE +: SLICE])
    );
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      return_pair[bank] = {rd_tag[4*bank +: 4], rd_real[bank], rd_addr[32*bank +: 32], rd_leaf[24*bank +: 24],
                           rd_data[256*bank +: 256]};
    end
  end

  // The last slice holds the 13 bits left over from 317.
  for (genvar slice = 0; slice < RETURN_SLICES; slice++) begin : g_return_slice
    localparam int LOW = slice * SLICE;
    localparam int WIDTH = (RETURN_BITS - LOW < SLICE) ? RETURN_BITS - LOW : SLICE;

    stm_read_slice #(
      .WIDTH (WIDTH),
      .KIND  (1'b1)
    ) u_slice (
      .rd_valid  (rd_valid),
      .rd_kind   (rd_kind),
      .data_0    (return_pair[0][LOW +: WIDTH]),
      .data_1    (return_pair[1][LOW +: WIDTH]),
      .chain_in  (return_in[LOW +: WIDTH]),
      .chain_out (return_out[LOW +: WIDTH])
    );
  end

endmodule
