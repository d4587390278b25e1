// Two-flop synchronizer
module ste_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  // Keep both stages free of reset and logic so that nothing sits in front of the first flop
  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
