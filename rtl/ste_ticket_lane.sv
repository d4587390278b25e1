// Ticket lane
module ste_ticket_lane #(
  parameter int TAG_W = 12
) (
  input  logic          clk,
  input  logic          sram_clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          tk_valid,
  output logic          tk_ready,
  input  logic [127:0]  tk_data,
  input  logic [4:0]    tk_bytes,
  input  logic          tk_last,
  input  logic [8:0]    tk_htag,
  input  logic          key_wr_valid,
  output logic          key_wr_ready,
  input  logic [5:0]    key_wr_slot,
  input  logic          key_wr_set_valid,
  input  logic [511:0]  key_wr_data,
  output logic          hj_valid,
  input  logic          hj_ready,
  output logic [255:0]  hj_key,
  output logic [1:0]    hj_blocks,
  output logic          hj_buf,
  input  logic          hb_req,
  input  logic          hb_buf,
  input  logic [1:0]    hb_index,
  output logic [511:0]  hb_data,
  input  logic          hr_valid,
  input  logic          hr_buf,
  input  logic [255:0]  hr_mac,
  output logic          to_valid,
  input  logic          to_ready,
  output logic [8:0]    to_htag,
  output logic [3:0]    to_code,
  output logic [5:0]    to_slot,
  output logic [255:0]  to_psk,
  output logic          busy
);

  localparam int BYTES = 178;

  localparam logic [3:0] CODE_OK = 4'd0;
  localparam logic [3:0] CODE_MAC = 4'd2;
  localparam logic [3:0] CODE_KEY = 4'd3;
  localparam logic [3:0] CODE_FORMAT = 4'd4;

  typedef enum logic [2:0] {
    FREE,
    FILL,
    CHECK,
    KEY_WAIT,
    KEY_READ,
    RUN,
    DONE
  } buffer_state_t;

  buffer_state_t                 state [2];
  logic [1:0]                    beat_valid;
  logic [1:0][1423:0]            contents;
  logic [1:0][0:BYTES-1][7:0]    ticket;
  logic [1:0]                    format_ok;
  logic [1:0][2:0]               state_blocks;
  logic [1:0][8:0]               htag;
  logic [1:0][3:0]               code;
  logic [1:0]                    mac_pending;
  logic [1:0]                    aes_pending;
  logic [1:0][255:0]             psk;
  logic [1:0][5:0]               slot;
  logic [1:0]                    free;

  logic          fill_active;
  logic          fill_buf;
  logic          beat_buf;
  logic          beat_fire;

  logic [63:0]   slot_valid;
  logic          key_write;
  logic [1:0]    key_waiting;
  logic          read_issue;
  logic          read_buf;
  logic          read_last;
  logic          read_active;
  logic          read_buffer;
  logic          read_slot_valid;
  logic          key_match;
  logic          sram_ce;
  logic [5:0]    sram_addr;
  logic [255:0]  sram_a_rdata;
  logic [255:0]  sram_b_rdata;

  logic          lane_busy;
  logic          lane_buf;
  logic [2:0]    lane_slice;
  logic [63:0]   lane_slice_data;
  logic          plain_valid;
  logic [1:0]    plain_index;
  logic [63:0]   plain;
  logic [1:0][3:0] psk_clk;
  logic          job_clk;

  logic          mac_ok;
  logic [1:0][7:0] mac_match;

  logic          out_buf;

  logic          fetch_buf;
  logic [1:0]    fetch_index;

  // Ticket buffers
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    ste_ticket_buffer u_buffer (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .beat_valid   (beat_valid[b]),
      .beat_data    (tk_data),
      .beat_bytes   (tk_bytes),
      .beat_last    (tk_last),
      .contents     (contents[b]),
      .format_ok    (format_ok[b]),
      .state_blocks (state_blocks[b])
    );

    assign ticket[b] = contents[b];
    assign slot[b] = ticket[b][15][5:0];
    assign free[b] = state[b] == FREE;
    assign key_waiting[b] = state[b] == KEY_WAIT;
  end

  // Route beats, a new message to a free buffer
  assign beat_buf = fill_active ? fill_buf : !free[0];
  assign tk_ready = fill_active || free[0] || free[1];
  assign beat_fire = tk_valid && tk_ready;
  assign beat_valid[0] = beat_fire && !beat_buf;
  assign beat_valid[1] = beat_fire && beat_buf;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_active <= 1'b0;
      fill_buf <= 1'b0;
    end else if (beat_fire) begin
      fill_active <= !tk_last;
      fill_buf <= beat_buf;
    end
  end

  // Key writes take the port whenever they come, ticket reads wait
  always_ff @(posedge clk) begin
    if (rst) begin
      key_wr_ready <= 1'b0;
    end else begin
      key_wr_ready <= 1'b1;
    end
  end

  assign key_write = key_wr_valid && key_wr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else if (key_write) begin
      slot_valid[key_wr_slot] <= key_wr_set_valid;
    end
  end

  // Issue one key read at a time, while the lane and the job register are free
  assign read_buf = key_waiting[1] && (!key_waiting[0] || !read_last);
  assign read_issue = (key_waiting[0] || key_waiting[1]) && !key_wr_valid && !read_active && !lane_busy && !hj_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_last <= 1'b0;
      read_buffer <= 1'b0;
      read_slot_valid <= 1'b0;
    end else begin
      read_active <= read_issue;
      if (read_issue) begin
        read_last <= read_buf;
        read_buffer <= read_buf;
        read_slot_valid <= slot_valid[slot[read_buf]];
      end
    end
  end

  // Key SRAMs, read and written as one slot
  // Their gates take the core clock ahead of the lane gate, so that the SRAM
  // clocks hang on the free tree like the other SRAMs' and not behind two
  // gates. The lane gate is open whenever sram_ce is high, because a key
  // write and a waiting buffer both raise busy, so the lane's registers see
  // every access.
  assign sram_ce = key_write || read_issue;
  assign sram_addr = key_write ? key_wr_slot : slot[read_buf];

  ste_sram_64x256 u_key_sram_a (
    .clk     (sram_clk),
    .scan_en (scan_en),
    .ce      (sram_ce),
    .we      (key_write),
    .addr    (sram_addr),
    .wdata   (key_wr_data[511:256]),
    .rdata   (sram_a_rdata)
  );

  ste_sram_64x256 u_key_sram_b (
    .clk     (sram_clk),
    .scan_en (scan_en),
    .ce      (sram_ce),
    .we      (key_write),
    .addr    (sram_addr),
    .wdata   (key_wr_data[255:0]),
    .rdata   (sram_b_rdata)
  );

  // Compare the key name in the cycle after the read
  assign key_match = read_active && read_slot_valid && sram_a_rdata[255:128] == contents[read_buffer][1423 -: 128];

  // HMAC job
  always_ff @(posedge clk) begin
    if (rst) begin
      hj_valid <= 1'b0;
    end else if (key_match) begin
      hj_valid <= 1'b1;
    end else if (hj_ready) begin
      hj_valid <= 1'b0;
    end
  end

  ste_clock_gate u_job_gate (
    .clk_in      (clk),
    .enable      (read_active),
    .reset       (rst),
    .test_enable (scan_en),
    .clk_out     (job_clk)
  );

  always_ff @(posedge job_clk) begin
    hj_key <= sram_b_rdata;
    hj_buf <= read_buffer;
    hj_blocks <= state_blocks[read_buffer] > 3'd5 ? 2'd3 : 2'd2;
  end

  // AES lane, started with the slot's last round key
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_buf <= 1'b0;
    end else if (key_match) begin
      lane_buf <= read_buffer;
    end
  end

  ste_aes_inv_lane u_aes (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .key_load    (read_active),
    .key_in      (sram_a_rdata[127:0]),
    .start       (key_match),
    .slice       (lane_slice),
    .slice_data  (lane_slice_data),
    .plain_valid (plain_valid),
    .plain_index (plain_index),
    .plain       (plain),
    .busy        (lane_busy)
  );

  // Select slices of IV and state, from byte 16 (IV) and byte 34 (state) in steps of 8.
  // Bytes 64 and 65 of a 32-byte state were stored at 144 and 145.
  always_comb begin
    case (lane_slice)
      3'd0: lane_slice_data = contents[lane_buf][1423 - 8 * 16 -: 64];
      3'd1: lane_slice_data = contents[lane_buf][1423 - 8 * 24 -: 64];
      3'd2: lane_slice_data = contents[lane_buf][1423 - 8 * 34 -: 64];
      3'd3: lane_slice_data = contents[lane_buf][1423 - 8 * 42 -: 64];
      3'd4: lane_slice_data = contents[lane_buf][1423 - 8 * 50 -: 64];
      default: begin
        lane_slice_data[63:16] = contents[lane_buf][1423 - 8 * 58 -: 48];
        if (state_blocks[lane_buf] == 3'd2) begin
          lane_slice_data[15:0] = contents[lane_buf][1423 - 8 * 144 -: 16];
        end else begin
          lane_slice_data[15:0] = contents[lane_buf][1423 - 8 * 64 -: 16];
        end
      end
    endcase
  end

  // Keep the PSK a quarter at a time, each quarter behind its own clock gate
  for (genvar b = 0; b < 2; b++) begin : g_psk
    for (genvar q = 0; q < 4; q++) begin : g_quarter
      logic [63:0] quarter;

      ste_clock_gate u_gate (
        .clk_in      (clk),
        .enable      (plain_valid && plain_index == 2'(q) && lane_buf == 1'(b)),
        .reset       (rst),
        .test_enable (scan_en),
        .clk_out     (psk_clk[b][q])
      );

      always_ff @(posedge psk_clk[b][q]) begin
        quarter <= plain;
      end

      assign psk[b][255 - 64 * q -: 64] = quarter;
    end
  end

  // MAC check against the last 32 bytes of each buffer, in words of 32 bits. hr_mac is valid from
  // the cycle before hr_valid, so both buffers are compared there and the word matches registered,
  // and hr_buf picks a buffer at hr_valid. This keeps the scheduler's digest select and the wide
  // compare out of the cycle that sets code.
  for (genvar b = 0; b < 2; b++) begin : g_mac
    for (genvar w = 0; w < 8; w++) begin : g_word
      always_ff @(posedge clk) begin
        mac_match[b][w] <= hr_mac[32 * w +: 32] == contents[b][32 * w +: 32];
      end
    end
  end

  assign mac_ok = &mac_match[hr_buf];

  // The early compare holds only while hr_mac stays the same from the cycle
  // before hr_valid, so check the registered result against a fresh compare.
  // Skip the check while scan_en is high, because scan shift opens the
  // engines' result gates and hr_mac can then change in that cycle.
  always_ff @(posedge clk) begin
    if (!rst && !scan_en && hr_valid) begin
      assert (mac_ok == (hr_mac == contents[hr_buf][255:0]))
        else $error("ticket lane: hr_mac changed between the early compare and hr_valid");
    end
  end

  // Buffer states
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        state[b] <= FREE;
        mac_pending[b] <= 1'b0;
        aes_pending[b] <= 1'b0;
      end else begin
        case (state[b])
          FREE: begin
            if (beat_valid[b]) begin
              state[b] <= tk_last ? CHECK : FILL;
            end
          end
          FILL: begin
            if (beat_valid[b] && tk_last) begin
              state[b] <= CHECK;
            end
          end
          CHECK: begin
            state[b] <= format_ok[b] ? KEY_WAIT : DONE;
          end
          KEY_WAIT: begin
            if (read_issue && read_buf == b[0]) begin
              state[b] <= KEY_READ;
            end
          end
          KEY_READ: begin
            state[b] <= key_match ? RUN : DONE;
            mac_pending[b] <= key_match;
            aes_pending[b] <= key_match;
          end
          RUN: begin
            if (hr_valid && hr_buf == b[0]) begin
              mac_pending[b] <= 1'b0;
            end
            if (plain_valid && plain_index == 2'd3 && lane_buf == b[0]) begin
              aes_pending[b] <= 1'b0;
            end
            if (!mac_pending[b] && !aes_pending[b]) begin
              state[b] <= DONE;
            end
          end
          DONE: begin
            if (to_valid && to_ready && out_buf == b[0]) begin
              state[b] <= FREE;
            end
          end
          default: begin
            state[b] <= FREE;
          end
        endcase
      end
    end
  end

  // Outcome codes and tags
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (beat_valid[b] && state[b] == FREE) begin
        htag[b] <= tk_htag;
      end
      if (state[b] == CHECK) begin
        code[b] <= format_ok[b] ? CODE_OK : CODE_FORMAT;
      end else if (state[b] == KEY_READ && !key_match) begin
        code[b] <= CODE_KEY;
      end else if (state[b] == RUN && hr_valid && hr_buf == b[0] && !mac_ok) begin
        code[b] <= CODE_MAC;
      end
    end
  end

  // Outcome, one buffer at a time
  always_ff @(posedge clk) begin
    if (rst) begin
      to_valid <= 1'b0;
      out_buf <= 1'b0;
    end else if (to_valid) begin
      if (to_ready) begin
        to_valid <= 1'b0;
      end
    end else if (state[0] == DONE || state[1] == DONE) begin
      to_valid <= 1'b1;
      out_buf <= state[0] != DONE;
    end
  end

  assign to_htag = htag[out_buf];
  assign to_code = code[out_buf];
  assign to_slot = code[out_buf] == CODE_FORMAT ? 6'd0 : slot[out_buf];
  assign to_psk = psk[out_buf];

  // Block fetch, SHA-256 padding with the key block counted in the length. The
  // block is built from the buffer in the cycle after the request, and the last
  // two bytes of the MAC input come from bytes 144 and 145.
  always_ff @(posedge clk) begin
    if (hb_req) begin
      fetch_buf <= hb_buf;
      fetch_index <= hb_index;
    end
  end

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      logic [7:0] position;
      logic [7:0] message_length;
      logic [7:0] source;
      logic [10:0] bit_length;
      logic       last_block;
      logic [3:0] row;
      position = {fetch_index, 6'(j)};
      row = {fetch_index, 2'(j / 16)};
      message_length = 8'd34 + {1'b0, state_blocks[fetch_buf], 4'b0000};
      bit_length = {message_length + 8'd64, 3'b000};
      last_block = fetch_index == (state_blocks[fetch_buf] > 3'd5 ? 2'd2 : 2'd1);
      if (j % 16 < 2 && fetch_index != 2'd0 && row == {1'b0, state_blocks[fetch_buf]} + 4'd2) begin
        source = ticket[fetch_buf][144 + j % 16];
      end else if (fetch_index == 2'd0) begin
        source = ticket[fetch_buf][j];
      end else if (fetch_index == 2'd1) begin
        source = ticket[fetch_buf][64 + j];
      end else if (128 + j < BYTES) begin
        source = ticket[fetch_buf][(128 + j) % BYTES];
      end else begin
        source = 8'h00;
      end
      if (position < message_length) begin
        hb_data[511 - 8 * j -: 8] = source;
      end else if (position == message_length) begin
        hb_data[511 - 8 * j -: 8] = 8'h80;
      end else if (last_block && j == 62) begin
        hb_data[511 - 8 * j -: 8] = {5'b00000, bit_length[10:8]};
      end else if (last_block && j == 63) begin
        hb_data[511 - 8 * j -: 8] = bit_length[7:0];
      end else begin
        hb_data[511 - 8 * j -: 8] = 8'h00;
      end
    end
  end

  // Clock enable for the gate in the core, which must also see inputs that need an edge
  assign busy = !free[0] || !free[1] || tk_valid || key_wr_valid;

endmodule
