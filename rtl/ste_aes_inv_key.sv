// AES-128 inverse key schedule step
module ste_aes_inv_key (
  input  logic [127:0] round_key,
  input  logic [7:0]   rcon,
  input  logic [1:0]   byte_index,
  input  logic [23:0]  substituted_held,
  output logic [7:0]   substituted_byte,
  output logic [127:0] previous_key
);

  // SubWord takes one S-box over four cycles. The caller keeps the bytes of
  // the first three cycles and steps the key in the fourth.
  logic [31:0] previous1;
  logic [31:0] previous2;
  logic [31:0] previous3;
  logic [31:0] rotated;
  logic [31:0] substituted;

  // Undo the chained XORs of words 1 to 3
  assign previous1 = round_key[127:96] ^ round_key[95:64];
  assign previous2 = round_key[95:64] ^ round_key[63:32];
  assign previous3 = round_key[63:32] ^ round_key[31:0];

  // Recover word 0 through SubWord of the previous word 3, most significant byte first
  assign rotated = {previous3[23:0], previous3[31:24]};

  ste_aes_sbox u_sbox (
    .value  (rotated[31 - 8 * byte_index -: 8]),
    .result (substituted_byte)
  );

  assign substituted = {substituted_held, substituted_byte};
  assign previous_key = {round_key[127:96] ^ substituted ^ {rcon, 24'h000000}, previous1, previous2, previous3};

endmodule
