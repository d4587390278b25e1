// AES-128 inverse cipher lane, two CBC blocks
module ste_aes_inv_lane (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          key_load,
  input  logic [127:0]  key_in,
  input  logic          start,
  output logic [2:0]    slice,
  input  logic [63:0]   slice_data,
  output logic          plain_valid,
  output logic [1:0]    plain_index,
  output logic [63:0]   plain,
  output logic          busy
);

  // Eight S-boxes take half a block a cycle, so a round of both blocks takes four
  // steps: block 0 half 0, block 0 half 1, block 1 half 0, block 1 half 1. The
  // two blocks circulate through four half-block registers, held in the order
  // after InvShiftRows, and ring[0] always feeds the S-boxes. Group 0 loads the
  // ciphertext, groups 1 to 9 are the full rounds and group 10 the last round.
  localparam logic [5:0] STEP_LAST = 6'd43;
  localparam logic [3:0] GROUP_LOAD = 4'd0;
  localparam logic [3:0] GROUP_FINAL = 4'd10;

  // Ticket slices of 8 bytes
  localparam logic [2:0] SLICE_IV = 3'd0;
  localparam logic [2:0] SLICE_CIPHER0 = 3'd2;
  localparam logic [2:0] SLICE_CIPHER1 = 3'd4;

  logic [5:0]   step;
  logic [3:0]   group;
  logic         half;
  logic         second_block;
  logic         ring_clk;
  logic         key_clk;
  logic [63:0]  ring [4];
  logic [63:0]  ring_stored [4];
  logic [127:0] round_key;
  logic [127:0] previous_key;
  logic         key_step;
  logic [7:0]   key_byte;
  logic [23:0]  key_bytes_held;
  logic [7:0]   rcon;
  logic [63:0]  substituted;
  logic [63:0]  round_input;
  logic [63:0]  key_half;
  logic [63:0]  key_added;
  logic [63:0]  mixed;
  logic [63:0]  result;
  logic [127:0] next_state;
  logic [127:0] regrouped;

  assign group = step[5:2];
  assign half = step[0];
  assign second_block = step[1];

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= 6'd0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 6'd0;
    end else if (busy) begin
      busy <= step != STEP_LAST;
      step <= step + 6'd1;
    end
  end

  // Substitute half a block
  for (genvar i = 0; i < 8; i++) begin : g_sbox
    ste_aes_sbox_inv u_sbox (
      .value  (ring[0][8*i +: 8]),
      .result (substituted[8*i +: 8])
    );
  end

  // Add the round key to the ciphertext or to the substituted half
  assign round_input = group == GROUP_LOAD ? slice_data : substituted;
  assign key_half = half ? round_key[63:0] : round_key[127:64];
  assign key_added = round_input ^ key_half;

  function automatic logic [7:0] xtime(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  // Mix columns back, as a pre-step followed by MixColumns
  always_comb begin
    for (int column = 0; column < 2; column++) begin
      logic [7:0] a0;
      logic [7:0] a1;
      logic [7:0] a2;
      logic [7:0] a3;
      logic [7:0] even;
      logic [7:0] odd;
      logic [7:0] total;
      a0 = key_added[63 - 32 * column -: 8];
      a1 = key_added[55 - 32 * column -: 8];
      a2 = key_added[47 - 32 * column -: 8];
      a3 = key_added[39 - 32 * column -: 8];
      even = xtime(xtime(a0 ^ a2));
      odd = xtime(xtime(a1 ^ a3));
      a0 = a0 ^ even;
      a1 = a1 ^ odd;
      a2 = a2 ^ even;
      a3 = a3 ^ odd;
      total = a0 ^ a1 ^ a2 ^ a3;
      mixed[63 - 32 * column -: 8] = a0 ^ total ^ xtime(a0 ^ a1);
      mixed[55 - 32 * column -: 8] = a1 ^ total ^ xtime(a1 ^ a2);
      mixed[47 - 32 * column -: 8] = a2 ^ total ^ xtime(a2 ^ a3);
      mixed[39 - 32 * column -: 8] = a3 ^ total ^ xtime(a3 ^ a0);
    end
  end

  assign result = group == GROUP_LOAD || group == GROUP_FINAL ? key_added : mixed;

  // Shift rows back over the whole block once its second half is done
  assign next_state = {ring[3], result};

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      for (int row = 0; row < 4; row++) begin
        regrouped[127 - 8 * (4 * column + row) -: 8] = next_state[127 - 8 * (4 * ((column + 4 - row) % 4) + row) -: 8];
      end
    end
  end

  // Turn the ring, clock stopped while idle
  ste_clock_gate u_ring_gate (
    .clk_in      (clk),
    .enable      (busy),
    .reset       (rst),
    .test_enable (scan_en),
    .clk_out     (ring_clk)
  );

  // Store ring[0] and ring[2] inverted. The flops have only an inverted output,
  // so each register then takes the one behind it without an inverter per bit.
  always_ff @(posedge ring_clk) begin
    key_bytes_held <= {key_bytes_held[15:0], key_byte};
    ring_stored[0] <= ~ring[1];
    ring_stored[1] <= ring[2];
    if (half) begin
      ring_stored[2] <= ~regrouped[127:64];
      ring_stored[3] <= regrouped[63:0];
    end else begin
      ring_stored[2] <= ~ring[3];
      ring_stored[3] <= result;
    end
  end

  assign ring[0] = ~ring_stored[0];
  assign ring[1] = ring_stored[1];
  assign ring[2] = ~ring_stored[2];
  assign ring[3] = ring_stored[3];

  // Step the round key after each group
  ste_aes_inv_key u_key (
    .round_key        (round_key),
    .rcon             (rcon),
    .byte_index       (step[1:0]),
    .substituted_held (key_bytes_held),
    .substituted_byte (key_byte),
    .previous_key     (previous_key)
  );

  assign key_step = busy && step[1:0] == 2'd3 && group != GROUP_FINAL;

  always_comb begin
    case (group)
      4'd0: rcon = 8'h36;
      4'd1: rcon = 8'h1b;
      4'd2: rcon = 8'h80;
      4'd3: rcon = 8'h40;
      4'd4: rcon = 8'h20;
      4'd5: rcon = 8'h10;
      4'd6: rcon = 8'h08;
      4'd7: rcon = 8'h04;
      4'd8: rcon = 8'h02;
      default: rcon = 8'h01;
    endcase
  end

  ste_clock_gate u_key_gate (
    .clk_in      (clk),
    .enable      (key_load || key_step),
    .reset       (rst),
    .test_enable (scan_en),
    .clk_out     (key_clk)
  );

  always_ff @(posedge key_clk) begin
    round_key <= key_load ? key_in : previous_key;
  end

  // Read ciphertext halves while loading and CBC chaining values in the last round
  always_comb begin
    if (group == GROUP_LOAD) begin
      slice = (second_block ? SLICE_CIPHER1 : SLICE_CIPHER0) + {2'b00, half};
    end else begin
      slice = (second_block ? SLICE_CIPHER0 : SLICE_IV) + {2'b00, half};
    end
  end

  // Plaintext leaves a quarter at a time after the CBC chaining
  assign plain_valid = busy && group == GROUP_FINAL;
  assign plain_index = step[1:0];
  assign plain = key_added ^ slice_data;

endmodule
