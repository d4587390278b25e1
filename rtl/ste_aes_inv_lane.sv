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
  // steps: block 0 half 0, block 0 half 1, block 1 half 0, block 1 half 1. Group 0
  // loads the ciphertext, groups 1 to 9 are the full rounds and group 10 the last
  // round.
  //
  // The S-box outputs are registered, which splits a round over two cycles. In
  // each step the registered half gets its round key and InvMixColumns while
  // ring[0], the half of the next step, passes the S-boxes. The other block's two
  // steps cover the extra cycle, so a round still takes four steps. The blocks
  // wait in three half-block registers, held in the order after InvShiftRows.
  //
  // The lane starts one step before group 0, at step 63, so that the key
  // schedule has the first byte of SubWord a step before the first round key
  // step. The key S-box reads a register that is loaded a step ahead, from
  // key_in in the start cycle and from the round key after that, which keeps
  // the byte select off the S-box path.
  localparam logic [5:0] STEP_START = 6'd63;
  localparam logic [5:0] STEP_LAST = 6'd43;
  localparam logic [3:0] GROUP_START = 4'd15;
  localparam logic [3:0] GROUP_LOAD = 4'd0;
  localparam logic [3:0] GROUP_FINAL = 4'd10;

  // Ticket slices of 8 bytes
  localparam logic [2:0] SLICE_IV = 3'd0;
  localparam logic [2:0] SLICE_CIPHER0 = 3'd2;
  localparam logic [2:0] SLICE_CIPHER1 = 3'd4;

  logic [5:0]   step;
  logic [5:0]   step_next;
  logic [3:0]   group;
  logic         half;
  logic         loading;
  logic         mixing;
  logic         ring_clk;
  logic         key_clk;
  logic [63:0]  ring [3];
  logic [63:0]  ring_stored [3];
  logic [63:0]  sbox_result;
  logic [127:0] round_key;
  logic [127:0] previous_key;
  logic         key_step;
  logic         key_first;
  logic [3:0]   key_byte_select;
  logic [7:0]   key_lookup;
  logic [7:0]   key_lookup_next;
  logic [7:0]   key_byte;
  logic [31:0]  key_bytes_held;
  logic [7:0]   rcon;
  logic [63:0]  substituted;
  logic [63:0]  round_input;
  logic [63:0]  key_half;
  logic [63:0]  key_added;
  logic [63:0]  substituted_added;
  logic [63:0]  mixed;
  logic [63:0]  result;
  logic [127:0] next_state;
  logic [127:0] regrouped;

  assign step_next = step + 6'd1;
  assign group = step[5:2];
  assign half = step[0];

  // Read ciphertext halves while loading and CBC chaining values in the last round
  function automatic logic [2:0] slice_at(input logic [5:0] position);
    if (position[5:2] == GROUP_LOAD) begin
      return (position[1] ? SLICE_CIPHER1 : SLICE_CIPHER0) + {2'b00, position[0]};
    end
    return (position[1] ? SLICE_CIPHER0 : SLICE_IV) + {2'b00, position[0]};
  endfunction

  // Sequence the steps. The slice and the selects of the round's muxes are
  // registered for the coming step, which keeps the step decode and its fan-out
  // off the round's paths.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= 6'd0;
      slice <= SLICE_IV;
      loading <= 1'b0;
      mixing <= 1'b0;
      key_first <= 1'b0;
      key_byte_select <= 4'b0000;
    end else if (start) begin
      busy <= 1'b1;
      step <= STEP_START;
      key_first <= 1'b1;
      key_byte_select <= 4'b0001;
    end else if (busy) begin
      busy <= step != STEP_LAST;
      step <= step_next;
      slice <= slice_at(step_next);
      loading <= step_next[5:2] == GROUP_LOAD;
      mixing <= step_next[5:2] != GROUP_LOAD && step_next[5:2] != GROUP_FINAL;
      key_first <= 1'b0;
      key_byte_select <= {key_byte_select[2:0], key_byte_select[3]};
    end
  end

  // Substitute the half of the next step
  for (genvar i = 0; i < 8; i++) begin : g_sbox
    ste_aes_sbox_inv u_sbox (
      .value  (ring[0][8*i +: 8]),
      .result (sbox_result[8*i +: 8])
    );
  end

  // Add the round key to the ciphertext or to the substituted half
  assign round_input = loading ? slice_data : substituted;
  assign key_half = half ? round_key[63:0] : round_key[127:64];
  assign key_added = round_input ^ key_half;

  // Mix the substituted half alone. Loading never mixes, and keeping the
  // ciphertext off the mix shortens the path from the ticket slices.
  assign substituted_added = substituted ^ key_half;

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
      a0 = substituted_added[63 - 32 * column -: 8];
      a1 = substituted_added[55 - 32 * column -: 8];
      a2 = substituted_added[47 - 32 * column -: 8];
      a3 = substituted_added[39 - 32 * column -: 8];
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

  assign result = mixing ? mixed : key_added;

  // Shift rows back over the whole block once its second half is done
  assign next_state = {ring[2], result};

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
    key_bytes_held <= {key_bytes_held[23:0], key_byte};
    substituted <= sbox_result;
    ring_stored[0] <= ~ring[1];
    if (half) begin
      ring_stored[1] <= regrouped[127:64];
      ring_stored[2] <= ~regrouped[63:0];
    end else begin
      ring_stored[1] <= ring[2];
      ring_stored[2] <= ~result;
    end
  end

  assign ring[0] = ~ring_stored[0];
  assign ring[1] = ring_stored[1];
  assign ring[2] = ~ring_stored[2];

  // Step the round key after each group
  ste_aes_inv_key u_key (
    .round_key        (round_key),
    .rcon             (rcon),
    .first            (key_first),
    .byte_select      (key_byte_select),
    .lookup           (key_lookup),
    .lookup_next      (key_lookup_next),
    .substituted_held (key_bytes_held),
    .substituted_byte (key_byte),
    .previous_key     (previous_key)
  );

  // Load the key S-box input for the coming step, byte 0 of RotWord of the
  // loaded key first
  always_ff @(posedge clk) begin
    if (start) begin
      key_lookup <= key_in[55:48] ^ key_in[23:16];
    end else if (busy) begin
      key_lookup <= key_lookup_next;
    end
  end

  // The look-ahead takes the start's byte from key_in and the rest from the
  // round key, so the key must load with the start and hold while the lane runs
  always_ff @(posedge clk) begin
    if (!rst && !scan_en) begin
      assert (!(start && !key_load) && !(busy && key_load))
        else $error("aes lane: start without key_load, or key_load while busy");
    end
  end

  assign key_step = busy && step[1:0] == 2'd3 && group != GROUP_FINAL && group != GROUP_START;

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

  // Plaintext leaves a quarter at a time after the CBC chaining
  assign plain_valid = busy && group == GROUP_FINAL;
  assign plain_index = step[1:0];
  assign plain = key_added ^ slice_data;

endmodule
