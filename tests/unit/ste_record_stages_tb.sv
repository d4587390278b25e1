// Record bus stages unit testbench
`timescale 1ns/1ps
module ste_record_stages_tb;

  logic clk = 0;
  logic [535:0] beat = 0;
  logic [535:0] history [2];
  int edges = 0;
  logic [511:0] out_data;
  logic [23:0]  out_side;
  int checks = 0;
  int errors = 0;

  always #0.588 clk = ~clk;

  ste_record_stages dut (
    .clk      (clk),
    .in_data  (beat[535:24]),
    .in_side  (beat[23:0]),
    .out_data (out_data),
    .out_side (out_side)
  );

  // Check every bit sampled at an edge against the input sampled two edges earlier
  always @(posedge clk) begin
    if (edges >= 2) begin
      if ({out_data, out_side} !== history[1]) begin
        $display("record_stages: edge %0d out %h, expected %h", edges, {out_data, out_side}, history[1]);
        errors++;
      end
      checks++;
    end
    history[1] = history[0];
    history[0] = beat;
    edges++;
  end

  // Drive random beats, walking ones and all ones and zeros
  initial begin
    $display("record_stages: start");
    for (int cycle = 0; cycle < 3000; cycle++) begin
      @(posedge clk);
      #0.3;
      if (cycle < 536) begin
        beat = '0;
        beat[cycle] = 1'b1;
      end else if (cycle < 1072) begin
        beat = '1;
        beat[cycle - 536] = 1'b0;
      end else begin
        for (int i = 0; i < 536; i += 32) beat[i +: 32] = $urandom;
      end
    end
    $display("record_stages: %0d cycles checked, %0d errors", checks, errors);
    if (errors != 0) $error("record_stages: %0d errors", errors);
    $finish;
  end

  // Print the verdict as the last line
  final begin
    if (errors == 0 && checks > 2900) $display("BENCH PASS");
    else $display("BENCH FAIL");
  end

endmodule
