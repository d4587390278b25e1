// Swellfish-STE top level
module ste_top #(
  parameter int SHA_ENGINES = 3
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  input  logic         ch_valid,
  output logic         ch_ready,
  input  logic [127:0] ch_data,
  input  logic [6:0]   ch_ctx,
  input  logic [1:0]   ch_type,
  input  logic         ch_first,
  input  logic         ch_last,
  input  logic [3:0]   ch_bytes,

  input  logic         ins_valid,
  output logic         ins_ready,
  input  logic [319:0] ins_data,

  output logic         vd_valid,
  input  logic         vd_ready,
  output logic [63:0]  vd_data,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out,

  input  logic [511:0] rec_in_data,
  input  logic [23:0]  rec_in_side,
  output logic [511:0] rec_out_data,
  output logic [23:0]  rec_out_side,

  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  logic        rst;
  logic        ring_rst;
  logic        core_ready;

  logic        access_valid;
  logic        access_idle;
  logic        access_write;
  logic [15:0] access_address;
  logic [15:0] access_wdata;
  logic        access_cancel;
  logic        access_done;
  logic [15:0] access_rdata;
  logic [1:0]  access_status;

  logic        reg_valid;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_done;
  logic [15:0] reg_rdata;
  logic [1:0]  reg_status;

  // Bring each reset into its own domain
  ste_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .reset       (rst)
  );

  ste_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_n_pin (ring_rst_n),
    .reset       (ring_rst)
  );

  // Pass the record bus through
  ste_record_stages u_record (
    .clk      (clk),
    .in_data  (rec_in_data),
    .in_side  (rec_in_side),
    .out_data (rec_out_data),
    .out_side (rec_out_side)
  );

  // Register ring
  ste_ring_node #(
    .SHA_ENGINES (SHA_ENGINES)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in        (ring_in),
    .ring_out_valid (ring_out_valid),
    .ring_out       (ring_out),
    .core_ready     (core_ready),
    .access_valid   (access_valid),
    .access_idle    (access_idle),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_cancel  (access_cancel),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_status  (access_status)
  );

  ste_ring_cdc u_ring_cdc (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .access_valid   (access_valid),
    .access_idle    (access_idle),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_cancel  (access_cancel),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_status  (access_status),
    .clk            (clk),
    .rst            (rst),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .reg_status     (reg_status)
  );

  // Engine
  ste_core #(
    .SHA_ENGINES (SHA_ENGINES)
  ) u_core (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .ch_valid   (ch_valid),
    .ch_ready   (ch_ready),
    .ch_data    (ch_data),
    .ch_ctx     (ch_ctx),
    .ch_type    (ch_type),
    .ch_first   (ch_first),
    .ch_last    (ch_last),
    .ch_bytes   (ch_bytes),
    .ins_valid  (ins_valid),
    .ins_ready  (ins_ready),
    .ins_data   (ins_data),
    .vd_valid   (vd_valid),
    .vd_ready   (vd_ready),
    .vd_data    (vd_data),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_done   (reg_done),
    .reg_rdata  (reg_rdata),
    .reg_status (reg_status),
    .core_ready (core_ready)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
