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

  // Register twice with no reset and no enable, so that resets never touch the bus
  always_ff @(posedge clk) begin
    stage1_data <= in_data;
    stage1_side <= in_side;
    out_data <= stage1_data;
    out_side <= stage1_side;
  end

endmodule
