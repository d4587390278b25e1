// SHA-256 round

module sha_round (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic [31:0] e,
  input  logic [31:0] f,
  input  logic [31:0] g,
  input  logic [31:0] hkw,
  input  logic [31:0] dhkw,
  output logic [31:0] next_a,
  output logic [31:0] next_e
);

  logic [31:0] big_sigma0;
  logic [31:0] big_sigma1;
  logic [31:0] choose;
  logic [31:0] majority;

  // round functions
  assign big_sigma0 = {a[1:0], a[31:2]} ^ {a[12:0], a[31:13]} ^ {a[21:0], a[31:22]};
  assign big_sigma1 = {e[5:0], e[31:6]} ^ {e[10:0], e[31:11]} ^ {e[24:0], e[31:25]};
  assign choose = (e & f) | (~e & g);
  assign majority = (a & b) | (a & c) | (b & c);

  // new e from d + h + K + W, Sigma1 and Ch
  logic [31:0] e_sum;
  logic [31:0] e_carry;

  sha_csa u_csa_e (
    .x     (dhkw),
    .y     (big_sigma1),
    .z     (choose),
    .sum   (e_sum),
    .carry (e_carry)
  );

  assign next_e = e_sum + e_carry;

  // new a from h + K + W and the four functions
  logic [31:0] a1_sum;
  logic [31:0] a1_carry;
  logic [31:0] a2_sum;
  logic [31:0] a2_carry;
  logic [31:0] a3_sum;
  logic [31:0] a3_carry;

  sha_csa u_csa_a1 (
    .x     (hkw),
    .y     (choose),
    .z     (majority),
    .sum   (a1_sum),
    .carry (a1_carry)
  );

  sha_csa u_csa_a2 (
    .x     (a1_sum),
    .y     (a1_carry),
    .z     (big_sigma1),
    .sum   (a2_sum),
    .carry (a2_carry)
  );

  sha_csa u_csa_a3 (
    .x     (a2_sum),
    .y     (a2_carry),
    .z     (big_sigma0),
    .sum   (a3_sum),
    .carry (a3_carry)
  );

  assign next_a = a3_sum + a3_carry;

endmodule
