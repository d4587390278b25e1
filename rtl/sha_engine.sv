// SHA-256 engine

module sha_engine #(
  parameter int TAG_W = 12
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              job_valid,
  output logic              job_ready,
  input  logic              job_hmac,
  input  logic              job_zero_key,
  input  logic [255:0]      job_key,
  input  logic [1:0]        job_blocks,
  input  logic [TAG_W-1:0]  job_tag,
  output logic              blk_req_valid,
  input  logic              blk_req_ready,
  output logic [TAG_W-1:0]  blk_req_tag,
  output logic [1:0]        blk_req_index,
  input  logic              blk_rsp_valid,
  input  logic [511:0]      blk_rsp_data,
  output logic              res_valid,
  output logic [255:0]      res_digest,
  output logic [TAG_W-1:0]  res_tag,
  output logic              busy
);

  // initial hash value H(0) of FIPS 180-4, section 5.3.3
  localparam logic [255:0] INITIAL_HASH = 256'h6a09e667bb67ae853c6ef372a54ff53a510e527f9b05688c1f83d9ab5be0cd19;

  // compress(H(0), 64 bytes of 0x36) and compress(H(0), 64 bytes of 0x5c), the zero-key HMAC midstates
  localparam logic [255:0] ZERO_KEY_INNER = 256'hf454dead9725214f90daf2a0df1228ea64e5750fa3924181824a932bf8e04e32;
  localparam logic [255:0] ZERO_KEY_OUTER = 256'hd385480f7abb647737c9c5385dd824678e043a72753434b0deb82818361d45a6;

  localparam logic [31:0] INNER_PAD = 32'h36363636;
  localparam logic [31:0] OUTER_PAD = 32'h5c5c5c5c;

  // final block tail after a 32-byte inner digest, 768 message bits
  localparam logic [255:0] FINAL_TAIL = {32'h80000000, 192'h0, 32'h00000300};

  typedef enum logic [1:0] {
    STEP_MESSAGE,
    STEP_OUTER_KEY,
    STEP_INNER_KEY,
    STEP_FINAL
  } step_t;

  typedef enum logic [1:0] {
    DESC_EMPTY,
    DESC_WAITING,
    DESC_KEY_IN_USE
  } desc_state_t;

  typedef enum logic [1:0] {
    SLOT_EMPTY,
    SLOT_REQUESTED,
    SLOT_FULL
  } slot_state_t;

  // waiting job descriptor
  desc_state_t      desc_state;
  logic [255:0]     desc_key;
  logic [TAG_W-1:0] desc_tag;
  logic             desc_hmac;
  logic             desc_zero_key;
  logic [1:0]       desc_blocks;

  // active job
  logic             active;
  step_t            step;
  logic [TAG_W-1:0] active_tag;
  logic             active_hmac;
  logic             active_zero_key;
  logic [1:0]       active_blocks;
  logic [1:0]       blocks_left;

  // round sequence
  logic             in_rounds;
  logic [5:0]       round_count;

  // block slot
  slot_state_t      slot_state;
  logic [511:0]     block_buffer;

  // Keep no registers for d and h, because the round reads them only inside the precomputed sums.
  logic [31:0]      a;
  logic [31:0]      b;
  logic [31:0]      c;
  logic [31:0]      e;
  logic [31:0]      f;
  logic [31:0]      g;

  // chain value and held digest
  logic [31:0]      chain [8];
  logic [31:0]      held [8];
  logic [31:0]      held_inverted [8];
  logic [31:0]      hkw;
  logic [31:0]      dhkw;

  // next compression of the active job
  logic             has_next;
  step_t            next_of_active;

  always_comb begin
    has_next = 1'b1;
    next_of_active = STEP_MESSAGE;
    case (step)
      STEP_OUTER_KEY: begin
        next_of_active = STEP_INNER_KEY;
      end
      STEP_INNER_KEY: begin
        next_of_active = STEP_MESSAGE;
      end
      STEP_MESSAGE: begin
        if (blocks_left == 2'd0) begin
          next_of_active = STEP_FINAL;
          has_next = active_hmac;
        end
      end
      default: begin
        has_next = 1'b0;
      end
    endcase
  end

  // load decision
  logic  loading;
  logic  active_ends;
  logic  start_job;
  logic  start_any;
  step_t next_step;
  logic  next_ready;
  logic  go;

  assign loading = !in_rounds;
  assign active_ends = loading && active && !has_next;
  assign start_job = (!active || !has_next) && desc_state == DESC_WAITING;
  assign start_any = (active && has_next) || start_job;

  always_comb begin
    if (start_job) begin
      next_step = (desc_hmac && !desc_zero_key) ? STEP_OUTER_KEY : STEP_MESSAGE;
    end else begin
      next_step = next_of_active;
    end
  end

  // A message compression waits here for its block, with a, e and the chain held for the Davies-Meyer sum.
  assign next_ready = next_step != STEP_MESSAGE || slot_state == SLOT_FULL;
  assign go = loading && start_any && next_ready;

  // Davies-Meyer sum, folded into the chain words during rounds 61 to 63
  logic [31:0] sum_a;
  logic [31:0] sum_e;
  logic [31:0] digest [8];

  assign sum_a = chain[3] + a;
  assign sum_e = chain[7] + e;

  always_comb begin
    digest[0] = sum_a;
    digest[1] = chain[0];
    digest[2] = chain[1];
    digest[3] = chain[2];
    digest[4] = sum_e;
    digest[5] = chain[4];
    digest[6] = chain[5];
    digest[7] = chain[6];
  end

  // chain value of the next compression
  logic [31:0] init [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (start_job) begin
        if (desc_hmac && desc_zero_key) begin
          init[i] = ZERO_KEY_INNER[255 - 32 * i -: 32];
        end else if (desc_hmac) begin
          init[i] = INITIAL_HASH[255 - 32 * i -: 32];
        end else begin
          init[i] = desc_key[255 - 32 * i -: 32];
        end
      end else begin
        case (next_of_active)
          STEP_INNER_KEY: begin
            init[i] = INITIAL_HASH[255 - 32 * i -: 32];
          end
          STEP_FINAL: begin
            init[i] = active_zero_key ? ZERO_KEY_OUTER[255 - 32 * i -: 32] : held[i];
          end
          default: begin
            init[i] = digest[i];
          end
        endcase
      end
    end
  end

  // message block of the next compression
  logic [511:0] load_block;
  logic [31:0]  load_word;
  logic [31:0]  load_addend;

  always_comb begin
    load_block = block_buffer;
    for (int i = 0; i < 8; i++) begin
      case (next_step)
        STEP_OUTER_KEY: begin
          load_block[511 - 32 * i -: 32] = desc_key[255 - 32 * i -: 32] ^ OUTER_PAD;
          load_block[255 - 32 * i -: 32] = OUTER_PAD;
        end
        STEP_INNER_KEY: begin
          load_block[511 - 32 * i -: 32] = desc_key[255 - 32 * i -: 32] ^ INNER_PAD;
          load_block[255 - 32 * i -: 32] = INNER_PAD;
        end
        STEP_FINAL: begin
          load_block[511 - 32 * i -: 32] = digest[i];
          load_block[255 - 32 * i -: 32] = FINAL_TAIL[255 - 32 * i -: 32];
        end
        default: begin
        end
      endcase
    end
  end

  // Keep the inner digest's first word as two addends, so the adder of sum_a is not in series with the precompute.
  always_comb begin
    load_word = load_block[511:480];
    load_addend = 32'h0;
    if (next_step == STEP_FINAL) begin
      load_word = chain[3];
      load_addend = a;
    end
  end

  // round datapath
  logic [31:0] round_a;
  logic [31:0] round_e;
  logic [31:0] upcoming;

  sha_round u_round (
    .a      (a),
    .b      (b),
    .c      (c),
    .e      (e),
    .f      (f),
    .g      (g),
    .hkw    (hkw),
    .dhkw   (dhkw),
    .next_a (round_a),
    .next_e (round_e)
  );

  // Reload the window in every cycle outside the rounds, so it needs no hold.
  sha_schedule u_schedule (
    .clk      (clk),
    .load     (loading),
    .block    (load_block),
    .upcoming (upcoming)
  );

  // h + K + W and d + h + K + W of the next round
  logic [31:0] round_constant;
  logic [5:0]  constant_index;
  logic [31:0] next_hkw;
  logic [31:0] next_dhkw;

  assign constant_index = round_count + 6'd1;

  sha_round_constant u_constant (
    .index (constant_index),
    .value (round_constant)
  );

  sha_precompute u_precompute (
    .next_d         (loading ? init[3] : c),
    .next_h         (loading ? init[7] : g),
    .round_constant (round_constant),
    .word           (loading ? load_word : upcoming),
    .word_addend    (loading ? load_addend : 32'h0),
    .hkw            (next_hkw),
    .dhkw           (next_dhkw)
  );

  always_ff @(posedge clk) begin
    hkw <= next_hkw;
    dhkw <= next_dhkw;
  end

  // working variables
  always_ff @(posedge clk) begin
    if (in_rounds) begin
      a <= round_a;
      b <= a;
      c <= b;
      e <= round_e;
      f <= e;
      g <= f;
    end else begin
      if (go) begin
        a <= init[0];
        e <= init[4];
      end
      b <= init[1];
      c <= init[2];
      f <= init[5];
      g <= init[6];
    end
  end

  // chain value, clock stopped while it holds
  logic fold;
  logic chain_clk;

  assign fold = in_rounds && round_count >= 6'd61;

  ste_clock_gate u_chain_gate (
    .clk_in      (clk),
    .enable      (fold || go),
    .reset       (rst),
    .test_enable (scan_en),
    .clk_out     (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain <= fold ? digest : init;
  end

  // Hold the outer midstate, then the result, which res_digest shows until the next job overwrites it.
  // Store it inverted, so the flops' inverted outputs drive res_digest without an inverter per bit.
  logic held_clk;

  ste_clock_gate u_held_gate (
    .clk_in      (clk),
    .enable      (loading && active && (step == STEP_OUTER_KEY || !has_next)),
    .reset       (rst),
    .test_enable (scan_en),
    .clk_out     (held_clk)
  );

  always_ff @(posedge held_clk) begin
    for (int i = 0; i < 8; i++) begin
      held_inverted[i] <= ~digest[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      held[i] = ~held_inverted[i];
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_digest
    assign res_digest[255 - 32 * i -: 32] = held[i];
  end

  // round sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      in_rounds <= 1'b0;
      round_count <= 6'd63;
    end else if (go) begin
      in_rounds <= 1'b1;
      round_count <= 6'd0;
    end else if (in_rounds) begin
      if (round_count == 6'd63) begin
        in_rounds <= 1'b0;
      end else begin
        round_count <= round_count + 6'd1;
      end
    end
  end

  // active job
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      step <= STEP_MESSAGE;
      active_hmac <= 1'b0;
      active_zero_key <= 1'b0;
      active_blocks <= 2'd0;
      blocks_left <= 2'd0;
    end else if (go) begin
      active <= 1'b1;
      step <= next_step;
      if (start_job) begin
        active_hmac <= desc_hmac;
        active_zero_key <= desc_zero_key;
        active_blocks <= desc_blocks;
        blocks_left <= desc_blocks - (next_step == STEP_MESSAGE ? 2'd1 : 2'd0);
      end else if (next_step == STEP_MESSAGE) begin
        blocks_left <= blocks_left - 2'd1;
      end
    end else if (active_ends) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (go && start_job) begin
      active_tag <= desc_tag;
    end
  end

  // job descriptor
  assign job_ready = desc_state == DESC_EMPTY;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_state <= DESC_EMPTY;
      desc_hmac <= 1'b0;
      desc_zero_key <= 1'b0;
      desc_blocks <= 2'd0;
    end else if (job_valid && job_ready) begin
      desc_state <= DESC_WAITING;
      desc_hmac <= job_hmac;
      desc_zero_key <= job_zero_key;
      desc_blocks <= job_blocks;
    end else if (go && start_job) begin
      desc_state <= next_step == STEP_OUTER_KEY ? DESC_KEY_IN_USE : DESC_EMPTY;
    end else if (go && next_step == STEP_INNER_KEY) begin
      desc_state <= DESC_EMPTY;
    end
  end

  logic desc_clk;

  ste_clock_gate u_desc_gate (
    .clk_in      (clk),
    .enable      (job_valid && job_ready),
    .reset       (rst),
    .test_enable (scan_en),
    .clk_out     (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_key <= job_key;
    desc_tag <= job_tag;
  end

  // block fetch, one block ahead
  logic active_fetch;

  assign active_fetch = blocks_left != 2'd0;
  assign blk_req_valid = slot_state == SLOT_EMPTY && (active_fetch || desc_state == DESC_WAITING);
  assign blk_req_tag = active_fetch ? active_tag : desc_tag;
  assign blk_req_index = active_fetch ? active_blocks - blocks_left : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_state <= SLOT_EMPTY;
    end else begin
      case (slot_state)
        SLOT_EMPTY: begin
          if (blk_req_valid && blk_req_ready) begin
            slot_state <= SLOT_REQUESTED;
          end
        end
        SLOT_REQUESTED: begin
          if (blk_rsp_valid) begin
            slot_state <= SLOT_FULL;
          end
        end
        default: begin
          if (go && next_step == STEP_MESSAGE) begin
            slot_state <= SLOT_EMPTY;
          end
        end
      endcase
    end
  end

  logic block_clk;

  ste_clock_gate u_block_gate (
    .clk_in      (clk),
    .enable      (blk_rsp_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .clk_out     (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_buffer <= blk_rsp_data;
  end

  // result
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= active_ends;
    end
  end

  always_ff @(posedge clk) begin
    if (active_ends) begin
      res_tag <= active_tag;
    end
  end

  assign busy = desc_state != DESC_EMPTY || active || res_valid;

endmodule
