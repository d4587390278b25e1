// Job scheduler for the SHA-256 engines
module ste_scheduler #(
  parameter int ENGINES = 4,
  parameter int TAG_W = 19
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // engine jobs, one job bus shared by the engines
  output logic [ENGINES-1:0]                job_valid,
  input  logic [ENGINES-1:0]                job_ready,
  input  logic [ENGINES-1:0]                engine_busy,
  output logic                              job_hmac,
  output logic                              job_zero_key,
  output logic [255:0]                      job_key,
  output logic [1:0]                        job_blocks,
  output logic [TAG_W-1:0]                  job_tag,

  // block fetches of the engines
  input  logic [ENGINES-1:0]                blk_req_valid,
  output logic [ENGINES-1:0]                blk_req_ready,
  input  logic [ENGINES-1:0][TAG_W-1:0]     blk_req_tag,
  input  logic [ENGINES-1:0][1:0]           blk_req_index,
  output logic [ENGINES-1:0]                blk_rsp_valid,
  output logic [511:0]                      blk_rsp_data,

  // engine results
  input  logic [ENGINES-1:0]                res_valid,
  input  logic [ENGINES-1:0][255:0]         res_digest,
  input  logic [ENGINES-1:0][TAG_W-1:0]     res_tag,

  // ticket lane HMAC jobs
  input  logic                              hj_valid,
  output logic                              hj_ready,
  input  logic [255:0]                      hj_key,
  input  logic [1:0]                        hj_blocks,
  input  logic                              hj_buf,
  output logic                              hb_req,
  output logic                              hb_buf,
  output logic [1:0]                        hb_index,
  input  logic [511:0]                      hb_data,
  output logic                              hr_valid,
  output logic                              hr_buf,
  output logic [255:0]                      hr_mac,

  // complete transcript blocks from the ingest
  input  logic                              app_valid,
  output logic                              app_ready,
  input  logic [6:0]                        app_ctx,
  input  logic [6:0]                        app_slot,
  input  logic [6:0]                        app_prev,
  input  logic                              app_last,

  // sequencer
  output logic                              ev_valid,
  input  logic                              ev_ready,
  output logic [1:0]                        ev_kind,
  output logic [6:0]                        ev_ctx,
  output logic [1:0]                        ev_gen,
  output logic [1:0]                        ev_step,
  output logic                              ev_match,
  output logic                              det_valid,
  input  logic                              det_ready,
  output logic [6:0]                        det_ctx,
  input  logic                              det_rsp_valid,
  input  logic                              det_rsp_cancel,
  input  logic [1:0]                        det_rsp_gen,
  input  logic [1:0]                        det_rsp_step,
  input  logic [6:0]                        det_rsp_key_slot,
  output logic [127:0]                      chain_idle,
  output logic [127:0]                      chain_closing,
  input  logic                              closing_clear,
  input  logic                              hmac_set,
  input  logic [6:0]                        table_ctx,

  // hash-context store
  output logic                              pool_valid,
  output logic                              pool_write,
  output logic                              pool_low,
  output logic                              pool_high,
  output logic [6:0]                        pool_slot,
  output logic [255:0]                      pool_wdata,
  input  logic [255:0]                      pool_rdata_low,
  input  logic [255:0]                      pool_rdata_high,
  output logic                              mid_valid,
  output logic                              mid_write,
  output logic [6:0]                        mid_ctx,
  output logic [255:0]                      mid_wdata,
  input  logic [255:0]                      mid_rdata,
  output logic                              free_valid,
  output logic [6:0]                        free_slot
);

  localparam logic [2:0] KIND_TRANSCRIPT = 3'd0;
  localparam logic [2:0] KIND_EARLY = 3'd1;
  localparam logic [2:0] KIND_BINDER_KEY = 3'd2;
  localparam logic [2:0] KIND_FINISHED = 3'd3;
  localparam logic [2:0] KIND_BINDER = 3'd4;
  localparam logic [2:0] KIND_TICKET = 3'd5;

  localparam logic [1:0] EV_HMAC = 2'd0;
  localparam logic [1:0] EV_BINDER = 2'd1;
  localparam logic [1:0] EV_TRANSCRIPT = 2'd2;

  // Each job can owe the sequencer one event, so issue stops before the event queue could overflow.
  localparam int EVENT_DEPTH = 2 * ENGINES + 2;
  localparam int OWED_W = $clog2(EVENT_DEPTH + 1);

  // Message block of the early secret and the binder: a 32-byte value, then padding for 96 bytes
  localparam logic [255:0] TAIL_96 = {8'h80, 184'd0, 64'h300};

  // HkdfLabel(32, "tls13 res binder", SHA-256("")) || 0x01, padded for 117 bytes
  localparam logic [511:0] BINDER_KEY_BLOCK = {
    256'h002010746c733133207265732062696e64657220e3b0c44298fc1c149afbf4c8,
    256'h996fb92427ae41e4649b934ca495991b7852b8550180000000000000000003a8
  };

  // HkdfLabel(32, "tls13 finished", "") || 0x01, padded for 83 bytes
  localparam logic [511:0] FINISHED_BLOCK = {
    256'h00200e746c7331332066696e6973686564000180000000000000000000000000,
    256'h0000000000000000000000000000000000000000000000000000000000000298
  };

  function automatic logic [2:0] tag_kind(input logic [TAG_W-1:0] tag);
    return tag[18:16];
  endfunction

  function automatic logic [6:0] tag_ctx(input logic [TAG_W-1:0] tag);
    return tag[15:9];
  endfunction

  function automatic logic [1:0] tag_gen(input logic [TAG_W-1:0] tag);
    return tag[8:7];
  endfunction

  function automatic logic [6:0] tag_slot(input logic [TAG_W-1:0] tag);
    return tag[6:0];
  endfunction

  // Candidate of the scan below
  logic [6:0]  scan;
  logic [15:0] scan_mask;
  logic [15:0] hmac_window;
  logic [15:0] ready_window;
  logic        hmac_found;
  logic        ready_found;
  logic [3:0]  hmac_index;
  logic [3:0]  ready_index;
  logic        scan_enable;
  logic        pick_hmac;
  logic        pick_ready;
  logic [6:0]  scan_ctx;
  logic        candidate_valid;
  logic        candidate_hmac;
  logic [6:0]  candidate_ctx;
  logic [OWED_W-1:0] owed;
  logic        candidate_done;

  // ---------------------------------------------------------------------------
  // Chain table: per context the chain state and head block, per slot the link to the next block

  logic [127:0]      idle;
  logic [127:0]      ready_map;
  logic [127:0][6:0] head;
  logic [127:0]      closing;
  logic [127:0]      hmac_ready;
  logic [127:0]      linked;
  logic [127:0][6:0] link;

  assign chain_idle = idle;
  assign chain_closing = closing;

  // One chain operation a cycle: a result, then a pick, then an append. The result's link is read a
  // cycle ahead, and appends wait meanwhile, so no append can change it in between.
  logic       result_look;
  logic       result_op;
  logic [6:0] result_ctx;
  logic [6:0] result_slot;
  logic       result_done;
  logic       pick_op;
  logic       pick_grant;
  logic       append_op;
  logic       append_empty;
  logic [6:0] next_head;
  logic       next_linked;
  logic       next_closing;

  assign pick_grant = pick_op && !result_op;
  assign app_ready = !result_look && !result_op && !pick_op;
  assign append_op = app_valid && app_ready;

  always_ff @(posedge clk) begin
    if (result_look) begin
      next_head <= link[result_slot];
      next_linked <= linked[result_slot];
      next_closing <= closing[result_ctx];
    end
  end

  assign result_done = result_op && !next_linked && next_closing;

  // Address both tables once for the chain operation of the cycle. An append is the only operation
  // when neither a result nor a pick is under way, so the context read gives its chain state.
  logic [6:0]   context_address;
  logic [127:0] context_select;
  logic         context_write;
  logic         context_idle;
  logic [6:0]   context_head;
  logic [8:0]   context_data;
  logic [6:0]   slot_address;
  logic [127:0] slot_select;
  logic         slot_write;
  logic [7:0]   slot_data;
  logic [127:0] table_select;

  assign context_address = result_op ? result_ctx : pick_op ? candidate_ctx : app_ctx;
  assign context_select = 128'(1) << context_address;
  assign context_idle = idle[context_address];
  assign context_head = head[context_address];
  assign append_empty = context_idle;
  assign context_write = result_op || pick_grant || (append_op && append_empty);

  // Write the idle and ready bits with the head: after a result, at a pick, at an append to an empty chain
  always_comb begin
    if (rst) begin
      context_data = {1'b1, 1'b0, 7'd0};
    end else if (result_op) begin
      context_data = {!next_linked, next_linked, next_head};
    end else if (pick_op) begin
      context_data = {1'b0, 1'b0, context_head};
    end else begin
      context_data = {1'b0, 1'b1, app_slot};
    end
  end

  // Set a slot's linked bit when a block is appended behind it, clear it when its result is written
  assign slot_address = result_op ? result_slot : app_prev;
  assign slot_select = 128'(1) << slot_address;
  assign slot_write = result_op || (append_op && !append_empty);
  assign slot_data = {append_op && !rst, app_slot};

  assign table_select = 128'(1) << table_ctx;

  // Clock each entry only when it is written, which saves a hold multiplexer per bit. The gates open
  // in reset, which clears the chain states and linked bits.
  for (genvar c = 0; c < 128; c++) begin : g_entry
    logic       context_clk;
    logic       slot_clk;
    logic [8:0] context_entry;
    logic [7:0] slot_entry;

    ste_clock_gate u_context_gate (
      .clk_in      (clk),
      .enable      (context_write && context_select[c]),
      .reset       (rst),
      .test_enable (scan_en),
      .clk_out     (context_clk)
    );

    ste_clock_gate u_slot_gate (
      .clk_in      (clk),
      .enable      (slot_write && slot_select[c]),
      .reset       (rst),
      .test_enable (scan_en),
      .clk_out     (slot_clk)
    );

    always_ff @(posedge context_clk) begin
      context_entry <= context_data;
    end

    always_ff @(posedge slot_clk) begin
      slot_entry <= slot_data;
    end

    assign {idle[c], ready_map[c], head[c]} = context_entry;
    assign {linked[c], link[c]} = slot_entry;
  end

  // Closing from the append of the last block until the sequencer clears it, HMAC-ready from the
  // sequencer's request until the scan picks it; a clear wins over a set in the same cycle
  logic [127:0] hmac_picked;

  always_ff @(posedge clk) begin
    if (rst) begin
      closing <= '0;
      hmac_ready <= '0;
    end else begin
      closing <= (closing | ({128{append_op && app_last}} & context_select))
               & ~({128{closing_clear}} & table_select);
      hmac_ready <= (hmac_ready | ({128{hmac_set}} & table_select)) & ~hmac_picked;
    end
  end

  assign free_valid = result_op;
  assign free_slot = result_slot;

  // ---------------------------------------------------------------------------
  // Candidate scan, sixteen contexts a cycle, HMAC steps ahead of transcript blocks


  always_comb begin
    for (int j = 0; j < 16; j++) begin
      scan_mask[j] = 4'(j) >= scan[3:0];
    end
  end

  assign hmac_window = hmac_ready[{scan[6:4], 4'd0} +: 16] & scan_mask;
  assign ready_window = ready_map[{scan[6:4], 4'd0} +: 16] & scan_mask;

  always_comb begin
    hmac_found = 1'b0;
    ready_found = 1'b0;
    hmac_index = 4'd0;
    ready_index = 4'd0;
    for (int j = 15; j >= 0; j--) begin
      if (hmac_window[j]) begin
        hmac_found = 1'b1;
        hmac_index = 4'(j);
      end
      if (ready_window[j]) begin
        ready_found = 1'b1;
        ready_index = 4'(j);
      end
    end
  end

  assign scan_enable = !candidate_valid && owed < OWED_W'(EVENT_DEPTH);
  assign pick_hmac = scan_enable && hmac_found;
  assign pick_ready = scan_enable && !hmac_found && ready_found;
  assign scan_ctx = {scan[6:4], hmac_found ? hmac_index : ready_index};

  // Clear the picked context's HMAC-ready bit: the scan's group, then the lowest request in the window
  logic [7:0]  group_select;
  logic [15:0] hmac_first;

  assign group_select = 8'(1) << scan[6:4];
  assign hmac_first = hmac_window & ~(hmac_window - 16'd1);

  for (genvar c = 0; c < 128; c++) begin : g_hmac_pick
    assign hmac_picked[c] = pick_hmac && group_select[c / 16] && hmac_first[c % 16];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan <= 7'd0;
      candidate_valid <= 1'b0;
    end else begin
      if (pick_hmac || pick_ready) begin
        scan <= scan_ctx + 7'd1;
        candidate_valid <= 1'b1;
        candidate_hmac <= pick_hmac;
        candidate_ctx <= scan_ctx;
      end else if (scan_enable) begin
        scan <= {scan[6:4] + 3'd1, 4'd0};
      end
      if (candidate_done) begin
        candidate_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Job issue: one job at a time. A key is read only while some engine can take a job, and the job is
  // offered in the cycle the key leaves its SRAM, so no engine can fill up in between.

  typedef enum logic [3:0] {
    ISSUE_IDLE,
    ISSUE_LANE,
    ISSUE_PICK,
    ISSUE_MIDSTATE,
    ISSUE_MIDSTATE_DATA,
    ISSUE_DETAIL,
    ISSUE_DETAIL_WAIT,
    ISSUE_EARLY,
    ISSUE_KEY,
    ISSUE_KEY_DATA
  } issue_state_t;

  issue_state_t issue_state;
  logic [6:0]   issue_slot;
  logic [2:0]   hmac_kind;
  logic [1:0]   hmac_gen;
  logic [6:0]   hmac_key_slot;
  logic         issue_mid_req;
  logic         issue_mid_grant;
  logic         issue_pool_req;
  logic         issue_pool_grant;
  logic         engine_free;
  logic         offering;
  logic [ENGINES-1:0] idle_engines;
  logic [ENGINES-1:0] target;
  logic         offered;
  logic         owed_up;

  assign engine_free = |job_ready;
  assign pick_op = issue_state == ISSUE_PICK;
  assign issue_mid_req = issue_state == ISSUE_MIDSTATE && engine_free;
  assign issue_pool_req = issue_state == ISSUE_KEY && engine_free;
  assign det_valid = issue_state == ISSUE_DETAIL;
  assign det_ctx = candidate_ctx;
  assign hj_ready = issue_state == ISSUE_LANE && offered;

  assign candidate_done = (offered && issue_state != ISSUE_LANE)
                       || (issue_state == ISSUE_DETAIL_WAIT && det_rsp_valid && det_rsp_cancel);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_state <= ISSUE_IDLE;
    end else begin
      case (issue_state)
        ISSUE_IDLE: begin
          if (hj_valid) begin
            issue_state <= ISSUE_LANE;
          end else if (candidate_valid) begin
            issue_state <= candidate_hmac ? ISSUE_DETAIL : ISSUE_PICK;
          end
        end
        ISSUE_PICK: begin
          if (pick_grant) begin
            issue_state <= ISSUE_MIDSTATE;
          end
        end
        ISSUE_MIDSTATE: begin
          if (issue_mid_grant) begin
            issue_state <= ISSUE_MIDSTATE_DATA;
          end
        end
        ISSUE_DETAIL: begin
          if (det_ready) begin
            issue_state <= ISSUE_DETAIL_WAIT;
          end
        end
        ISSUE_DETAIL_WAIT: begin
          if (det_rsp_valid) begin
            if (det_rsp_cancel) begin
              issue_state <= ISSUE_IDLE;
            end else if (det_rsp_step == 2'd0) begin
              issue_state <= ISSUE_EARLY;
            end else begin
              issue_state <= ISSUE_KEY;
            end
          end
        end
        ISSUE_KEY: begin
          if (issue_pool_grant) begin
            issue_state <= ISSUE_KEY_DATA;
          end
        end
        default: begin
          if (offered) begin
            issue_state <= ISSUE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pick_grant) begin
      issue_slot <= context_head;
    end
    if (issue_state == ISSUE_DETAIL_WAIT) begin
      hmac_kind <= 3'(det_rsp_step) + 3'd1;
      hmac_gen <= det_rsp_gen;
      hmac_key_slot <= det_rsp_key_slot;
    end
  end

  // Job bus
  always_comb begin
    job_hmac = 1'b1;
    job_zero_key = 1'b0;
    job_key = '0;
    job_blocks = 2'd1;
    job_tag = {hmac_kind, candidate_ctx, hmac_gen, hmac_key_slot};
    case (issue_state)
      ISSUE_LANE: begin
        job_key = hj_key;
        job_blocks = hj_blocks;
        job_tag = {KIND_TICKET, 16'(hj_buf)};
      end
      ISSUE_MIDSTATE_DATA: begin
        job_hmac = 1'b0;
        job_key = mid_rdata;
        job_tag = {KIND_TRANSCRIPT, candidate_ctx, 2'd0, issue_slot};
      end
      ISSUE_EARLY: begin
        job_zero_key = 1'b1;
      end
      default: begin
        job_key = pool_rdata_low;
      end
    endcase
  end

  // Offer the job to an idle engine first, else to one that can hold a next job
  assign idle_engines = job_ready & ~engine_busy;

  always_comb begin
    target = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (job_ready[e]) begin
        target = '0;
        target[e] = 1'b1;
      end
    end
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (idle_engines[e]) begin
        target = '0;
        target[e] = 1'b1;
      end
    end
  end

  assign offering = issue_state == ISSUE_LANE || issue_state == ISSUE_MIDSTATE_DATA
                 || issue_state == ISSUE_EARLY || issue_state == ISSUE_KEY_DATA;
  assign job_valid = offering ? target : '0;
  assign offered = |(job_valid & job_ready);
  assign owed_up = offered && issue_state != ISSUE_LANE;

  always_ff @(posedge clk) begin
    if (!rst && !scan_en && (issue_state == ISSUE_MIDSTATE_DATA || issue_state == ISSUE_KEY_DATA)) begin
      assert (offered) else $error("scheduler: a job read for a free engine found none");
    end
  end

  // ---------------------------------------------------------------------------
  // Block fetch: one request at a time, round robin over the engines

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_SOURCE,
    FETCH_DATA,
    FETCH_LANE
  } fetch_state_t;

  fetch_state_t            fetch_state;
  logic [$clog2(ENGINES > 1 ? ENGINES : 2)-1:0] fetch_last;
  logic [$clog2(ENGINES > 1 ? ENGINES : 2)-1:0] fetch_pick;
  logic                    fetch_found;
  logic [$clog2(ENGINES > 1 ? ENGINES : 2)-1:0] fetch_engine;
  logic [TAG_W-1:0]        fetch_tag;
  logic [1:0]              fetch_index;
  logic [2:0]              fetch_kind;
  logic                    fetch_pool_req;
  logic                    fetch_pool_grant;
  logic                    fetch_mid_req;
  logic                    fetch_mid_grant;
  logic                    fetch_constant;

  // Read each engine's request by its own constant index. An index as wide as the engine number
  // can pass the last engine, and that read would be x.
  always_comb begin
    fetch_found = 1'b0;
    fetch_pick = '0;
    for (int k = ENGINES; k >= 1; k--) begin
      for (int e = 0; e < ENGINES; e++) begin
        if ((int'(fetch_last) + k) % ENGINES == e && blk_req_valid[e]) begin
          fetch_found = 1'b1;
          fetch_pick = ($bits(fetch_pick))'(e);
        end
      end
    end
  end

  always_comb begin
    blk_req_ready = '0;
    if (fetch_state == FETCH_IDLE && fetch_found) begin
      blk_req_ready[fetch_pick] = 1'b1;
    end
  end

  assign fetch_kind = tag_kind(fetch_tag);
  assign fetch_pool_req = fetch_state == FETCH_SOURCE && (fetch_kind == KIND_TRANSCRIPT || fetch_kind == KIND_EARLY);
  assign fetch_mid_req = fetch_state == FETCH_SOURCE && fetch_kind == KIND_BINDER;
  assign fetch_constant = fetch_state == FETCH_SOURCE && (fetch_kind == KIND_BINDER_KEY || fetch_kind == KIND_FINISHED);
  assign hb_req = fetch_state == FETCH_SOURCE && fetch_kind == KIND_TICKET;
  assign hb_buf = fetch_tag[0];
  assign hb_index = fetch_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_state <= FETCH_IDLE;
      fetch_last <= '0;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (fetch_found) begin
            fetch_state <= FETCH_SOURCE;
            fetch_last <= fetch_pick;
          end
        end
        FETCH_SOURCE: begin
          if (fetch_constant) begin
            fetch_state <= FETCH_IDLE;
          end else if (hb_req) begin
            fetch_state <= FETCH_LANE;
          end else if (fetch_pool_grant || fetch_mid_grant) begin
            fetch_state <= FETCH_DATA;
          end
        end
        default: begin
          fetch_state <= FETCH_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_state == FETCH_IDLE && fetch_found) begin
      fetch_engine <= fetch_pick;
      for (int e = 0; e < ENGINES; e++) begin
        if (fetch_pick == ($bits(fetch_pick))'(e)) begin
          fetch_tag <= blk_req_tag[e];
          fetch_index <= blk_req_index[e];
        end
      end
    end
  end

  // Answer with the block as it leaves its source; the engine registers it.
  always_comb begin
    blk_rsp_valid = '0;
    if (fetch_constant || fetch_state == FETCH_DATA || fetch_state == FETCH_LANE) begin
      blk_rsp_valid[fetch_engine] = 1'b1;
    end
  end

  always_comb begin
    case (fetch_kind)
      KIND_TRANSCRIPT: blk_rsp_data = {pool_rdata_low, pool_rdata_high};
      KIND_EARLY: blk_rsp_data = {pool_rdata_low, TAIL_96};
      KIND_BINDER_KEY: blk_rsp_data = BINDER_KEY_BLOCK;
      KIND_FINISHED: blk_rsp_data = FINISHED_BLOCK;
      KIND_BINDER: blk_rsp_data = {mid_rdata, TAIL_96};
      default: blk_rsp_data = hb_data;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Result write-back, one engine result at a time

  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_START,
    WRITE_LINK,
    WRITE_CHAIN,
    WRITE_TICKET,
    WRITE_COMPARE,
    WRITE_MATCH,
    WRITE_EVENT
  } write_state_t;

  write_state_t            write_state;
  logic [ENGINES-1:0]      result_held;
  logic                    write_found;
  logic [ENGINES-1:0]      write_pick;
  logic [ENGINES-1:0]      write_engine;
  logic [255:0]            write_digest;
  logic [TAG_W-1:0]        write_tag;
  logic [2:0]              write_kind;
  logic                    write_release;
  logic                    write_pool_req;
  logic                    write_mid_req;
  logic [15:0]             differ;
  logic                    match;
  logic                    event_push;
  logic [1:0]              event_kind;
  logic                    owed_down_result;

  // An engine keeps its digest and tag until its next result, at least one compression later, and
  // each result is written back within a few cycles, so the results are read from the engines.
  for (genvar e = 0; e < ENGINES; e++) begin : g_result
    always_ff @(posedge clk) begin
      if (rst) begin
        result_held[e] <= 1'b0;
      end else if (res_valid[e]) begin
        result_held[e] <= 1'b1;
      end else if (write_release && write_engine[e]) begin
        result_held[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst && !scan_en) begin
        assert (!(res_valid[e] && result_held[e]))
          else $error("scheduler: engine %0d gave a result before the last one was written back", e);
      end
    end
  end

  // Take the lowest engine that holds a result, as a one-hot select
  assign write_found = |result_held;
  assign write_pick = result_held & ~(result_held - 1'b1);

  always_comb begin
    write_digest = '0;
    write_tag = '0;
    for (int e = 0; e < ENGINES; e++) begin
      write_digest |= {256{write_engine[e]}} & res_digest[e];
      write_tag |= {TAG_W{write_engine[e]}} & res_tag[e];
    end
  end
  assign write_kind = tag_kind(write_tag);

  assign write_pool_req = write_state == WRITE_START && write_kind != KIND_TRANSCRIPT && write_kind != KIND_TICKET;
  assign write_mid_req = write_state == WRITE_START && write_kind == KIND_TRANSCRIPT;
  assign result_look = write_state == WRITE_LINK;
  assign result_op = write_state == WRITE_CHAIN;

  always_ff @(posedge clk) begin
    if (write_state == WRITE_START) begin
      result_ctx <= tag_ctx(write_tag);
      result_slot <= tag_slot(write_tag);
    end
  end

  // Give the lane its MAC a cycle after the pick, with the valid and buffer from flops. hr_mac shows
  // the digest from WRITE_START on, a cycle ahead of hr_valid, and the lane compares it there.
  always_ff @(posedge clk) begin
    if (rst) begin
      hr_valid <= 1'b0;
    end else begin
      hr_valid <= write_state == WRITE_START && write_kind == KIND_TICKET;
    end
  end

  always_ff @(posedge clk) begin
    if (write_state == WRITE_START) begin
      hr_buf <= write_tag[0];
    end
  end

  assign hr_mac = write_digest;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_state <= WRITE_IDLE;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (write_found) begin
            write_state <= WRITE_START;
          end
        end
        WRITE_START: begin
          case (write_kind)
            KIND_TRANSCRIPT: write_state <= WRITE_LINK;
            KIND_TICKET: write_state <= WRITE_TICKET;
            KIND_BINDER: write_state <= WRITE_COMPARE;
            default: write_state <= WRITE_EVENT;
          endcase
        end
        WRITE_LINK: begin
          write_state <= WRITE_CHAIN;
        end
        WRITE_COMPARE: begin
          write_state <= WRITE_MATCH;
        end
        default: begin
          write_state <= WRITE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (write_state == WRITE_IDLE && write_found) begin
      write_engine <= write_pick;
    end
  end

  // Compare the binder in two steps, because the stored binder comes late out of its SRAM.
  always_ff @(posedge clk) begin
    if (write_state == WRITE_COMPARE) begin
      for (int g = 0; g < 16; g++) begin
        differ[g] <= |(pool_rdata_high[16 * g +: 16] ^ write_digest[16 * g +: 16]);
      end
    end
  end

  assign match = differ == 16'd0;

  assign write_release = write_state == WRITE_TICKET
                      || write_state == WRITE_CHAIN
                      || write_state == WRITE_MATCH
                      || write_state == WRITE_EVENT;

  assign event_push = (write_state == WRITE_CHAIN && result_done)
                   || write_state == WRITE_MATCH
                   || write_state == WRITE_EVENT;
  assign event_kind = write_state == WRITE_CHAIN ? EV_TRANSCRIPT
                    : write_state == WRITE_MATCH ? EV_BINDER : EV_HMAC;
  assign owed_down_result = write_state == WRITE_CHAIN && !result_done;

  // ---------------------------------------------------------------------------
  // Store ports: write-back first, then fetch, then issue

  assign fetch_pool_grant = fetch_pool_req && !write_pool_req;
  assign issue_pool_grant = issue_pool_req && !write_pool_req && !fetch_pool_req;
  assign fetch_mid_grant = fetch_mid_req && !write_mid_req;
  assign issue_mid_grant = issue_mid_req && !write_mid_req && !fetch_mid_req;

  always_comb begin
    pool_valid = write_pool_req || fetch_pool_req || issue_pool_req;
    pool_write = 1'b0;
    pool_low = 1'b1;
    pool_high = 1'b0;
    pool_slot = tag_slot(fetch_tag);
    pool_wdata = write_digest;
    if (write_pool_req) begin
      pool_slot = tag_slot(write_tag);
      pool_write = write_kind != KIND_BINDER;
      pool_low = write_kind != KIND_BINDER;
      pool_high = write_kind == KIND_BINDER;
    end else if (fetch_pool_req) begin
      pool_high = fetch_kind == KIND_TRANSCRIPT;
    end else if (issue_pool_req) begin
      pool_slot = hmac_key_slot;
    end
  end

  always_comb begin
    mid_valid = write_mid_req || fetch_mid_req || issue_mid_req;
    mid_write = write_mid_req;
    mid_ctx = candidate_ctx;
    mid_wdata = write_digest;
    if (write_mid_req) begin
      mid_ctx = tag_ctx(write_tag);
    end else if (fetch_mid_req) begin
      mid_ctx = tag_ctx(fetch_tag);
    end
  end

  // ---------------------------------------------------------------------------
  // Events to the sequencer

  logic [13:0] event_entries [EVENT_DEPTH];
  logic [$clog2(EVENT_DEPTH)-1:0] event_read;
  logic [$clog2(EVENT_DEPTH)-1:0] event_write;
  logic [OWED_W-1:0] event_count;
  logic        event_pop;
  logic [13:0] event_head;

  assign event_pop = ev_valid && ev_ready;
  assign ev_valid = event_count != '0;
  assign event_head = event_entries[event_read];
  assign ev_kind = event_head[13:12];
  assign ev_ctx = event_head[11:5];
  assign ev_gen = event_head[4:3];
  assign ev_step = event_head[2:1];
  assign ev_match = event_head[0];

  always_ff @(posedge clk) begin
    if (event_push) begin
      event_entries[event_write] <= {event_kind, write_state == WRITE_CHAIN ? result_ctx : tag_ctx(write_tag),
                                     tag_gen(write_tag), write_kind[1:0], match};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_read <= '0;
      event_write <= '0;
      event_count <= '0;
      owed <= '0;
    end else begin
      if (event_pop) begin
        event_read <= event_read == ($bits(event_read))'(EVENT_DEPTH - 1) ? '0 : event_read + 1'b1;
      end
      if (event_push) begin
        event_write <= event_write == ($bits(event_write))'(EVENT_DEPTH - 1) ? '0 : event_write + 1'b1;
      end
      event_count <= event_count + OWED_W'(event_push) - OWED_W'(event_pop);
      owed <= owed + OWED_W'(owed_up) - OWED_W'(event_pop) - OWED_W'(owed_down_result);
    end
  end

endmodule
