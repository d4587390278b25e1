// Handshake sequencer
module ste_sequencer (
  input  logic          clk,
  input  logic          rst,
  output logic          init_done,

  // requests of the ingest, answered in order
  input  logic          ing_valid,
  output logic          ing_ready,
  input  logic [2:0]    ing_kind,
  input  logic [6:0]    ing_ctx,
  input  logic [1:0]    ing_type,
  input  logic          ing_first,
  input  logic          ing_flag,
  input  logic [15:0]   ing_length,
  input  logic [6:0]    ing_partial,
  input  logic          ing_partial_held,
  input  logic [6:0]    ing_tail,
  input  logic [6:0]    ing_key_slot,
  output logic          ing_rsp_valid,
  output logic [2:0]    ing_rsp_action,
  output logic [15:0]   ing_rsp_length,
  output logic [6:0]    ing_rsp_partial,
  output logic [6:0]    ing_rsp_tail,
  output logic [6:0]    ing_rsp_key_slot,
  output logic [1:0]    ing_rsp_gen,

  // ticket outcome
  input  logic          to_valid,
  output logic          to_ready,
  input  logic [8:0]    to_htag,
  input  logic [3:0]    to_code,
  input  logic [5:0]    to_slot,
  input  logic [255:0]  to_psk,

  // lookup result
  input  logic          lr_valid,
  input  logic          lr_hit,
  input  logic [1:0]    lr_where,
  input  logic [255:0]  lr_secret,
  input  logic [8:0]    lr_htag,
  output logic          lookup_done,

  // events of the scheduler
  input  logic          ev_valid,
  output logic          ev_ready,
  input  logic [1:0]    ev_kind,
  input  logic [6:0]    ev_ctx,
  input  logic [1:0]    ev_gen,
  input  logic [1:0]    ev_step,
  input  logic          ev_match,

  // HMAC job details for the scheduler
  input  logic          det_valid,
  output logic          det_ready,
  input  logic [6:0]    det_ctx,
  output logic          det_rsp_valid,
  output logic          det_rsp_cancel,
  output logic [1:0]    det_rsp_gen,
  output logic [1:0]    det_rsp_step,
  output logic [6:0]    det_rsp_key_slot,

  // transcript chain state and HMAC readiness, kept by the scheduler
  input  logic [127:0]  chain_idle,
  input  logic [127:0]  chain_closing,
  output logic          closing_clear,
  output logic          hmac_set,
  output logic [6:0]    table_ctx,

  // PSK write into the key-chain slot
  output logic          psk_valid,
  input  logic          psk_ready,
  output logic [6:0]    psk_slot,
  output logic [255:0]  psk_data,

  // slot release
  output logic          free_valid,
  output logic [6:0]    free_slot,

  // lengths SRAM
  output logic          len_ce,
  output logic          len_we,
  output logic [6:0]    len_ctx,
  output logic [63:0]   len_wdata,
  input  logic [63:0]   len_rdata,

  // verdicts
  input  logic          vq_space,
  output logic          vq_push,
  output logic [37:0]   vq_data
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
  localparam logic [2:0] ACT_ACK = 3'd6;

  localparam logic [1:0] EV_HMAC = 2'd0;
  localparam logic [1:0] EV_BINDER = 2'd1;
  localparam logic [1:0] EV_TRANSCRIPT = 2'd2;

  localparam logic [1:0] TYPE_TRANSCRIPT = 2'd0;
  localparam logic [1:0] TYPE_TICKET = 2'd1;
  localparam logic [1:0] TYPE_BINDER = 2'd3;

  localparam logic [1:0] PHASE_FREE = 2'd0;
  localparam logic [1:0] PHASE_OPEN = 2'd1;
  localparam logic [1:0] PHASE_CLOSED = 2'd2;
  localparam logic [1:0] PHASE_BOUND = 2'd3;

  localparam logic [1:0] OUTCOME_PENDING = 2'd0;
  localparam logic [1:0] OUTCOME_OK = 2'd1;
  localparam logic [1:0] OUTCOME_ERROR = 2'd2;

  localparam logic [2:0] CODE_ACCEPT = 3'd0;
  localparam logic [2:0] CODE_MISMATCH = 3'd1;
  localparam logic [2:0] CODE_FORMAT = 3'd4;
  localparam logic [2:0] CODE_MISS = 3'd5;
  localparam logic [2:0] CODE_PROTOCOL = 3'd6;
  localparam logic [2:0] CODE_ABORTED = 3'd7;

  localparam logic [1:0] PATH_TICKET = 2'd1;
  localparam logic [1:0] PATH_IDENTITY = 2'd2;

  typedef struct packed {
    logic [3:0]  spare;
    logic        hash_ready;
    logic        hmac_busy;
    logic [1:0]  step;
    logic [5:0]  where;
    logic [2:0]  code;
    logic        outcome_pending;
    logic [1:0]  outcome;
    logic [1:0]  path;
    logic [1:0]  phase;
    logic [1:0]  gen;
    logic        key_held;
    logic [6:0]  key_slot;
    logic [6:0]  tail;
    logic [6:0]  partial;
    logic [15:0] length;
  } record_t;

  typedef enum logic [2:0] {
    SRC_EVENT,
    SRC_DETAIL,
    SRC_TICKET,
    SRC_LOOKUP,
    SRC_INGEST
  } source_t;

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    READ,
    EXECUTE,
    PSK
  } state_t;

  state_t  state;
  source_t source;
  logic [6:0] clear_index;

  // Lookup result, at most one outstanding
  logic         lookup_held;
  logic         lookup_hit;
  logic [1:0]   lookup_where;
  logic [255:0] lookup_secret;
  logic [8:0]   lookup_htag;
  logic         lookup_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_held <= 1'b0;
    end else if (lr_valid) begin
      lookup_held <= 1'b1;
    end else if (lookup_release) begin
      lookup_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lr_valid) begin
      lookup_hit <= lr_hit;
      lookup_where <= lr_where;
      lookup_secret <= lr_secret;
      lookup_htag <= lr_htag;
    end
  end

  assign lookup_done = lookup_release;

  // Pick the next event, results first
  logic start;
  logic pick_event;
  logic pick_detail;
  logic pick_ticket;
  logic pick_lookup;
  logic pick_ingest;

  assign start = state == IDLE && vq_space;
  assign pick_event = start && ev_valid;
  assign pick_detail = start && !ev_valid && det_valid;
  assign pick_ticket = start && !ev_valid && !det_valid && to_valid;
  assign pick_lookup = start && !ev_valid && !det_valid && !to_valid && lookup_held;
  assign pick_ingest = start && !ev_valid && !det_valid && !to_valid && !lookup_held && ing_valid;

  assign ev_ready = pick_event;
  assign det_ready = pick_detail;
  assign ing_ready = pick_ingest;

  logic [6:0] pick_ctx;

  always_comb begin
    if (ev_valid) begin
      pick_ctx = ev_ctx;
    end else if (det_valid) begin
      pick_ctx = det_ctx;
    end else if (to_valid) begin
      pick_ctx = to_htag[8:2];
    end else if (lookup_held) begin
      pick_ctx = lookup_htag[8:2];
    end else begin
      pick_ctx = ing_ctx;
    end
  end

  // Latch the event
  logic [6:0]  ctx;
  logic [2:0]  kind;
  logic [1:0]  msg_type;
  logic        first;
  logic        flag;
  logic [15:0] length;
  logic [6:0]  partial;
  logic        partial_held;
  logic [6:0]  tail;
  logic [6:0]  key_slot;
  logic [1:0]  gen;
  logic [1:0]  step;
  logic        outcome_ok;
  logic [2:0]  outcome_code;
  logic [5:0]  outcome_where;

  always_ff @(posedge clk) begin
    if (start) begin
      if (ev_valid) begin
        source <= SRC_EVENT;
        ctx <= ev_ctx;
        kind <= {1'b0, ev_kind};
        gen <= ev_gen;
        step <= ev_step;
        flag <= ev_match;
      end else if (det_valid) begin
        source <= SRC_DETAIL;
        ctx <= det_ctx;
      end else if (to_valid) begin
        source <= SRC_TICKET;
        ctx <= to_htag[8:2];
        gen <= to_htag[1:0];
        outcome_ok <= to_code == 4'd0;
        outcome_code <= to_code[2:0];
        outcome_where <= to_code == 4'd0 || to_code == 4'd2 || to_code == 4'd3 ? to_slot : 6'd0;
      end else if (lookup_held) begin
        source <= SRC_LOOKUP;
        ctx <= lookup_htag[8:2];
        gen <= lookup_htag[1:0];
        outcome_ok <= lookup_hit;
        outcome_code <= CODE_MISS;
        outcome_where <= lookup_hit ? {4'd0, lookup_where} : 6'd0;
      end else begin
        source <= SRC_INGEST;
        ctx <= ing_ctx;
        kind <= ing_kind;
        msg_type <= ing_type;
        first <= ing_first;
        flag <= ing_flag;
        length <= ing_length;
        partial <= ing_partial;
        partial_held <= ing_partial_held;
        tail <= ing_tail;
        key_slot <= ing_key_slot;
      end
    end
  end

  // Read the context's word and chain state
  record_t rec;
  logic    idle_chain;
  logic    closing;

  always_ff @(posedge clk) begin
    if (state == READ) begin
      rec <= len_rdata;
      idle_chain <= chain_idle[ctx];
      closing <= chain_closing[ctx];
    end
  end

  // Decide
  record_t    next;
  logic       live;
  logic       held_partial;
  logic       end_now;
  logic [2:0] end_code;
  logic       end_fields;
  logic       free_partial;
  logic [6:0] partial_to_free;
  logic       closing_now;
  logic       drained;
  logic       free_key;
  logic       need_psk;
  logic       set_hmac;
  logic [2:0] action;
  logic       cancel;

  assign live = rec.phase != PHASE_FREE;
  assign held_partial = rec.phase == PHASE_OPEN && rec.length[5:0] != 6'd0;

  always_comb begin
    next = rec;
    end_now = 1'b0;
    end_code = CODE_PROTOCOL;
    end_fields = 1'b0;
    free_partial = 1'b0;
    partial_to_free = rec.partial;
    closing_now = closing;
    need_psk = 1'b0;
    set_hmac = 1'b0;
    action = ACT_ACK;
    cancel = 1'b0;

    case (source)
      SRC_INGEST: begin
        case (kind)
          REQ_START: begin
            if (first && live) begin
              // End the open handshake now and let the message retry once its work has drained.
              end_now = 1'b1;
              end_code = CODE_ABORTED;
              free_partial = held_partial;
              action = ACT_WAIT;
            end else if (first) begin
              action = ACT_WAIT;
              if (idle_chain && !closing && !rec.outcome_pending && !rec.hmac_busy) begin
                next = '0;
                next.gen = rec.gen + 2'd1;
                next.phase = PHASE_OPEN;
                action = ACT_OPEN;
                if (msg_type != TYPE_TRANSCRIPT) begin
                  end_now = 1'b1;
                  action = ACT_DROP;
                end
              end
            end else if (!live) begin
              action = ACT_DROP;
            end else if (rec.phase == PHASE_OPEN && msg_type == TYPE_TRANSCRIPT) begin
              action = ACT_APPEND;
            end else if (rec.phase == PHASE_OPEN && msg_type != TYPE_BINDER) begin
              action = ACT_CLOSE;
            end else if (rec.phase == PHASE_CLOSED && msg_type == TYPE_BINDER) begin
              action = ACT_BINDER;
            end else begin
              end_now = 1'b1;
              free_partial = held_partial;
              action = ACT_DROP;
            end
          end
          REQ_TRANSCRIPT: begin
            if (flag) begin
              end_now = 1'b1;
              free_partial = partial_held;
              partial_to_free = partial;
            end else begin
              next.length = length;
              next.partial = partial;
              next.tail = tail;
            end
          end
          REQ_CLOSE: begin
            next.phase = PHASE_CLOSED;
            next.length = length;
            next.tail = tail;
            next.key_slot = key_slot;
            next.key_held = 1'b1;
            next.path = msg_type == TYPE_TICKET ? PATH_TICKET : PATH_IDENTITY;
            next.outcome_pending = 1'b1;
          end
          REQ_TICKET_BAD: begin
            end_now = 1'b1;
            end_code = CODE_FORMAT;
            end_fields = 1'b1;
          end
          REQ_BINDER: begin
            if (flag) begin
              next.phase = PHASE_BOUND;
            end else begin
              end_now = 1'b1;
            end
          end
          default: begin
            end_now = 1'b1;
            free_partial = held_partial;
          end
        endcase
      end
      SRC_TICKET, SRC_LOOKUP: begin
        next.outcome_pending = 1'b0;
        if (live && gen == rec.gen) begin
          next.where = outcome_where;
          if (outcome_ok) begin
            next.outcome = OUTCOME_OK;
            need_psk = 1'b1;
          end else begin
            next.outcome = OUTCOME_ERROR;
            next.code = outcome_code;
          end
        end
      end
      SRC_EVENT: begin
        case (kind[1:0])
          EV_HMAC: begin
            next.hmac_busy = 1'b0;
            if (live && gen == rec.gen) begin
              next.step = step;
            end
          end
          EV_BINDER: begin
            next.hmac_busy = 1'b0;
            if (live && gen == rec.gen) begin
              end_now = 1'b1;
              end_code = flag ? CODE_ACCEPT : CODE_MISMATCH;
              end_fields = 1'b1;
            end
          end
          default: begin
            next.hash_ready = 1'b1;
            closing_now = 1'b0;
          end
        endcase
      end
      default: begin
        // A job picked after its handshake ended is dropped here.
        if (!live) begin
          cancel = 1'b1;
          next.hmac_busy = 1'b0;
        end
      end
    endcase

    // Advance the key schedule, or give the error verdict once the binder is in
    if (!end_now && (next.phase == PHASE_CLOSED || next.phase == PHASE_BOUND) && source != SRC_DETAIL) begin
      if (next.outcome == OUTCOME_ERROR && next.phase == PHASE_BOUND) begin
        end_now = 1'b1;
        end_code = next.code;
        end_fields = 1'b1;
      end else if (next.outcome == OUTCOME_OK && !next.hmac_busy) begin
        if (next.step != 2'd3 || (next.hash_ready && next.phase == PHASE_BOUND)) begin
          set_hmac = 1'b1;
          next.hmac_busy = 1'b1;
        end
      end
    end

    if (end_now) begin
      next.phase = PHASE_FREE;
    end
  end

  // Release the key-chain slot once an ended handshake has no work left
  assign drained = idle_chain && !closing_now && !next.outcome_pending && !next.hmac_busy;
  assign free_key = next.phase == PHASE_FREE && next.key_held && drained;

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= CLEAR;
      clear_index <= 7'd0;
      init_done <= 1'b0;
    end else begin
      case (state)
        CLEAR: begin
          clear_index <= clear_index + 7'd1;
          if (clear_index == 7'd127) begin
            state <= IDLE;
            init_done <= 1'b1;
          end
        end
        IDLE: begin
          if (pick_event || pick_detail || pick_ticket || pick_lookup || pick_ingest) begin
            state <= READ;
          end
        end
        READ: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          state <= need_psk ? PSK : IDLE;
        end
        default: begin
          if (psk_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Lengths SRAM: clear walk, read as the event is picked, write in EXECUTE
  record_t stored;

  always_comb begin
    stored = next;
    stored.key_held = next.key_held && !free_key;
  end

  always_comb begin
    len_ce = 1'b0;
    len_we = 1'b0;
    len_ctx = ctx;
    len_wdata = '0;
    case (state)
      CLEAR: begin
        len_ce = 1'b1;
        len_we = 1'b1;
        len_ctx = clear_index;
      end
      IDLE: begin
        len_ce = pick_event || pick_detail || pick_ticket || pick_lookup || pick_ingest;
        len_ctx = pick_ctx;
      end
      EXECUTE: begin
        len_ce = 1'b1;
        len_we = 1'b1;
        len_wdata = stored;
      end
      default: begin
      end
    endcase
  end

  // Actions
  logic       execute;
  logic [1:0] verdict_path;
  logic [15:0] verdict_length;
  logic [5:0] verdict_where;

  assign execute = state == EXECUTE;
  assign verdict_path = end_fields ? rec.path : 2'd0;
  assign verdict_length = end_fields ? rec.length : 16'd0;
  assign verdict_where = end_fields ? next.where : 6'd0;

  assign vq_push = execute && end_now;
  assign vq_data = {verdict_where, verdict_length, 2'b00, verdict_path, 1'b0, end_code, end_code == CODE_ACCEPT, ctx};

  assign ing_rsp_valid = execute && source == SRC_INGEST;
  assign ing_rsp_action = action;
  assign ing_rsp_length = rec.length;
  assign ing_rsp_partial = rec.partial;
  assign ing_rsp_tail = rec.tail;
  assign ing_rsp_key_slot = rec.key_slot;
  assign ing_rsp_gen = next.gen;

  assign det_rsp_valid = execute && source == SRC_DETAIL;
  assign det_rsp_cancel = cancel;
  assign det_rsp_gen = rec.gen;
  assign det_rsp_step = rec.step;
  assign det_rsp_key_slot = rec.key_slot;

  assign table_ctx = ctx;
  assign hmac_set = execute && set_hmac;
  assign closing_clear = execute && source == SRC_EVENT && kind[1:0] == EV_TRANSCRIPT;

  assign free_valid = execute && (free_partial || free_key);
  assign free_slot = free_partial ? partial_to_free : rec.key_slot;

  // The outcome stays at the source until its PSK is written.
  assign psk_valid = state == PSK;
  assign psk_slot = rec.key_slot;
  assign psk_data = source == SRC_TICKET ? to_psk : lookup_secret;

  assign to_ready = source == SRC_TICKET && ((execute && !need_psk) || (state == PSK && psk_ready));
  assign lookup_release = source == SRC_LOOKUP && ((execute && !need_psk) || (state == PSK && psk_ready));

endmodule
