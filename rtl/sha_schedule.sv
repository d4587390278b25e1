// SHA-256 message schedule window

module sha_schedule (
  input  logic         clk,
  input  logic         load,
  input  logic [511:0] block,
  output logic [31:0]  upcoming
);

  logic [31:0] window [15];
  logic [31:0] window_next [15];
  logic [31:0] window_stored [15];
  logic [31:0] newest_sum;
  logic [31:1] newest_carry;
  logic [31:0] newest_word;
  logic [31:0] small_sigma0;
  logic [31:0] small_sigma1;
  logic [31:0] fold_sum;
  logic [31:0] fold_carry;
  logic [31:0] last_sum;
  logic [31:0] last_carry;

  // next word W[t+16] from W[t], W[t+1], W[t+9] and W[t+14], in carry-save form
  assign small_sigma0 = {window[1][6:0], window[1][31:7]} ^ {window[1][17:0], window[1][31:18]} ^ {3'b000, window[1][31:3]};
  assign small_sigma1 = {window[14][16:0], window[14][31:17]} ^ {window[14][18:0], window[14][31:19]} ^ {10'b0, window[14][31:10]};

  sha_csa u_csa_fold (
    .x     (small_sigma1),
    .y     (window[9]),
    .z     (small_sigma0),
    .sum   (fold_sum),
    .carry (fold_carry)
  );

  sha_csa u_csa_last (
    .x     (fold_sum),
    .y     (fold_carry),
    .z     (window[0]),
    .sum   (last_sum),
    .carry (last_carry)
  );

  // Keep the newest word W[t+15] as a sum and carry pair, and add it on its way
  // into window[14]. Its first reader is sigma1 a cycle later, so the adder gets
  // a cycle of its own.
  always_ff @(posedge clk) begin
    if (load) begin
      newest_sum <= block[31:0];
      newest_carry <= '0;
    end else begin
      newest_sum <= last_sum;
      newest_carry <= last_carry[31:1];
    end
  end

  assign newest_word = newest_sum + {newest_carry, 1'b0};

  // load a block or advance one word
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      if (load) begin
        window_next[i] = block[511 - 32 * i -: 32];
      end else if (i == 14) begin
        window_next[i] = newest_word;
      end else begin
        window_next[i] = window[i + 1];
      end
    end
  end

  // Store the odd words inverted. The flops have only an inverted output, so each
  // word then takes the one behind it without an inverter per bit.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 15; i++) begin
      window_stored[i] <= i % 2 == 1 ? ~window_next[i] : window_next[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      window[i] = i % 2 == 1 ? ~window_stored[i] : window_stored[i];
    end
  end

  assign upcoming = window[1];

endmodule
