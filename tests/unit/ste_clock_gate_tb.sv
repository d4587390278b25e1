// Clock gate unit testbench
`timescale 1ns/1ps
module ste_clock_gate_tb;

  logic clk = 0;
  logic enable = 0;
  logic reset = 0;
  logic test_enable = 0;
  logic gated_clk;
  logic [7:0] source = 0;
  logic [7:0] sampled = 0;
  logic [7:0] expected_sample = 0;
  int gated_edges = 0;
  int expected_edges = 0;
  int checks = 0;
  int errors = 0;
  bit running = 1;

  always #0.588 clk = ~clk;

  ste_clock_gate dut (
    .clk_in      (clk),
    .enable      (enable),
    .reset       (reset),
    .test_enable (test_enable),
    .clk_out     (gated_clk)
  );

  // Drive the enables and the data from flops of the ungated domain
  always_ff @(posedge clk) begin
    source <= source + 8'd1;
    enable <= ($urandom % 2) == 0;
    reset <= ($urandom % 5) == 0;
    test_enable <= ($urandom % 7) == 0;
  end

  // Predict the gated edges from the enables before each edge
  always_ff @(posedge clk) begin
    if (enable | reset | test_enable) begin
      expected_edges <= expected_edges + 1;
      expected_sample <= source;
    end
  end

  // Count gated edges and sample the ungated domain
  always_ff @(posedge gated_clk) begin
    gated_edges <= gated_edges + 1;
    sampled <= source;
  end

  // Compare in the low phase
  always @(negedge clk) begin
    if (running) begin
      checks++;
      if (gated_edges != expected_edges || sampled !== expected_sample) begin
        $display("clock_gate: at %0t %0d gated edges (expected %0d), sampled %h (expected %h)",
                 $time, gated_edges, expected_edges, sampled, expected_sample);
        errors++;
      end
    end
  end

  initial begin
    $display("clock_gate: start");
    repeat (400) @(posedge clk);
    running = 0;
    $display("clock_gate: %0d cycles, %0d gated edges, %0d errors", checks, gated_edges, errors);
    if (errors != 0) $error("clock_gate: %0d errors", errors);
    $finish;
  end

  // Print the verdict as the last line
  final begin
    if (errors == 0 && gated_edges > 100) $display("BENCH PASS");
    else $display("BENCH FAIL");
  end

endmodule
