// Ingest with masked hash tags under the sequencer's contract
module ingest_htag_masked (
  input  logic          clk,
  input  logic          rst,
  input  logic          core_ready,
  input  logic          ch_valid,
  output logic          ch_ready,
  input  logic [127:0]  ch_data,
  input  logic [6:0]    ch_ctx,
  input  logic [1:0]    ch_type,
  input  logic          ch_first,
  input  logic          ch_last,
  input  logic [3:0]    ch_bytes,
  input  logic          four_free_next,
  input  logic          ins_valid,
  output logic          ins_ready,
  input  logic [319:0]  ins_data,
  input  logic          remove_pending,
  output logic          remove_clear,
  output logic          lk_ins_valid,
  input  logic          lk_ins_ready,
  output logic [319:0]  lk_ins_data,
  output logic          lk_valid,
  input  logic          lk_ready,
  output logic [63:0]   lk_identity,
  output logic [8:0]    lk_htag,
  input  logic          lookup_done,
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
  output logic          tk_valid,
  input  logic          tk_ready,
  output logic [127:0]  tk_data,
  output logic [4:0]    tk_bytes,
  output logic          tk_last,
  output logic [8:0]    tk_htag,
  output logic          pool_valid,
  input  logic          pool_ready,
  output logic          pool_write,
  output logic          pool_low,
  output logic          pool_high,
  output logic [6:0]    pool_slot,
  output logic [511:0]  pool_wdata,
  input  logic [255:0]  pool_rdata_low,
  input  logic [255:0]  pool_rdata_high,
  output logic          init_valid,
  input  logic          init_ready,
  output logic [6:0]    init_ctx,
  input  logic          alloc_valid,
  input  logic [6:0]    alloc_slot,
  output logic          alloc_take,
  output logic          app_valid,
  input  logic          app_ready,
  output logic [6:0]    app_ctx,
  output logic [6:0]    app_slot,
  output logic [6:0]    app_prev,
  output logic          app_last
);

  localparam logic [2:0] REQ_START = 3'd0;

  logic [8:0]  lk_htag_raw;
  logic [8:0]  tk_htag_raw;
  logic        response_valid;
  logic [1:0]  response_gen;

  // Hold the sequencer's answers to its contract with the ingest, which the
  // proof takes as given. The sequencer answers each accepted request once,
  // and its answer to a commit carries the generation that the start of the
  // same message returned, because only a start that opens a handshake writes
  // a new generation into the context's word.
  logic        request_open;
  logic        request_start;
  logic [1:0]  start_gen;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_open <= 1'b0;
    end else if (seq_valid && seq_ready) begin
      request_open <= 1'b1;
    end else if (response_valid) begin
      request_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (seq_valid && seq_ready) begin
      request_start <= seq_kind == REQ_START;
    end
    if (response_valid && request_start) begin
      start_gen <= seq_rsp_gen;
    end
  end

  assign response_valid = seq_rsp_valid && request_open;
  assign response_gen = request_start ? seq_rsp_gen : start_gen;

  ste_ingest u_ingest (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .core_ready       (core_ready),
    .ch_valid         (ch_valid),
    .ch_ready         (ch_ready),
    .ch_data          (ch_data),
    .ch_ctx           (ch_ctx),
    .ch_type          (ch_type),
    .ch_first         (ch_first),
    .ch_last          (ch_last),
    .ch_bytes         (ch_bytes),
    .four_free_next   (four_free_next),
    .ins_valid        (ins_valid),
    .ins_ready        (ins_ready),
    .ins_data         (ins_data),
    .remove_pending   (remove_pending),
    .remove_clear     (remove_clear),
    .lk_ins_valid     (lk_ins_valid),
    .lk_ins_ready     (lk_ins_ready),
    .lk_ins_data      (lk_ins_data),
    .lk_valid         (lk_valid),
    .lk_ready         (lk_ready),
    .lk_identity      (lk_identity),
    .lk_htag          (lk_htag_raw),
    .lookup_done      (lookup_done),
    .seq_valid        (seq_valid),
    .seq_ready        (seq_ready),
    .seq_kind         (seq_kind),
    .seq_ctx          (seq_ctx),
    .seq_type         (seq_type),
    .seq_first        (seq_first),
    .seq_flag         (seq_flag),
    .seq_length       (seq_length),
    .seq_partial      (seq_partial),
    .seq_partial_held (seq_partial_held),
    .seq_tail         (seq_tail),
    .seq_key_slot     (seq_key_slot),
    .seq_rsp_valid    (response_valid),
    .seq_rsp_action   (seq_rsp_action),
    .seq_rsp_length   (seq_rsp_length),
    .seq_rsp_partial  (seq_rsp_partial),
    .seq_rsp_tail     (seq_rsp_tail),
    .seq_rsp_key_slot (seq_rsp_key_slot),
    .seq_rsp_gen      (response_gen),
    .tk_valid         (tk_valid),
    .tk_ready         (tk_ready),
    .tk_data          (tk_data),
    .tk_bytes         (tk_bytes),
    .tk_last          (tk_last),
    .tk_htag          (tk_htag_raw),
    .pool_valid       (pool_valid),
    .pool_ready       (pool_ready),
    .pool_write       (pool_write),
    .pool_low         (pool_low),
    .pool_high        (pool_high),
    .pool_slot        (pool_slot),
    .pool_wdata       (pool_wdata),
    .pool_rdata_low   (pool_rdata_low),
    .pool_rdata_high  (pool_rdata_high),
    .init_valid       (init_valid),
    .init_ready       (init_ready),
    .init_ctx         (init_ctx),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_take       (alloc_take),
    .app_valid        (app_valid),
    .app_ready        (app_ready),
    .app_ctx          (app_ctx),
    .app_slot         (app_slot),
    .app_prev         (app_prev),
    .app_last         (app_last)
  );

  // Pass a tag only while its valid is asserted
  assign lk_htag = lk_htag_raw & {9{lk_valid}};
  assign tk_htag = tk_htag_raw & {9{tk_valid}};

endmodule
