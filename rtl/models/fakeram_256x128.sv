// Behavioural model of fakeram_256x128
module fakeram_256x128 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]    addr_in,
  input  logic [127:0]  wd_in,
  output logic [127:0]  rd_out
);

  logic [127:0] words [256];

  // Write the whole word, read after the edge
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        words[addr_in] <= wd_in;
        rd_out <= wd_in;
      end else begin
        rd_out <= words[addr_in];
      end
    end
  end

endmodule
