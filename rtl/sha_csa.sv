// SHA-256 carry-save adder

module sha_csa (
  input  logic [31:0] x,
  input  logic [31:0] y,
  input  logic [31:0] z,
  output logic [31:0] sum,
  output logic [31:0] carry
);

  logic [31:0] majority;

  assign sum = x ^ y ^ z;
  assign majority = (x & y) | (x & z) | (y & z);

  // drop the carry out of bit 31, sums are modulo 2^32
  assign carry = {majority[30:0], 1'b0};

endmodule
