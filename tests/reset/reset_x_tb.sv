// Unknown control outputs after reset
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 1.176;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real CORE_RESET_NS = 40.0;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;
  localparam int SHOWN_ERRORS = 10;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic ch_valid;
  logic ch_ready;
  logic [127:0] ch_data;
  logic [6:0] ch_ctx;
  logic [1:0] ch_type;
  logic ch_first;
  logic ch_last;
  logic [3:0] ch_bytes;
  logic ins_valid;
  logic ins_ready;
  logic [319:0] ins_data;
  logic vd_valid;
  logic vd_ready;
  logic [63:0] vd_data;
  logic ring_in_valid;
  logic [15:0] ring_in;
  logic ring_out_valid;
  logic [15:0] ring_out;
  logic [511:0] rec_in_data;
  logic [23:0] rec_in_side;
  logic [511:0] rec_out_data;
  logic [23:0] rec_out_side;
  logic scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  ste_top dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .ch_valid(ch_valid),
    .ch_ready(ch_ready),
    .ch_data(ch_data),
    .ch_ctx(ch_ctx),
    .ch_type(ch_type),
    .ch_first(ch_first),
    .ch_last(ch_last),
    .ch_bytes(ch_bytes),
    .ins_valid(ins_valid),
    .ins_ready(ins_ready),
    .ins_data(ins_data),
    .vd_valid(vd_valid),
    .vd_ready(vd_ready),
    .vd_data(vd_data),
    .ring_in_valid(ring_in_valid),
    .ring_in(ring_in),
    .ring_out_valid(ring_out_valid),
    .ring_out(ring_out),
    .rec_in_data(rec_in_data),
    .rec_in_side(rec_in_side),
    .rec_out_data(rec_out_data),
    .rec_out_side(rec_out_side),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors = 0;
  int core_checks = 0;
  int ring_checks = 0;
  bit core_checking = 0;
  bit ring_checking = 0;
  real clk_phase_ns;
  real ring_phase_ns;

  // Start both clocks at a phase drawn from the seed
  initial begin
    clk = 0;
    ring_clk = 0;
    clk_phase_ns = ($urandom % 1000) * CLK_PERIOD_NS / 1000.0;
    ring_phase_ns = ($urandom % 1000) * RING_PERIOD_NS / 1000.0;
    $display("reset_x: clk phase %0.3f ns, ring_clk phase %0.3f ns", clk_phase_ns, ring_phase_ns);
    fork
      begin
        #(clk_phase_ns);
        forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
      end
      begin
        #(ring_phase_ns);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  // Hold both resets for their minimum lengths, with no transfer offered and the data unknown
  initial begin
    rst_n = 0;
    ring_rst_n = 0;
    ch_valid = 0;
    ins_valid = 0;
    ring_in_valid = 0;
    vd_ready = 1;
    scan_en = 0;
    ch_data = 'x;
    ch_ctx = 'x;
    ch_type = 'x;
    ch_first = 'x;
    ch_last = 'x;
    ch_bytes = 'x;
    ins_data = 'x;
    ring_in = 'x;
    rec_in_data = 'x;
    rec_in_side = 'x;
    scan_in = 'x;
    fork
      begin
        #(CORE_RESET_NS);
        rst_n = 1;
        core_checking = 1;
        $display("reset_x: rst_n released at %0.3f ns", $realtime);
      end
      begin
        #(RING_RESET_CYCLES * RING_PERIOD_NS);
        ring_rst_n = 1;
        ring_checking = 1;
        $display("reset_x: ring_rst_n released at %0.3f ns", $realtime);
      end
    join
  end

  // Check the core's control outputs at every clk edge from the release on
  always @(posedge clk) begin
    if (core_checking) begin
      core_checks++;
      if ($isunknown({ch_ready, ins_ready, vd_valid}) || (vd_valid === 1'b1 && $isunknown(vd_data))) begin
        errors++;
        if (errors <= SHOWN_ERRORS) begin
          $error("reset_x: unknown core output at %0.3f ns, clk cycle %0d after release: ch_ready %b, ins_ready %b, vd_valid %b, vd_data %h",
                 $realtime, core_checks, ch_ready, ins_ready, vd_valid, vd_data);
        end
      end
    end
  end

  // Check the ring's valid at every ring_clk edge from the release on
  always @(posedge ring_clk) begin
    if (ring_checking) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) begin
        errors++;
        if (errors <= SHOWN_ERRORS) begin
          $error("reset_x: unknown ring_out_valid at %0.3f ns, ring_clk cycle %0d after release", $realtime, ring_checks);
        end
      end
    end
  end

  // Stop once the tag walk is over and report
  initial begin
    wait (core_checking && ring_checking);
    wait (core_checks >= CHECK_CYCLES);
    $display("reset_x: %0d clk and %0d ring_clk edges checked, %0d unknown", core_checks, ring_checks, errors);
    $display("reset_x: ch_ready %b, ins_ready %b, vd_valid %b, ring_out_valid %b at the end",
             ch_ready, ins_ready, vd_valid, ring_out_valid);
    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $error("RESET X FAIL: %0d unknown control outputs after reset", errors);
    end
    $finish;
  end

endmodule
