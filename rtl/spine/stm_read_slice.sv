// One slice of a read chain in a row: the pair's beats of one kind join the bits from the row before.
(* keep_hierarchy *)
module stm_read_slice #(
  parameter int WIDTH = 16,
  parameter bit KIND  = 1'b0            // the beat kind that the slice takes: 0 lookup answers, 1 write-back beats
) (
  input  logic [1:0]       rd_valid,
  input  logic [1:0]       rd_kind,
  input  logic [WIDTH-1:0] data_0,
  input  logic [WIDTH-1:0] data_1,
  input  logic [WIDTH-1:0] chain_in,
  output logic [WIDTH-1:0] chain_out
);

  logic [1:0] take;

  assign take = rd_valid & (KIND ? rd_kind : ~rd_kind);
  assign chain_out = chain_in | (data_0 & {WIDTH{take[0]}}) | (data_1 & {WIDTH{take[1]}});

endmodule
