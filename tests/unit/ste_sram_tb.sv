// SRAM wrapper and model unit testbench
`timescale 1ns/1ps

// Random accesses to one SRAM, checked against a reference array
module ste_sram_checker #(
  parameter string NAME = "sram",
  parameter int ADDR_W = 6,
  parameter int DATA_W = 256
) (
  input  logic              clk,
  output logic              ce,
  output logic              we,
  output logic [ADDR_W-1:0] addr,
  output logic [DATA_W-1:0] wdata,
  input  logic [DATA_W-1:0] rdata,
  output int                reads,
  output int                errors
);

  logic [DATA_W-1:0] reference [1 << ADDR_W];
  logic [(1 << ADDR_W)-1:0] written = 0;
  logic pending = 0;
  logic [DATA_W-1:0] expected;

  initial begin
    ce = 0;
    we = 0;
    addr = 0;
    wdata = 0;
    reads = 0;
    errors = 0;
  end

  // Check the word read at the previous edge, then model this edge
  always @(posedge clk) begin
    if (pending && rdata !== expected) begin
      $display("sram %s: read %h, expected %h", NAME, rdata, expected);
      errors++;
    end
    pending = 0;
    if (ce && we) begin
      reference[addr] = wdata;
      written[addr] = 1;
    end else if (ce && written[addr]) begin
      expected = reference[addr];
      pending = 1;
      reads++;
    end
    #0.1;
    ce = ($urandom % 4) != 0;
    we = ($urandom % 3) == 0;
    addr = ADDR_W'($urandom % 6);
    for (int i = 0; i < DATA_W; i += 32) wdata[i +: 32] = $urandom;
  end

endmodule

module ste_sram_tb;

  logic clk = 0;
  int reads [4];
  int errors [4];

  always #0.588 clk = ~clk;

  // Instantiate each wrapper with its checker
  logic a_ce, a_we;
  logic [5:0] a_addr;
  logic [255:0] a_wdata, a_rdata;
  ste_sram_64x256 u_64x256 (.clk(clk), .scan_en(1'b0), .ce(a_ce), .we(a_we), .addr(a_addr), .wdata(a_wdata), .rdata(a_rdata));
  ste_sram_checker #("64x256", 6, 256) u_check_64x256 (clk, a_ce, a_we, a_addr, a_wdata, a_rdata, reads[0], errors[0]);

  logic b_ce, b_we;
  logic [7:0] b_addr;
  logic [127:0] b_wdata, b_rdata;
  ste_sram_256x128 u_256x128 (.clk(clk), .scan_en(1'b0), .ce(b_ce), .we(b_we), .addr(b_addr), .wdata(b_wdata), .rdata(b_rdata));
  ste_sram_checker #("256x128", 8, 128) u_check_256x128 (clk, b_ce, b_we, b_addr, b_wdata, b_rdata, reads[1], errors[1]);

  logic c_ce, c_we;
  logic [7:0] c_addr;
  logic [63:0] c_wdata, c_rdata;
  ste_sram_256x64 u_256x64 (.clk(clk), .scan_en(1'b0), .ce(c_ce), .we(c_we), .addr(c_addr), .wdata(c_wdata), .rdata(c_rdata));
  ste_sram_checker #("256x64", 8, 64) u_check_256x64 (clk, c_ce, c_we, c_addr, c_wdata, c_rdata, reads[2], errors[2]);

  logic d_ce, d_we;
  logic [6:0] d_addr;
  logic [63:0] d_wdata, d_rdata;
  ste_sram_128x64 u_128x64 (.clk(clk), .scan_en(1'b0), .ce(d_ce), .we(d_we), .addr(d_addr), .wdata(d_wdata), .rdata(d_rdata));
  ste_sram_checker #("128x64", 7, 64) u_check_128x64 (clk, d_ce, d_we, d_addr, d_wdata, d_rdata, reads[3], errors[3]);

  int total_reads;
  int total_errors;

  initial begin
    $display("sram: start");
    repeat (2000) @(posedge clk);
    total_reads = reads[0] + reads[1] + reads[2] + reads[3];
    total_errors = errors[0] + errors[1] + errors[2] + errors[3];
    $display("sram: %0d reads checked, %0d errors", total_reads, total_errors);
    if (total_errors != 0) $error("sram: %0d errors", total_errors);
    $finish;
  end

  // Print the verdict as the last line
  final begin
    if (total_errors == 0 && total_reads > 2000) $display("BENCH PASS");
    else $display("BENCH FAIL");
  end

endmodule
