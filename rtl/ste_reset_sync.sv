// Reset synchronizer
module ste_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  output logic reset
);

  logic reset_n_synced;

  // Sample the pin in the first stage only
  // The flops have no asynchronous reset, so the domain enters and leaves reset
  // synchronously, two edges after the pin, and the pin must stay low for at
  // least two edges of the clock to be seen.
  ste_sync2 u_sync (
    .clk (clk),
    .d   (reset_n_pin),
    .q   (reset_n_synced)
  );

  assign reset = ~reset_n_synced;

endmodule
