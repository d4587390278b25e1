// AES-128 inverse cipher lane, two CBC blocks
module ste_aes_inv_lane (
  input  logic          clk,
  input  logic          rst,
  input  logic          key_load,
  input  logic [127:0]  key_in,
  input  logic          start,
  input  logic [127:0]  chain,
  input  logic [127:0]  cipher0,
  input  logic [127:0]  cipher1,
  output logic          plain_valid,
  output logic          plain_index,
  output logic [127:0]  plain,
  output logic          busy
);

  // The two blocks share the round keys and take turns in a ring of two registers:
  // state_front holds a block before InvSubBytes and state_back one after it, so a
  // round takes two cycles and each round key serves both blocks in a row.
  localparam logic [4:0] STEP_LOAD1 = 5'd1;
  localparam logic [4:0] STEP_LAST_MIX = 5'd19;
  localparam logic [4:0] STEP_PLAIN0 = 5'd21;
  localparam logic [4:0] STEP_PLAIN1 = 5'd22;
  localparam logic [7:0] RCON_ROUND10 = 8'h36;

  logic [4:0]   step;
  logic [127:0] state_front;
  logic [127:0] state_back;
  logic [127:0] round_key;
  logic [7:0]   rcon;
  logic [127:0] shifted;
  logic [127:0] substituted;
  logic [127:0] key_added;
  logic [127:0] mixed;
  logic [127:0] previous_key;
  logic         key_step;

  // Shift rows back
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      for (int row = 0; row < 4; row++) begin
        shifted[127 - 8 * (4 * column + row) -: 8] = state_front[127 - 8 * (4 * ((column + 4 - row) % 4) + row) -: 8];
      end
    end
  end

  // Substitute bytes
  for (genvar i = 0; i < 16; i++) begin : g_sbox
    ste_aes_sbox_inv u_sbox (
      .value  (shifted[8*i +: 8]),
      .result (substituted[8*i +: 8])
    );
  end

  // Add the round key to the loaded ciphertext or to the substituted block
  always_comb begin
    if (step == 5'd0) begin
      key_added = cipher0 ^ round_key;
    end else if (step == STEP_LOAD1) begin
      key_added = cipher1 ^ round_key;
    end else begin
      key_added = state_back ^ round_key;
    end
  end

  function automatic logic [7:0] xtime(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  // Mix columns back, as a pre-step followed by MixColumns
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      logic [7:0] a0;
      logic [7:0] a1;
      logic [7:0] a2;
      logic [7:0] a3;
      logic [7:0] even;
      logic [7:0] odd;
      logic [7:0] total;
      a0 = key_added[127 - 32 * column -: 8];
      a1 = key_added[119 - 32 * column -: 8];
      a2 = key_added[111 - 32 * column -: 8];
      a3 = key_added[103 - 32 * column -: 8];
      even = xtime(xtime(a0 ^ a2));
      odd = xtime(xtime(a1 ^ a3));
      a0 = a0 ^ even;
      a1 = a1 ^ odd;
      a2 = a2 ^ even;
      a3 = a3 ^ odd;
      total = a0 ^ a1 ^ a2 ^ a3;
      mixed[127 - 32 * column -: 8] = a0 ^ total ^ xtime(a0 ^ a1);
      mixed[119 - 32 * column -: 8] = a1 ^ total ^ xtime(a1 ^ a2);
      mixed[111 - 32 * column -: 8] = a2 ^ total ^ xtime(a2 ^ a3);
      mixed[103 - 32 * column -: 8] = a3 ^ total ^ xtime(a3 ^ a0);
    end
  end

  ste_aes_inv_key u_key (
    .round_key    (round_key),
    .rcon         (rcon),
    .previous_key (previous_key)
  );

  // Step the key after both blocks have used it
  assign key_step = busy && step[0] && step <= STEP_LAST_MIX;

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= 5'd0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 5'd0;
    end else if (busy) begin
      busy <= step != STEP_PLAIN1;
      step <= step + 5'd1;
    end
  end

  // Round keys
  always_ff @(posedge clk) begin
    if (key_load) begin
      round_key <= key_in;
    end else if (key_step) begin
      round_key <= previous_key;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rcon <= RCON_ROUND10;
    end else if (key_step) begin
      rcon <= rcon[0] ? ((rcon ^ 8'h1b) >> 1) | 8'h80 : rcon >> 1;
    end
  end

  // Datapath
  always_ff @(posedge clk) begin
    state_back <= substituted;
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      if (step <= STEP_LOAD1 || step > STEP_LAST_MIX) begin
        state_front <= key_added;
      end else begin
        state_front <= mixed;
      end
    end
  end

  // Plaintext leaves after the CBC chaining
  assign plain_valid = busy && step >= STEP_PLAIN0;
  assign plain_index = step == STEP_PLAIN1;
  assign plain = state_front ^ (plain_index ? cipher0 : chain);

endmodule
