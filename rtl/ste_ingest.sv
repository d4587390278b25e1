// ClientHello ingest
module ste_ingest (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          core_ready,

  // ClientHello stream
  input  logic          ch_valid,
  output logic          ch_ready,
  input  logic [127:0]  ch_data,
  input  logic [6:0]    ch_ctx,
  input  logic [1:0]    ch_type,
  input  logic          ch_first,
  input  logic          ch_last,
  input  logic [3:0]    ch_bytes,
  input  logic          four_free_next,

  // entry installs, held here so that they keep their order with lookups
  input  logic          ins_valid,
  output logic          ins_ready,
  input  logic [319:0]  ins_data,
  input  logic          remove_pending,
  output logic          remove_clear,
  output logic          lk_ins_valid,
  input  logic          lk_ins_ready,
  output logic [319:0]  lk_ins_data,

  // identity lookups
  output logic          lk_valid,
  input  logic          lk_ready,
  output logic [63:0]   lk_identity,
  output logic [8:0]    lk_htag,
  input  logic          lookup_done,

  // sequencer
  output logic          seq_valid,
  input  logic          seq_ready,
  output logic [2:0]    seq_kind,
  output logic [6:0]    seq_ctx,
  output logic [1:0]    seq_type,
  output logic          seq_first,
  output logic          seq_flag,
  output logic [15:0]   seq_length,
  output logic [6:0]    seq_partial,
  output logic          seq_partial_held,
  output logic [6:0]    seq_tail,
  output logic [6:0]    seq_key_slot,
  input  logic          seq_rsp_valid,
  input  logic [2:0]    seq_rsp_action,
  input  logic [15:0]   seq_rsp_length,
  input  logic [6:0]    seq_rsp_partial,
  input  logic [6:0]    seq_rsp_tail,
  input  logic [6:0]    seq_rsp_key_slot,
  input  logic [1:0]    seq_rsp_gen,

  // ticket lane
  output logic          tk_valid,
  input  logic          tk_ready,
  output logic [127:0]  tk_data,
  output logic [4:0]    tk_bytes,
  output logic          tk_last,
  output logic [8:0]    tk_htag,

  // block pool
  output logic          pool_valid,
  input  logic          pool_ready,
  output logic          pool_write,
  output logic          pool_low,
  output logic          pool_high,
  output logic [6:0]    pool_slot,
  output logic [511:0]  pool_wdata,
  input  logic [255:0]  pool_rdata_low,
  input  logic [255:0]  pool_rdata_high,

  // midstate of a new handshake
  output logic          init_valid,
  input  logic          init_ready,
  output logic [6:0]    init_ctx,

  // slot allocation
  input  logic          alloc_valid,
  input  logic [6:0]    alloc_slot,
  output logic          alloc_take,

  // complete blocks to the scheduler
  output logic          app_valid,
  input  logic          app_ready,
  output logic [6:0]    app_ctx,
  output logic [6:0]    app_slot,
  output logic [6:0]    app_prev,
  output logic          app_last
);

  localparam logic [2:0] REQ_START = 3'd0;
  localparam logic [2:0] REQ_TRANSCRIPT = 3'd1;
  localparam logic [2:0] REQ_CLOSE = 3'd2;
  localparam logic [2:0] REQ_TICKET_BAD = 3'd3;
  localparam logic [2:0] REQ_BINDER = 3'd4;
  localparam logic [2:0] REQ_ERROR = 3'd5;

  localparam logic [2:0] ACT_WAIT = 3'd0;
  localparam logic [2:0] ACT_DROP = 3'd1;
  localparam logic [2:0] ACT_OPEN = 3'd2;
  localparam logic [2:0] ACT_APPEND = 3'd3;
  localparam logic [2:0] ACT_CLOSE = 3'd4;
  localparam logic [2:0] ACT_BINDER = 3'd5;

  localparam logic [1:0] TYPE_IDENTITY = 2'd2;

  typedef enum logic [2:0] {
    MODE_DROP,
    MODE_ERROR_DROP,
    MODE_OVERFLOW,
    MODE_TRANSCRIPT,
    MODE_TICKET,
    MODE_BINDER
  } mode_t;

  typedef enum logic [4:0] {
    HEAD,
    START,
    START_WAIT,
    RETRY,
    INIT,
    LOAD,
    LOAD_DATA,
    BEAT,
    FLUSH,
    APPEND,
    FINISH,
    PAD,
    PAD_SECOND,
    KEY,
    COMMIT,
    COMMIT_WAIT,
    LOOKUP,
    BINDER_WRITE
  } state_t;

  // ---------------------------------------------------------------------------
  // Input registers: a two-beat queue, so that ch_ready can come from a flop at full rate

  logic [127:0] beat_data [2];
  logic [6:0]   beat_ctx [2];
  logic [1:0]   beat_type [2];
  logic         beat_first [2];
  logic         beat_last [2];
  logic [3:0]   beat_bytes [2];
  logic         beat_read;
  logic         beat_write;
  logic [1:0]   beat_count;
  logic [1:0]   beat_count_next;
  logic         push;
  logic         pop;
  logic         have_beat;

  assign push = ch_valid && ch_ready;
  assign have_beat = beat_count != 2'd0;
  assign beat_count_next = beat_count + {1'b0, push} - {1'b0, pop};

  // Hold new messages at a message boundary while a remove waits, or while an
  // install waits only for lookups, so that the lookups taken before it drain
  // and it is taken
  logic port_in_message;
  logic port_in_message_next;
  logic install_behind_lookups;
  logic hold_for_remove;
  logic hold_for_install;

  assign port_in_message_next = push ? !ch_last : port_in_message;
  assign hold_for_remove = remove_pending && !port_in_message_next;
  assign hold_for_install = install_behind_lookups && !port_in_message_next;

  always_ff @(posedge clk) begin
    if (push) begin
      beat_data[beat_write] <= ch_data;
      beat_ctx[beat_write] <= ch_ctx;
      beat_type[beat_write] <= ch_type;
      beat_first[beat_write] <= ch_first;
      beat_last[beat_write] <= ch_last;
      beat_bytes[beat_write] <= ch_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_read <= 1'b0;
      beat_write <= 1'b0;
      beat_count <= 2'd0;
      ch_ready <= 1'b0;
    end else begin
      if (push) begin
        beat_write <= !beat_write;
      end
      if (pop) begin
        beat_read <= !beat_read;
      end
      beat_count <= beat_count_next;
      ch_ready <= core_ready && beat_count_next != 2'd2 && four_free_next
               && !hold_for_remove && !hold_for_install;
    end
  end

  logic [127:0] head_data;
  logic [6:0]   head_ctx;
  logic [1:0]   head_type;
  logic         head_first;
  logic         head_last;
  logic [4:0]   head_bytes;

  assign head_data = beat_data[beat_read];
  assign head_ctx = beat_ctx[beat_read];
  assign head_type = beat_type[beat_read];
  assign head_first = beat_first[beat_read];
  assign head_last = beat_last[beat_read];
  assign head_bytes = head_last && beat_bytes[beat_read] != 4'd0 ? {1'b0, beat_bytes[beat_read]} : 5'd16;

  // ---------------------------------------------------------------------------
  // Install ordering. An IDENTITY beat that may start a lookup holds installs back from the cycle of
  // its transfer until the lookup has reached the table, so installs and lookups apply in port order.
  // A remove waits in the same way for every lookup and install taken before it, and holds new
  // installs back while it waits. An install that is offered and waits for nothing but these lookups
  // is flagged a cycle later in install_behind_lookups, a register, which holds the stream. The flag
  // is kept off ins_valid's path to ch_ready, whose D input already waits for four_free_next.

  logic [1:0] candidates;
  logic [1:0] candidates_next;
  logic       candidate_in;
  logic       candidate_out;
  logic       install_held;
  logic       install_held_next;
  logic       install_accept;

  assign candidate_in = push && !port_in_message && ch_type == TYPE_IDENTITY;
  assign candidates_next = candidates + {1'b0, candidate_in} - {1'b0, candidate_out};
  assign install_accept = ins_valid && ins_ready;
  assign install_held_next = install_accept || (install_held && !lk_ins_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_in_message <= 1'b0;
      candidates <= 2'd0;
      install_held <= 1'b0;
      install_behind_lookups <= 1'b0;
      ins_ready <= 1'b0;
      remove_clear <= 1'b0;
    end else begin
      if (push) begin
        port_in_message <= !ch_last;
      end
      candidates <= candidates_next;
      install_held <= install_held_next;
      install_behind_lookups <= ins_valid && core_ready && !install_held_next && candidates_next != 2'd0
                             && !remove_pending;
      ins_ready <= core_ready && !install_held_next && candidates_next == 2'd0 && !remove_pending;
      remove_clear <= !install_held_next && candidates_next == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (install_accept) begin
      lk_ins_data <= ins_data;
    end
  end

  assign lk_ins_valid = install_held;

  // ---------------------------------------------------------------------------
  // Message state

  state_t      state;
  state_t      resume;
  mode_t       mode;
  logic        in_message;
  logic [6:0]  ctx;
  logic [1:0]  msg_type;
  logic [1:0]  gen;
  logic [15:0] length;
  logic        length_partial;
  logic [6:0]  partial;
  logic        partial_held;
  logic [6:0]  tail;
  logic [6:0]  key_slot;
  logic [3:0]  consumed;
  logic [8:0]  count;
  logic [1:0]  beat_index;
  logic [15:0] ticket_state_length;
  logic        candidate;
  logic        lookup_outstanding;
  logic [511:0] block;
  logic [2:0]  commit_kind;
  logic        commit_flag;
  logic        flush_last;
  logic [6:0]  flush_slot;
  logic [3:0]  retry_count;

  // Beat arithmetic of a transcript or binder beat
  logic [4:0]   remaining;
  logic [5:0]   offset;
  logic [6:0]   fill;
  logic         block_full;
  logic [4:0]   take;
  logic [6:0]   length_fill;
  logic [10:0]  length_blocks;
  logic [15:0]  length_next;
  logic         overflow;
  logic [3:0]   rotate;
  logic [127:0] rotated;
  logic [15:0]  lane_mask;
  logic [15:0]  spill_mask;
  logic [63:0]  byte_enable;
  logic         merge;
  logic [9:0]   count_sum;

  assign remaining = head_bytes - {1'b0, consumed};
  assign offset = mode == MODE_BINDER ? {1'b1, count[4:0]} : length[5:0];
  assign fill = {1'b0, offset} + {2'b00, remaining};
  assign block_full = mode == MODE_TRANSCRIPT && fill[6];
  assign take = block_full ? 5'(7'd64 - {1'b0, offset}) : remaining;

  // Add the beat to the length in two parts split at the block boundary. The block count's increment
  // comes from the register alone, so the beat's carry out of bit 5 only selects it. A filled block
  // leaves the length at the next block boundary, which equals length + take.
  assign length_fill = {1'b0, length[5:0]} + {2'b00, remaining};
  assign length_blocks = {1'b0, length[15:6]} + 11'd1;
  assign length_next = length_fill[6] ? {length_blocks[9:0], 6'd0} : {length[15:6], length_fill[5:0]};
  assign overflow = length_fill[6] && length_blocks[10];
  assign count_sum = {1'b0, count} + {5'd0, head_bytes};

  // Rotate the beat so that each byte sits at its position within a 16-byte lane
  assign rotate = offset[3:0] - consumed;
  assign rotated = (head_data >> {rotate, 3'b000}) | (head_data << {~rotate + 4'd1, 3'b000});

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      lane_mask[j] = 5'(j) >= {1'b0, offset[3:0]} && 6'(j) < {2'b00, offset[3:0]} + {1'b0, take};
      spill_mask[j] = 6'(j) + 6'd16 < {2'b00, offset[3:0]} + {1'b0, take};
    end
    for (int p = 0; p < 64; p++) begin
      byte_enable[p] = (2'(p / 16) == offset[5:4] && lane_mask[p % 16])
                    || (3'(p / 16) == {1'b0, offset[5:4]} + 3'd1 && spill_mask[p % 16]);
    end
  end

  assign merge = state == BEAT && have_beat
              && ((mode == MODE_TRANSCRIPT && !overflow) || (mode == MODE_BINDER && count < 9'd32));

  // SHA-256 padding of the last transcript block
  logic [63:0]  bit_length;
  logic [511:0] padded;
  logic [511:0] padded_second;

  assign bit_length = {45'd0, length, 3'b000};

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      if (6'(p) < length[5:0]) begin
        padded[511 - 8 * p -: 8] = block[511 - 8 * p -: 8];
      end else if (6'(p) == length[5:0]) begin
        padded[511 - 8 * p -: 8] = 8'h80;
      end else if (p >= 56 && length[5:0] < 6'd56) begin
        padded[511 - 8 * p -: 8] = bit_length[63 - 8 * (p - 56) -: 8];
      end else begin
        padded[511 - 8 * p -: 8] = 8'h00;
      end
    end
  end

  assign padded_second = {448'd0, bit_length};

  // Assembly register
  always_ff @(posedge clk) begin
    if (state == LOAD_DATA) begin
      block <= {pool_rdata_low, pool_rdata_high};
    end else if (state == PAD) begin
      block <= padded;
    end else if (state == PAD_SECOND) begin
      block <= padded_second;
    end else if (merge) begin
      for (int p = 0; p < 64; p++) begin
        if (byte_enable[p]) begin
          block[511 - 8 * p -: 8] <= rotated[127 - 8 * (p % 16) -: 8];
        end
      end
    end
  end

  // Slot for a block that is written out: the context's held slot, else a fresh one. A partial block
  // is written from length_partial, a flop kept with length, because the pool's enable reaches the
  // SRAM clock gates, which close early in the cycle, and length fans out to the padding.
  logic       slot_ready;
  logic [6:0] target_slot;
  logic       write_block;
  logic       write_granted;

  assign slot_ready = partial_held || alloc_valid;
  assign target_slot = partial_held ? partial : alloc_slot;
  assign write_block = (state == FLUSH || (state == FINISH && length_partial)) && slot_ready;
  assign write_granted = write_block && pool_ready;

  always_ff @(posedge clk) begin
    if (!rst && !scan_en && state == FINISH) begin
      assert (length_partial == (length[5:0] != 6'd0))
        else $error("ingest: length_partial disagrees with length");
    end
  end

  // Pool port
  always_comb begin
    pool_valid = 1'b0;
    pool_write = 1'b1;
    pool_low = 1'b1;
    pool_high = 1'b1;
    pool_slot = target_slot;
    case (state)
      LOAD: begin
        pool_valid = 1'b1;
        pool_write = 1'b0;
        pool_slot = partial;
      end
      BINDER_WRITE: begin
        pool_valid = 1'b1;
        pool_low = 1'b0;
        pool_slot = key_slot;
      end
      default: begin
        pool_valid = write_block;
      end
    endcase
  end

  assign pool_wdata = block;
  assign alloc_take = (write_granted && !partial_held) || (state == KEY && alloc_valid);

  assign init_valid = state == INIT;
  assign init_ctx = ctx;

  assign app_valid = state == APPEND;
  assign app_ctx = ctx;
  assign app_slot = flush_slot;
  assign app_prev = tail;
  assign app_last = flush_last;

  // Ticket beats go to the lane as they are
  assign tk_valid = state == BEAT && mode == MODE_TICKET && have_beat;
  assign tk_data = head_data;
  assign tk_bytes = head_bytes;
  assign tk_last = head_last;
  assign tk_htag = {ctx, gen};

  assign lk_valid = state == LOOKUP && !install_held && !lookup_outstanding;
  assign lk_identity = head_data[127:64];
  assign lk_htag = {ctx, gen};

  // Sequencer requests
  assign seq_valid = state == START || state == COMMIT;
  assign seq_kind = state == START ? REQ_START : commit_kind;
  assign seq_ctx = state == START ? head_ctx : ctx;
  assign seq_type = state == START ? head_type : msg_type;
  assign seq_first = head_first;
  assign seq_flag = commit_flag;
  assign seq_length = length;
  assign seq_partial = partial;
  assign seq_partial_held = partial_held;
  assign seq_tail = tail;
  assign seq_key_slot = key_slot;

  // Ticket format, checked here so that a bad ticket ends the handshake at its last beat
  logic ticket_format_ok;

  assign ticket_format_ok = ticket_state_length[3:0] == 4'd0
                         && ticket_state_length >= 16'd32
                         && ticket_state_length <= 16'd112
                         && {7'd0, count_sum} == ticket_state_length + 16'd66;

  // Pop the head beat
  always_comb begin
    pop = 1'b0;
    candidate_out = 1'b0;
    if (state == BEAT && have_beat) begin
      case (mode)
        MODE_TRANSCRIPT: pop = !overflow && (!block_full || fill == 7'd64);
        MODE_TICKET: pop = tk_ready;
        default: pop = 1'b1;
      endcase
    end
    if (state == LOOKUP && lk_valid && lk_ready) begin
      pop = 1'b1;
      candidate_out = 1'b1;
    end
    if (state == START_WAIT && seq_rsp_valid && candidate && seq_rsp_action != ACT_WAIT) begin
      candidate_out = seq_rsp_action != ACT_CLOSE || !head_last || head_bytes != 5'd8;
    end
  end

  // ---------------------------------------------------------------------------
  // Message sequence

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HEAD;
      resume <= HEAD;
      mode <= MODE_DROP;
      in_message <= 1'b0;
      partial_held <= 1'b0;
      lookup_outstanding <= 1'b0;
      consumed <= 4'd0;
      retry_count <= 4'd0;
    end else begin
      if (pop) begin
        in_message <= !head_last;
      end
      if (lookup_done) begin
        lookup_outstanding <= 1'b0;
      end

      case (state)
        HEAD: begin
          if (have_beat) begin
            state <= in_message ? BEAT : START;
          end
        end

        START: begin
          if (seq_ready) begin
            state <= START_WAIT;
            ctx <= head_ctx;
            msg_type <= head_type;
            candidate <= head_type == TYPE_IDENTITY;
          end
        end

        START_WAIT: begin
          if (seq_rsp_valid) begin
            gen <= seq_rsp_gen;
            length <= seq_rsp_length;
            length_partial <= seq_rsp_length[5:0] != 6'd0;
            partial <= seq_rsp_partial;
            partial_held <= seq_rsp_length[5:0] != 6'd0;
            tail <= seq_rsp_tail;
            key_slot <= seq_rsp_key_slot;
            consumed <= 4'd0;
            count <= 9'd0;
            beat_index <= 2'd0;
            ticket_state_length <= 16'd0;
            case (seq_rsp_action)
              ACT_WAIT: begin
                state <= RETRY;
                retry_count <= 4'd15;
              end
              ACT_OPEN: begin
                length <= 16'd0;
                length_partial <= 1'b0;
                partial_held <= 1'b0;
                mode <= MODE_TRANSCRIPT;
                state <= INIT;
              end
              ACT_APPEND: begin
                mode <= MODE_TRANSCRIPT;
                resume <= BEAT;
                state <= seq_rsp_length[5:0] != 6'd0 ? LOAD : BEAT;
              end
              ACT_CLOSE: begin
                if (msg_type == TYPE_IDENTITY && (!head_last || head_bytes != 5'd8)) begin
                  mode <= MODE_ERROR_DROP;
                  state <= BEAT;
                end else begin
                  resume <= PAD;
                  state <= seq_rsp_length[5:0] != 6'd0 ? LOAD : PAD;
                end
              end
              ACT_BINDER: begin
                mode <= MODE_BINDER;
                state <= BEAT;
              end
              default: begin
                mode <= MODE_DROP;
                state <= BEAT;
              end
            endcase
          end
        end

        RETRY: begin
          retry_count <= retry_count - 4'd1;
          if (retry_count == 4'd0) begin
            state <= START;
          end
        end

        INIT: begin
          if (init_ready) begin
            state <= BEAT;
          end
        end

        LOAD: begin
          if (pool_ready) begin
            state <= LOAD_DATA;
          end
        end

        LOAD_DATA: begin
          state <= resume;
        end

        BEAT: begin
          if (have_beat) begin
            case (mode)
              MODE_TRANSCRIPT: begin
                if (overflow) begin
                  mode <= MODE_OVERFLOW;
                end else begin
                  length <= length_next;
                  length_partial <= length_next[5:0] != 6'd0;
                  if (block_full) begin
                    consumed <= fill == 7'd64 ? 4'd0 : consumed + take[3:0];
                    flush_last <= 1'b0;
                    resume <= fill == 7'd64 && head_last ? FINISH : BEAT;
                    state <= FLUSH;
                  end else begin
                    consumed <= 4'd0;
                    if (head_last) begin
                      state <= FINISH;
                    end
                  end
                end
              end
              MODE_TICKET: begin
                if (tk_ready) begin
                  count <= count_sum[9] ? 9'h1ff : count_sum[8:0];
                  if (beat_index != 2'd3) begin
                    beat_index <= beat_index + 2'd1;
                  end
                  if (beat_index == 2'd2) begin
                    ticket_state_length <= head_data[127:112];
                  end
                  if (head_last) begin
                    if (ticket_format_ok && beat_index > 2'd2) begin
                      state <= HEAD;
                    end else begin
                      commit_kind <= REQ_TICKET_BAD;
                      resume <= HEAD;
                      state <= COMMIT;
                    end
                  end
                end
              end
              MODE_BINDER: begin
                count <= count_sum[9] ? 9'h1ff : count_sum[8:0];
                if (head_last) begin
                  if (count_sum == 10'd32) begin
                    state <= BINDER_WRITE;
                  end else begin
                    commit_kind <= REQ_BINDER;
                    commit_flag <= 1'b0;
                    resume <= HEAD;
                    state <= COMMIT;
                  end
                end
              end
              default: begin
                if (head_last) begin
                  if (mode == MODE_DROP) begin
                    state <= HEAD;
                  end else begin
                    commit_kind <= mode == MODE_OVERFLOW ? REQ_TRANSCRIPT : REQ_ERROR;
                    commit_flag <= 1'b1;
                    resume <= HEAD;
                    state <= COMMIT;
                  end
                end
              end
            endcase
          end
        end

        FLUSH: begin
          if (write_granted) begin
            flush_slot <= target_slot;
            partial_held <= 1'b0;
            state <= APPEND;
          end
        end

        APPEND: begin
          if (app_ready) begin
            tail <= flush_slot;
            state <= resume;
          end
        end

        FINISH: begin
          // Keep the partial block in its slot for the next message of the context
          if (!length_partial || write_granted) begin
            if (length_partial) begin
              partial <= target_slot;
              partial_held <= 1'b1;
            end
            commit_kind <= REQ_TRANSCRIPT;
            commit_flag <= 1'b0;
            resume <= HEAD;
            state <= COMMIT;
          end
        end

        PAD: begin
          flush_last <= length[5:0] < 6'd56;
          resume <= length[5:0] < 6'd56 ? KEY : PAD_SECOND;
          state <= FLUSH;
        end

        PAD_SECOND: begin
          flush_last <= 1'b1;
          resume <= KEY;
          state <= FLUSH;
        end

        KEY: begin
          if (alloc_valid) begin
            key_slot <= alloc_slot;
            commit_kind <= REQ_CLOSE;
            resume <= msg_type == TYPE_IDENTITY ? LOOKUP : BEAT;
            mode <= MODE_TICKET;
            state <= COMMIT;
          end
        end

        COMMIT: begin
          if (seq_ready) begin
            state <= COMMIT_WAIT;
          end
        end

        COMMIT_WAIT: begin
          if (seq_rsp_valid) begin
            state <= resume;
          end
        end

        LOOKUP: begin
          if (lk_valid && lk_ready) begin
            lookup_outstanding <= 1'b1;
            state <= HEAD;
          end
        end

        default: begin
          if (pool_ready) begin
            commit_kind <= REQ_BINDER;
            commit_flag <= 1'b1;
            resume <= HEAD;
            state <= COMMIT;
          end
        end
      endcase
    end
  end

endmodule
