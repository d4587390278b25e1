// SHA-256 round operand precompute

module sha_precompute (
  input  logic [31:0] next_d,
  input  logic [31:0] next_h,
  input  logic [31:0] round_constant,
  input  logic [31:0] word,
  input  logic [31:0] word_addend,
  output logic [31:0] hkw,
  output logic [31:0] dhkw
);

  logic [31:0] first_sum;
  logic [31:0] first_carry;
  logic [31:0] second_sum;
  logic [31:0] second_carry;
  logic [31:0] third_sum;
  logic [31:0] third_carry;

  // h + K + W, with W given as two addends
  sha_csa u_csa_first (
    .x     (next_h),
    .y     (round_constant),
    .z     (word),
    .sum   (first_sum),
    .carry (first_carry)
  );

  sha_csa u_csa_second (
    .x     (first_sum),
    .y     (first_carry),
    .z     (word_addend),
    .sum   (second_sum),
    .carry (second_carry)
  );

  assign hkw = second_sum + second_carry;

  // d + h + K + W
  sha_csa u_csa_third (
    .x     (second_sum),
    .y     (second_carry),
    .z     (next_d),
    .sum   (third_sum),
    .carry (third_carry)
  );

  assign dhkw = third_sum + third_carry;

endmodule
