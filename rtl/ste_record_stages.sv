// Record bus pass-through stages
module ste_record_stages (
  input  logic         clk,
  input  logic [511:0] in_data,
  input  logic [23:0]  in_side,
  output logic [511:0] out_data,
  output logic [23:0]  out_side
);

  logic [511:0] stage1_data;
  logic [23:0]  stage1_side;
  logic [511:0] stage2_data_n;
  logic [23:0]  stage2_side_n;

  // Register twice with no reset and no enable, so that resets never touch the bus
  // The second stage holds the complement. The kit's scan flops have only an
  // inverted output, so each stage then drives the next and the port without
  // an inverter.
  always_ff @(posedge clk) begin
    stage1_data <= in_data;
    stage1_side <= in_side;
    stage2_data_n <= ~stage1_data;
    stage2_side_n <= ~stage1_side;
  end

  assign out_data = ~stage2_data_n;
  assign out_side = ~stage2_side_n;

endmodule
