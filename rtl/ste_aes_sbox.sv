// AES S-box, composite field
module ste_aes_sbox (
  input  logic [7:0] value,
  output logic [7:0] result
);

  // Rows give the input bits of each output bit, row 7 first
  localparam logic [7:0][7:0] TO_TOWER = {
    8'b01110001, 8'b11100111, 8'b11100001, 8'b01100011,
    8'b00000001, 8'b10011011, 8'b01001111, 8'b01100001
  };
  localparam logic [7:0][7:0] FROM_TOWER_AFFINE = {
    8'b00010100, 8'b01000100, 8'b10000010, 8'b01010100,
    8'b11110100, 8'b10011110, 8'b00110001, 8'b10100001
  };
  localparam logic [7:0] AFFINE_CONSTANT = 8'h63;

  logic [7:0] tower;
  logic [7:0] tower_inverse;

  // Map into the tower basis
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      tower[i] = ^(TO_TOWER[i] & value);
    end
  end

  ste_aes_gf_inv u_inverse (
    .value   (tower),
    .inverse (tower_inverse)
  );

  // Map back and apply the affine transform in one step
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      result[i] = ^(FROM_TOWER_AFFINE[i] & tower_inverse) ^ AFFINE_CONSTANT[i];
    end
  end

endmodule
