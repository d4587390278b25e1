// AES inverse S-box, composite field
module ste_aes_sbox_inv (
  input  logic [7:0] value,
  output logic [7:0] result
);

  // The inverse affine transform is folded into the map into the tower basis
  localparam logic [7:0][7:0] AFFINE_TO_TOWER = {
    8'b01010011, 8'b10010000, 8'b01001011, 8'b01010000,
    8'b10100100, 8'b11010000, 8'b01110011, 8'b00011001
  };
  localparam logic [7:0] TOWER_CONSTANT = 8'hbd;
  localparam logic [7:0][7:0] FROM_TOWER = {
    8'b00100001, 8'b11010111, 8'b11011110, 8'b10000001,
    8'b10111101, 8'b01110001, 8'b00010001, 8'b00001000
  };

  logic [7:0] tower;
  logic [7:0] tower_inverse;

  // Map into the tower basis
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      tower[i] = ^(AFFINE_TO_TOWER[i] & value) ^ TOWER_CONSTANT[i];
    end
  end

  ste_aes_gf_inv u_inverse (
    .value   (tower),
    .inverse (tower_inverse)
  );

  // Map back to the polynomial basis
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      result[i] = ^(FROM_TOWER[i] & tower_inverse);
    end
  end

endmodule
