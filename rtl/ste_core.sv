// Resumption engine core
module ste_core #(
  parameter int SHA_ENGINES = 4
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          ch_valid,
  output logic          ch_ready,
  input  logic [127:0]  ch_data,
  input  logic [6:0]    ch_ctx,
  input  logic [1:0]    ch_type,
  input  logic          ch_first,
  input  logic          ch_last,
  input  logic [3:0]    ch_bytes,

  input  logic          ins_valid,
  output logic          ins_ready,
  input  logic [319:0]  ins_data,

  output logic          vd_valid,
  input  logic          vd_ready,
  output logic [63:0]   vd_data,

  input  logic          reg_valid,
  input  logic          reg_write,
  input  logic [15:0]   reg_addr,
  input  logic [15:0]   reg_wdata,
  output logic          reg_done,
  output logic [15:0]   reg_rdata,
  output logic [1:0]    reg_status,

  output logic          core_ready
);

  localparam int TAG_W = 19;

  // Ready once the lookup tags and the context words are cleared
  logic lookup_init_done;
  logic sequencer_init_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= lookup_init_done && sequencer_init_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Interconnect

  logic          four_free_next;
  logic          vq_space;
  logic          vq_push;
  logic [37:0]   vq_data;

  logic          lk_ins_valid;
  logic          lk_ins_ready;
  logic [319:0]  lk_ins_data;
  logic          lk_valid;
  logic          lk_ready;
  logic [63:0]   lk_identity;
  logic [8:0]    lk_htag;
  logic          lr_valid;
  logic          lr_hit;
  logic [1:0]    lr_where;
  logic [255:0]  lr_secret;
  logic [8:0]    lr_htag;
  logic          lookup_done;

  logic          seq_valid;
  logic          seq_ready;
  logic [2:0]    seq_kind;
  logic [6:0]    seq_ctx;
  logic [1:0]    seq_type;
  logic          seq_first;
  logic          seq_flag;
  logic [15:0]   seq_length;
  logic [6:0]    seq_partial;
  logic          seq_partial_held;
  logic [6:0]    seq_tail;
  logic [6:0]    seq_key_slot;
  logic          seq_rsp_valid;
  logic [2:0]    seq_rsp_action;
  logic [15:0]   seq_rsp_length;
  logic [6:0]    seq_rsp_partial;
  logic [6:0]    seq_rsp_tail;
  logic [6:0]    seq_rsp_key_slot;
  logic [1:0]    seq_rsp_gen;

  logic          tk_valid;
  logic          tk_ready;
  logic [127:0]  tk_data;
  logic [4:0]    tk_bytes;
  logic          tk_last;
  logic [8:0]    tk_htag;
  logic          key_wr_valid;
  logic          key_wr_ready;
  logic [5:0]    key_wr_slot;
  logic          key_wr_set_valid;
  logic [511:0]  key_wr_data;
  logic          remove_valid;
  logic [39:0]   remove_identity;
  logic          remove_done;
  logic          remove_pending;
  logic          remove_clear;
  logic          hj_valid;
  logic          hj_ready;
  logic [255:0]  hj_key;
  logic [1:0]    hj_blocks;
  logic          hj_buf;
  logic          hb_req;
  logic          hb_buf;
  logic [1:0]    hb_index;
  logic [511:0]  hb_data;
  logic          hr_valid;
  logic          hr_buf;
  logic [255:0]  hr_mac;
  logic          to_valid;
  logic          to_ready;
  logic [8:0]    to_htag;
  logic [3:0]    to_code;
  logic [5:0]    to_slot;
  logic [255:0]  to_psk;
  logic          lane_busy;

  logic          ing_pool_valid;
  logic          ing_pool_ready;
  logic          ing_pool_write;
  logic          ing_pool_low;
  logic          ing_pool_high;
  logic [6:0]    ing_pool_slot;
  logic [511:0]  ing_pool_wdata;
  logic          sched_pool_valid;
  logic          sched_pool_write;
  logic          sched_pool_low;
  logic          sched_pool_high;
  logic [6:0]    sched_pool_slot;
  logic [255:0]  sched_pool_wdata;
  logic          psk_valid;
  logic          psk_ready;
  logic [6:0]    psk_slot;
  logic [255:0]  psk_data;
  logic [255:0]  pool_rdata_low;
  logic [255:0]  pool_rdata_high;
  logic          mid_valid;
  logic          mid_write;
  logic [6:0]    mid_ctx;
  logic [255:0]  mid_wdata;
  logic [255:0]  mid_rdata;
  logic          init_valid;
  logic          init_ready;
  logic [6:0]    init_ctx;
  logic          len_ce;
  logic          len_we;
  logic [6:0]    len_ctx;
  logic [63:0]   len_wdata;
  logic [63:0]   len_rdata;
  logic          alloc_valid;
  logic [6:0]    alloc_slot;
  logic          alloc_take;
  logic          sched_free_valid;
  logic [6:0]    sched_free_slot;
  logic          seq_free_valid;
  logic [6:0]    seq_free_slot;

  logic          app_valid;
  logic          app_ready;
  logic [6:0]    app_ctx;
  logic [6:0]    app_slot;
  logic [6:0]    app_prev;
  logic          app_last;

  logic          ev_valid;
  logic          ev_ready;
  logic [1:0]    ev_kind;
  logic [6:0]    ev_ctx;
  logic [1:0]    ev_gen;
  logic [1:0]    ev_step;
  logic          ev_match;
  logic          det_valid;
  logic          det_ready;
  logic [6:0]    det_ctx;
  logic          det_rsp_valid;
  logic          det_rsp_cancel;
  logic [1:0]    det_rsp_gen;
  logic [1:0]    det_rsp_step;
  logic [6:0]    det_rsp_key_slot;
  logic [127:0]  chain_idle;
  logic [127:0]  chain_closing;
  logic          closing_clear;
  logic          hmac_set;
  logic [6:0]    table_ctx;

  logic [SHA_ENGINES-1:0]              job_valid;
  logic [SHA_ENGINES-1:0]              job_ready;
  logic [SHA_ENGINES-1:0]              engine_busy;
  logic                                job_hmac;
  logic                                job_zero_key;
  logic [255:0]                        job_key;
  logic [1:0]                          job_blocks;
  logic [TAG_W-1:0]                    job_tag;
  logic [SHA_ENGINES-1:0]              blk_req_valid;
  logic [SHA_ENGINES-1:0]              blk_req_ready;
  logic [SHA_ENGINES-1:0][TAG_W-1:0]   blk_req_tag;
  logic [SHA_ENGINES-1:0][1:0]         blk_req_index;
  logic [SHA_ENGINES-1:0]              blk_rsp_valid;
  logic [511:0]                        blk_rsp_data;
  logic [SHA_ENGINES-1:0]              res_valid;
  logic [SHA_ENGINES-1:0][255:0]       res_digest;
  logic [SHA_ENGINES-1:0][TAG_W-1:0]   res_tag;

  // ---------------------------------------------------------------------------
  // Units

  ste_ingest u_ingest (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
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
    .lk_htag          (lk_htag),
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
    .seq_rsp_valid    (seq_rsp_valid),
    .seq_rsp_action   (seq_rsp_action),
    .seq_rsp_length   (seq_rsp_length),
    .seq_rsp_partial  (seq_rsp_partial),
    .seq_rsp_tail     (seq_rsp_tail),
    .seq_rsp_key_slot (seq_rsp_key_slot),
    .seq_rsp_gen      (seq_rsp_gen),
    .tk_valid         (tk_valid),
    .tk_ready         (tk_ready),
    .tk_data          (tk_data),
    .tk_bytes         (tk_bytes),
    .tk_last          (tk_last),
    .tk_htag          (tk_htag),
    .pool_valid       (ing_pool_valid),
    .pool_ready       (ing_pool_ready),
    .pool_write       (ing_pool_write),
    .pool_low         (ing_pool_low),
    .pool_high        (ing_pool_high),
    .pool_slot        (ing_pool_slot),
    .pool_wdata       (ing_pool_wdata),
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

  ste_sequencer u_sequencer (
    .clk              (clk),
    .rst              (rst),
    .init_done        (sequencer_init_done),
    .ing_valid        (seq_valid),
    .ing_ready        (seq_ready),
    .ing_kind         (seq_kind),
    .ing_ctx          (seq_ctx),
    .ing_type         (seq_type),
    .ing_first        (seq_first),
    .ing_flag         (seq_flag),
    .ing_length       (seq_length),
    .ing_partial      (seq_partial),
    .ing_partial_held (seq_partial_held),
    .ing_tail         (seq_tail),
    .ing_key_slot     (seq_key_slot),
    .ing_rsp_valid    (seq_rsp_valid),
    .ing_rsp_action   (seq_rsp_action),
    .ing_rsp_length   (seq_rsp_length),
    .ing_rsp_partial  (seq_rsp_partial),
    .ing_rsp_tail     (seq_rsp_tail),
    .ing_rsp_key_slot (seq_rsp_key_slot),
    .ing_rsp_gen      (seq_rsp_gen),
    .to_valid         (to_valid),
    .to_ready         (to_ready),
    .to_htag          (to_htag),
    .to_code          (to_code),
    .to_slot          (to_slot),
    .to_psk           (to_psk),
    .lr_valid         (lr_valid),
    .lr_hit           (lr_hit),
    .lr_where         (lr_where),
    .lr_secret        (lr_secret),
    .lr_htag          (lr_htag),
    .lookup_done      (lookup_done),
    .ev_valid         (ev_valid),
    .ev_ready         (ev_ready),
    .ev_kind          (ev_kind),
    .ev_ctx           (ev_ctx),
    .ev_gen           (ev_gen),
    .ev_step          (ev_step),
    .ev_match         (ev_match),
    .det_valid        (det_valid),
    .det_ready        (det_ready),
    .det_ctx          (det_ctx),
    .det_rsp_valid    (det_rsp_valid),
    .det_rsp_cancel   (det_rsp_cancel),
    .det_rsp_gen      (det_rsp_gen),
    .det_rsp_step     (det_rsp_step),
    .det_rsp_key_slot (det_rsp_key_slot),
    .chain_idle       (chain_idle),
    .chain_closing    (chain_closing),
    .closing_clear    (closing_clear),
    .hmac_set         (hmac_set),
    .table_ctx        (table_ctx),
    .psk_valid        (psk_valid),
    .psk_ready        (psk_ready),
    .psk_slot         (psk_slot),
    .psk_data         (psk_data),
    .free_valid       (seq_free_valid),
    .free_slot        (seq_free_slot),
    .len_ce           (len_ce),
    .len_we           (len_we),
    .len_ctx          (len_ctx),
    .len_wdata        (len_wdata),
    .len_rdata        (len_rdata),
    .vq_space         (vq_space),
    .vq_push          (vq_push),
    .vq_data          (vq_data)
  );

  ste_scheduler #(
    .ENGINES (SHA_ENGINES),
    .TAG_W   (TAG_W)
  ) u_scheduler (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .engine_busy      (engine_busy),
    .job_hmac         (job_hmac),
    .job_zero_key     (job_zero_key),
    .job_key          (job_key),
    .job_blocks       (job_blocks),
    .job_tag          (job_tag),
    .blk_req_valid    (blk_req_valid),
    .blk_req_ready    (blk_req_ready),
    .blk_req_tag      (blk_req_tag),
    .blk_req_index    (blk_req_index),
    .blk_rsp_valid    (blk_rsp_valid),
    .blk_rsp_data     (blk_rsp_data),
    .res_valid        (res_valid),
    .res_digest       (res_digest),
    .res_tag          (res_tag),
    .hj_valid         (hj_valid),
    .hj_ready         (hj_ready),
    .hj_key           (hj_key),
    .hj_blocks        (hj_blocks),
    .hj_buf           (hj_buf),
    .hb_req           (hb_req),
    .hb_buf           (hb_buf),
    .hb_index         (hb_index),
    .hb_data          (hb_data),
    .hr_valid         (hr_valid),
    .hr_buf           (hr_buf),
    .hr_mac           (hr_mac),
    .app_valid        (app_valid),
    .app_ready        (app_ready),
    .app_ctx          (app_ctx),
    .app_slot         (app_slot),
    .app_prev         (app_prev),
    .app_last         (app_last),
    .ev_valid         (ev_valid),
    .ev_ready         (ev_ready),
    .ev_kind          (ev_kind),
    .ev_ctx           (ev_ctx),
    .ev_gen           (ev_gen),
    .ev_step          (ev_step),
    .ev_match         (ev_match),
    .det_valid        (det_valid),
    .det_ready        (det_ready),
    .det_ctx          (det_ctx),
    .det_rsp_valid    (det_rsp_valid),
    .det_rsp_cancel   (det_rsp_cancel),
    .det_rsp_gen      (det_rsp_gen),
    .det_rsp_step     (det_rsp_step),
    .det_rsp_key_slot (det_rsp_key_slot),
    .chain_idle       (chain_idle),
    .chain_closing    (chain_closing),
    .closing_clear    (closing_clear),
    .hmac_set         (hmac_set),
    .table_ctx        (table_ctx),
    .pool_valid       (sched_pool_valid),
    .pool_write       (sched_pool_write),
    .pool_low         (sched_pool_low),
    .pool_high        (sched_pool_high),
    .pool_slot        (sched_pool_slot),
    .pool_wdata       (sched_pool_wdata),
    .pool_rdata_low   (pool_rdata_low),
    .pool_rdata_high  (pool_rdata_high),
    .mid_valid        (mid_valid),
    .mid_write        (mid_write),
    .mid_ctx          (mid_ctx),
    .mid_wdata        (mid_wdata),
    .mid_rdata        (mid_rdata),
    .free_valid       (sched_free_valid),
    .free_slot        (sched_free_slot)
  );

  ste_hctx_store u_store (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .sched_valid      (sched_pool_valid),
    .sched_write      (sched_pool_write),
    .sched_low        (sched_pool_low),
    .sched_high       (sched_pool_high),
    .sched_slot       (sched_pool_slot),
    .sched_wdata      (sched_pool_wdata),
    .seq_valid        (psk_valid),
    .seq_ready        (psk_ready),
    .seq_slot         (psk_slot),
    .seq_wdata        (psk_data),
    .ing_valid        (ing_pool_valid),
    .ing_ready        (ing_pool_ready),
    .ing_write        (ing_pool_write),
    .ing_low          (ing_pool_low),
    .ing_high         (ing_pool_high),
    .ing_slot         (ing_pool_slot),
    .ing_wdata        (ing_pool_wdata),
    .pool_rdata_low   (pool_rdata_low),
    .pool_rdata_high  (pool_rdata_high),
    .mid_valid        (mid_valid),
    .mid_write        (mid_write),
    .mid_ctx          (mid_ctx),
    .mid_wdata        (mid_wdata),
    .init_valid       (init_valid),
    .init_ready       (init_ready),
    .init_ctx         (init_ctx),
    .mid_rdata        (mid_rdata),
    .len_ce           (len_ce),
    .len_we           (len_we),
    .len_ctx          (len_ctx),
    .len_wdata        (len_wdata),
    .len_rdata        (len_rdata),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_take       (alloc_take),
    .free_a_valid     (sched_free_valid),
    .free_a_slot      (sched_free_slot),
    .free_b_valid     (seq_free_valid),
    .free_b_slot      (seq_free_slot)
  );

  ste_verdict_queue u_verdicts (
    .clk            (clk),
    .rst            (rst),
    .push_valid     (vq_push),
    .push_data      (vq_data),
    .space          (vq_space),
    .four_free_next (four_free_next),
    .vd_valid       (vd_valid),
    .vd_ready       (vd_ready),
    .vd_data        (vd_data)
  );

  // ---------------------------------------------------------------------------
  // SHA-256 engines, each clock stopped between jobs

  for (genvar e = 0; e < SHA_ENGINES; e++) begin : g_engine
    logic engine_clk;

    ste_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (engine_busy[e] || job_valid[e]),
      .reset       (rst),
      .test_enable (scan_en),
      .clk_out     (engine_clk)
    );

    sha_engine #(
      .TAG_W (TAG_W)
    ) u_engine (
      .clk           (engine_clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .job_valid     (job_valid[e]),
      .job_ready     (job_ready[e]),
      .job_hmac      (job_hmac),
      .job_zero_key  (job_zero_key),
      .job_key       (job_key),
      .job_blocks    (job_blocks),
      .job_tag       (job_tag),
      .blk_req_valid (blk_req_valid[e]),
      .blk_req_ready (blk_req_ready[e]),
      .blk_req_tag   (blk_req_tag[e]),
      .blk_req_index (blk_req_index[e]),
      .blk_rsp_valid (blk_rsp_valid[e]),
      .blk_rsp_data  (blk_rsp_data),
      .res_valid     (res_valid[e]),
      .res_digest    (res_digest[e]),
      .res_tag       (res_tag[e]),
      .busy          (engine_busy[e])
    );
  end

  // ---------------------------------------------------------------------------
  // Ticket lane, clock stopped while it holds no ticket

  logic lane_clk;

  ste_clock_gate u_lane_gate (
    .clk_in      (clk),
    .enable      (lane_busy || hb_req || hr_valid || to_ready),
    .reset       (rst),
    .test_enable (scan_en),
    .clk_out     (lane_clk)
  );

  ste_ticket_lane #(
    .TAG_W (TAG_W)
  ) u_lane (
    .clk              (lane_clk),
    .sram_clk         (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .tk_valid         (tk_valid),
    .tk_ready         (tk_ready),
    .tk_data          (tk_data),
    .tk_bytes         (tk_bytes),
    .tk_last          (tk_last),
    .tk_htag          (tk_htag),
    .key_wr_valid     (key_wr_valid),
    .key_wr_ready     (key_wr_ready),
    .key_wr_slot      (key_wr_slot),
    .key_wr_set_valid (key_wr_set_valid),
    .key_wr_data      (key_wr_data),
    .hj_valid         (hj_valid),
    .hj_ready         (hj_ready),
    .hj_key           (hj_key),
    .hj_blocks        (hj_blocks),
    .hj_buf           (hj_buf),
    .hb_req           (hb_req),
    .hb_buf           (hb_buf),
    .hb_index         (hb_index),
    .hb_data          (hb_data),
    .hr_valid         (hr_valid),
    .hr_buf           (hr_buf),
    .hr_mac           (hr_mac),
    .to_valid         (to_valid),
    .to_ready         (to_ready),
    .to_htag          (to_htag),
    .to_code          (to_code),
    .to_slot          (to_slot),
    .to_psk           (to_psk),
    .busy             (lane_busy)
  );

  // ---------------------------------------------------------------------------
  // Identity lookup and register file

  ste_lookup u_lookup (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .ins_valid       (lk_ins_valid),
    .ins_ready       (lk_ins_ready),
    .ins_data        (lk_ins_data),
    .lk_valid        (lk_valid),
    .lk_ready        (lk_ready),
    .lk_identity     (lk_identity),
    .lk_htag         (lk_htag),
    .lr_valid        (lr_valid),
    .lr_hit          (lr_hit),
    .lr_where        (lr_where),
    .lr_secret       (lr_secret),
    .lr_htag         (lr_htag),
    .remove_valid    (remove_valid),
    .remove_identity (remove_identity),
    .remove_done     (remove_done),
    .remove_pending  (remove_pending),
    .remove_clear    (remove_clear),
    .init_done       (lookup_init_done)
  );

  ste_regs u_regs (
    .clk              (clk),
    .rst              (rst),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_done         (reg_done),
    .reg_rdata        (reg_rdata),
    .reg_status       (reg_status),
    .key_wr_valid     (key_wr_valid),
    .key_wr_ready     (key_wr_ready),
    .key_wr_slot      (key_wr_slot),
    .key_wr_set_valid (key_wr_set_valid),
    .key_wr_data      (key_wr_data),
    .remove_valid     (remove_valid),
    .remove_identity  (remove_identity),
    .remove_done      (remove_done),
    .vd_fire          (vd_valid && vd_ready),
    .vd_accept        (vd_data[7])
  );

endmodule
