// SRAM wrapper, 256 x 128
module ste_sram_256x128 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [127:0]  wdata,
  output logic [127:0]  rdata
);

  logic macro_clk;

  // Clock the macro only in the cycles in which it is accessed. The gate's
  // reset input is tied low: the macro holds no reset state, and a gate held
  // open through reset would clock every idle macro.
  ste_clock_gate u_gate (
    .clk_in      (clk),
    .enable      (ce),
    .reset       (1'b0),
    .test_enable (scan_en),
    .clk_out     (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
