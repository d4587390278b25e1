// GF((2^4)^2) inverse for the AES S-boxes
module ste_aes_gf_inv (
  input  logic [7:0] value,
  output logic [7:0] inverse
);

  // The tower uses normal bases at every level, after the composite-field S-box of
  // "A Compact and Low Power AES Core", section III: GF(2^2) on [W^2, W] with
  // W^2 + W + 1 = 0, GF(2^4) on [Z^4, Z] with Z^2 + Z + W = 0, and GF(2^8) on
  // [Y^16, Y] with Y^2 + Y + nu = 0, where nu is 4'b0010 (W^2 Z).

  function automatic logic [1:0] gf2_mul(input logic [1:0] a, input logic [1:0] b);
    logic shared;
    shared = (a[1] ^ a[0]) & (b[1] ^ b[0]);
    return {(a[1] & b[1]) ^ shared, (a[0] & b[0]) ^ shared};
  endfunction

  // Scale by W
  function automatic logic [1:0] gf2_scale(input logic [1:0] a);
    return {a[1] ^ a[0], a[1]};
  endfunction

  // Square, then scale by W
  function automatic logic [1:0] gf2_square_scale(input logic [1:0] a);
    return {a[1] ^ a[0], a[0]};
  endfunction

  function automatic logic [3:0] gf4_mul(input logic [3:0] a, input logic [3:0] b);
    logic [1:0] shared;
    shared = gf2_scale(gf2_mul(a[3:2] ^ a[1:0], b[3:2] ^ b[1:0]));
    return {gf2_mul(a[3:2], b[3:2]) ^ shared, gf2_mul(a[1:0], b[1:0]) ^ shared};
  endfunction

  // Square, then scale by nu
  function automatic logic [3:0] gf4_square_scale(input logic [3:0] a);
    return {a[2] ^ a[0], a[3] ^ a[1], a[1], a[1] ^ a[0]};
  endfunction

  function automatic logic [3:0] gf4_inv(input logic [3:0] a);
    logic [1:0] norm;
    logic [1:0] norm_inverse;
    norm = gf2_mul(a[3:2], a[1:0]) ^ gf2_square_scale(a[3:2] ^ a[1:0]);
    norm_inverse = {norm[0], norm[1]};
    return {gf2_mul(norm_inverse, a[1:0]), gf2_mul(norm_inverse, a[3:2])};
  endfunction

  logic [3:0] norm;
  logic [3:0] norm_inverse;

  // Invert through the norm over GF(2^4)
  assign norm = gf4_mul(value[7:4], value[3:0]) ^ gf4_square_scale(value[7:4] ^ value[3:0]);
  assign norm_inverse = gf4_inv(norm);
  assign inverse = {gf4_mul(norm_inverse, value[3:0]), gf4_mul(norm_inverse, value[7:4])};

endmodule
