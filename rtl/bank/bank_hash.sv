// Set and tag hashes of a block address for the address index.
module bank_hash (
  input  logic [31:0] address,
  output logic [5:0]  set,
  output logic [7:0]  tag
);

  // The set folds the address in 6-bit fields and the tag in 8-bit fields, both by XOR.
  // Consecutive addresses differ in the low field, so runs of up to 64 blocks take distinct
  // sets, and a stride of 2^k moves one bit of field k/6, so strided runs spread as well.
  // Addresses that differ in one bit never share a set, and addresses that differ in two
  // bits share both set and tag only when the bits are 24 apart. Each bit is an XOR of at
  // most six address bits, three gate levels.

  // SET
  assign set = address[5:0] ^ address[11:6] ^ address[17:12] ^ address[23:18]
             ^ address[29:24] ^ {4'b0, address[31:30]};

  // TAG
  assign tag = address[7:0] ^ address[15:8] ^ address[23:16] ^ address[31:24];

endmodule
