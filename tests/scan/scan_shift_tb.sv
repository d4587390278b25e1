// Scan shift through every chain of the final netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int RING_CHAIN = 16;
  localparam real CLK_PERIOD_NS = 10.0;
  localparam real RING_PERIOD_NS = 13.0;
  localparam int EXTRA_BITS = 32;
  localparam int SHOWN_ERRORS = 5;

  logic clk;
  logic ring_clk;
  logic ch_ready;
  logic ins_ready;
  logic vd_valid;
  logic [63:0] vd_data;
  logic ring_out_valid;
  logic [15:0] ring_out;
  logic [511:0] rec_out_data;
  logic [23:0] rec_out_side;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  // Shift with every functional input held at 0
  ste_top dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(1'b1),
    .ring_rst_n(1'b1),
    .ch_valid(1'b0),
    .ch_ready(ch_ready),
    .ch_data(128'd0),
    .ch_ctx(7'd0),
    .ch_type(2'd0),
    .ch_first(1'b0),
    .ch_last(1'b0),
    .ch_bytes(4'd0),
    .ins_valid(1'b0),
    .ins_ready(ins_ready),
    .ins_data(320'd0),
    .vd_valid(vd_valid),
    .vd_ready(1'b0),
    .vd_data(vd_data),
    .ring_in_valid(1'b0),
    .ring_in(16'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out(ring_out),
    .rec_in_data(512'd0),
    .rec_in_side(24'd0),
    .rec_out_data(rec_out_data),
    .rec_out_side(rec_out_side),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int invert [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  bit done [CHAINS];
  bit ready = 0;

  // Read each chain's length and inversion from the netlist's trace
  initial begin
    string path;
    int file;
    int index;
    int flops;
    int inverting;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot read %0s", path);
    end
    while ($fscanf(file, "%d %d %d", index, flops, inverting) == 3) begin
      if (index >= 0 && index < CHAINS) begin
        length[index] = flops;
        invert[index] = inverting;
      end
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $fatal(1, "scan_shift: no length for chain %0d", chain);
      end
    end
    scan_in = '0;
    ready = 1;
  end

  // Run the two clocks apart, so that a flop on the wrong clock shows
  initial begin
    clk = 1;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1;
    #(RING_PERIOD_NS / 3.0);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Shift random bits into each chain on the falling edge and compare the
  // bit that left the chain with the one shifted in a chain length earlier
  for (genvar index = 0; index < CHAINS; index++) begin : chain
    wire shift_clock = (index == RING_CHAIN) ? ring_clk : clk;
    bit history [$];
    bit expected;

    always @(negedge shift_clock) begin
      if (ready && !done[index]) begin
        if (history.size() >= length[index]) begin
          expected = history[history.size() - length[index]] ^ invert[index][0];
          checked[index]++;
          if (scan_out[index] !== expected) begin
            errors[index]++;
            if (errors[index] <= SHOWN_ERRORS) begin
              $display("scan_shift: chain %0d, shift %0d: scan_out %b, expected %b", index, history.size(),
                       scan_out[index], expected);
            end
          end
        end
        if (history.size() >= 2 * length[index] + EXTRA_BITS) begin
          done[index] = 1;
        end else begin
          scan_in[index] = 1'($urandom);
          history.push_back(scan_in[index]);
        end
      end
    end
  end

  // Report once every chain has shifted twice its length
  initial begin
    int failed;
    wait (ready);
    do begin
      #(RING_PERIOD_NS);
      failed = 0;
      for (int index = 0; index < CHAINS; index++) begin
        failed += !done[index];
      end
    end while (failed != 0);
    for (int index = 0; index < CHAINS; index++) begin
      $display("scan_shift: chain %0d, %0d flops, %0s, %0d bits checked, %0d wrong", index, length[index],
               invert[index] ? "inverting" : "not inverting", checked[index], errors[index]);
      if (errors[index] != 0 || checked[index] == 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
