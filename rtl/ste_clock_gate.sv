// Clock gate wrapper
module ste_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic clk_out
);

  logic gate_enable;

  // Open the gate during reset so that the reset reaches the gated flops
  assign gate_enable = enable | reset;

  ICGx2_ASAP7_75t_L u_cell (
    .CLK  (clk_in),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (clk_out)
  );

endmodule
