// SRAM clock gate check
`timescale 1ns/1ps

// Compare one macro's clock pin with its ce pin, cycle by cycle of the root clock
module sram_gate_monitor #(
  parameter string NAME = "macro"
) (
  input  logic root_clk,
  input  logic armed,
  input  logic macro_clk,
  input  logic ce,
  input  logic we,
  output logic ce_sampled,
  output logic we_sampled,
  output int   errors
);

  int edges = 0;
  int edges_checked = 0;
  int edges_armed = 0;
  int enabled_cycles = 0;
  int reads = 0;
  int writes = 0;
  int unknown_cycles = 0;

  initial begin
    errors = 0;
    ce_sampled = 1'b0;
    we_sampled = 1'b0;
  end

  real root_rise = -1.0;

  // Take ce as the edge of the root clock sees it
  always @(posedge root_clk) begin
    root_rise = $realtime;
    ce_sampled = ce;
    we_sampled = we;
  end

  // Count the macro's own edges and what each does
  always @(posedge macro_clk) begin
    edges++;
    if (armed && (root_clk !== 1'b1 || $realtime != root_rise)) begin
      errors++;
      if (errors <= 5) $display("sram_gates: ERROR %s: clock edge off the rising edge of clk at %0.3f ns", NAME, $realtime);
    end
    if (armed && ce === 1'b1 && we === 1'b1) writes++;
    else if (armed && ce === 1'b1) reads++;
  end

  // Judge the cycle half a period after its edge
  always @(negedge root_clk) begin
    int cycle_edges;
    cycle_edges = edges - edges_checked;
    edges_checked = edges;
    if (armed) begin
      edges_armed += cycle_edges;
      if (ce_sampled === 1'b1) begin
        enabled_cycles++;
        if (cycle_edges == 0) begin
          errors++;
          if (errors <= 5) $display("sram_gates: ERROR %s: ce high without a clock edge at %0.3f ns", NAME, $realtime);
        end else if (cycle_edges > 1) begin
          errors++;
          if (errors <= 5) $display("sram_gates: ERROR %s: %0d clock edges in one cycle at %0.3f ns", NAME, cycle_edges, $realtime);
        end
      end else if (ce_sampled === 1'b0) begin
        if (cycle_edges != 0) begin
          errors++;
          if (errors <= 5) $display("sram_gates: ERROR %s: clock edge while ce is low at %0.3f ns", NAME, $realtime);
        end
      end else begin
        unknown_cycles++;
        errors++;
        if (errors <= 5) $display("sram_gates: ERROR %s: ce unknown after reset at %0.3f ns", NAME, $realtime);
      end
    end
  end

  final begin
    $display("sram_gates: macro %s enabled %0d edges %0d reads %0d writes %0d unknown %0d errors %0d",
             NAME, enabled_cycles, edges_armed, reads, writes, unknown_cycles, errors);
  end

endmodule

module sram_gate_check;

  localparam int MACROS = 19;

  ste_tb bench ();

  logic              root_clk;
  logic              armed = 1'b0;
  logic [MACROS-1:0] macro_clk;
  logic [MACROS-1:0] ce;
  logic [MACROS-1:0] we;
  logic [MACROS-1:0] ce_sampled;
  logic [MACROS-1:0] we_sampled;
  int                errors [MACROS];

  assign root_clk = bench.dut.clk;

  // Tap the pins of every macro
  assign macro_clk[0] = bench.dut.u_core.u_store.g_pool[0].u_low.u_macro.clk;
  assign ce[0] = bench.dut.u_core.u_store.g_pool[0].u_low.u_macro.ce_in;
  assign we[0] = bench.dut.u_core.u_store.g_pool[0].u_low.u_macro.we_in;
  assign macro_clk[1] = bench.dut.u_core.u_store.g_pool[1].u_low.u_macro.clk;
  assign ce[1] = bench.dut.u_core.u_store.g_pool[1].u_low.u_macro.ce_in;
  assign we[1] = bench.dut.u_core.u_store.g_pool[1].u_low.u_macro.we_in;
  assign macro_clk[2] = bench.dut.u_core.u_store.g_pool[0].u_high.u_macro.clk;
  assign ce[2] = bench.dut.u_core.u_store.g_pool[0].u_high.u_macro.ce_in;
  assign we[2] = bench.dut.u_core.u_store.g_pool[0].u_high.u_macro.we_in;
  assign macro_clk[3] = bench.dut.u_core.u_store.g_pool[1].u_high.u_macro.clk;
  assign ce[3] = bench.dut.u_core.u_store.g_pool[1].u_high.u_macro.ce_in;
  assign we[3] = bench.dut.u_core.u_store.g_pool[1].u_high.u_macro.we_in;
  assign macro_clk[4] = bench.dut.u_core.u_store.g_midstate[0].u_midstate.u_macro.clk;
  assign ce[4] = bench.dut.u_core.u_store.g_midstate[0].u_midstate.u_macro.ce_in;
  assign we[4] = bench.dut.u_core.u_store.g_midstate[0].u_midstate.u_macro.we_in;
  assign macro_clk[5] = bench.dut.u_core.u_store.g_midstate[1].u_midstate.u_macro.clk;
  assign ce[5] = bench.dut.u_core.u_store.g_midstate[1].u_midstate.u_macro.ce_in;
  assign we[5] = bench.dut.u_core.u_store.g_midstate[1].u_midstate.u_macro.we_in;
  assign macro_clk[6] = bench.dut.u_core.u_store.u_lengths.u_macro.clk;
  assign ce[6] = bench.dut.u_core.u_store.u_lengths.u_macro.ce_in;
  assign we[6] = bench.dut.u_core.u_store.u_lengths.u_macro.we_in;
  assign macro_clk[7] = bench.dut.u_core.u_lookup.g_bank[0].u_tags.u_macro.clk;
  assign ce[7] = bench.dut.u_core.u_lookup.g_bank[0].u_tags.u_macro.ce_in;
  assign we[7] = bench.dut.u_core.u_lookup.g_bank[0].u_tags.u_macro.we_in;
  assign macro_clk[8] = bench.dut.u_core.u_lookup.g_bank[1].u_tags.u_macro.clk;
  assign ce[8] = bench.dut.u_core.u_lookup.g_bank[1].u_tags.u_macro.ce_in;
  assign we[8] = bench.dut.u_core.u_lookup.g_bank[1].u_tags.u_macro.we_in;
  assign macro_clk[9] = bench.dut.u_core.u_lookup.g_bank[0].g_way[0].g_half[0].u_data.u_macro.clk;
  assign ce[9] = bench.dut.u_core.u_lookup.g_bank[0].g_way[0].g_half[0].u_data.u_macro.ce_in;
  assign we[9] = bench.dut.u_core.u_lookup.g_bank[0].g_way[0].g_half[0].u_data.u_macro.we_in;
  assign macro_clk[10] = bench.dut.u_core.u_lookup.g_bank[0].g_way[0].g_half[1].u_data.u_macro.clk;
  assign ce[10] = bench.dut.u_core.u_lookup.g_bank[0].g_way[0].g_half[1].u_data.u_macro.ce_in;
  assign we[10] = bench.dut.u_core.u_lookup.g_bank[0].g_way[0].g_half[1].u_data.u_macro.we_in;
  assign macro_clk[11] = bench.dut.u_core.u_lookup.g_bank[0].g_way[1].g_half[0].u_data.u_macro.clk;
  assign ce[11] = bench.dut.u_core.u_lookup.g_bank[0].g_way[1].g_half[0].u_data.u_macro.ce_in;
  assign we[11] = bench.dut.u_core.u_lookup.g_bank[0].g_way[1].g_half[0].u_data.u_macro.we_in;
  assign macro_clk[12] = bench.dut.u_core.u_lookup.g_bank[0].g_way[1].g_half[1].u_data.u_macro.clk;
  assign ce[12] = bench.dut.u_core.u_lookup.g_bank[0].g_way[1].g_half[1].u_data.u_macro.ce_in;
  assign we[12] = bench.dut.u_core.u_lookup.g_bank[0].g_way[1].g_half[1].u_data.u_macro.we_in;
  assign macro_clk[13] = bench.dut.u_core.u_lookup.g_bank[1].g_way[0].g_half[0].u_data.u_macro.clk;
  assign ce[13] = bench.dut.u_core.u_lookup.g_bank[1].g_way[0].g_half[0].u_data.u_macro.ce_in;
  assign we[13] = bench.dut.u_core.u_lookup.g_bank[1].g_way[0].g_half[0].u_data.u_macro.we_in;
  assign macro_clk[14] = bench.dut.u_core.u_lookup.g_bank[1].g_way[0].g_half[1].u_data.u_macro.clk;
  assign ce[14] = bench.dut.u_core.u_lookup.g_bank[1].g_way[0].g_half[1].u_data.u_macro.ce_in;
  assign we[14] = bench.dut.u_core.u_lookup.g_bank[1].g_way[0].g_half[1].u_data.u_macro.we_in;
  assign macro_clk[15] = bench.dut.u_core.u_lookup.g_bank[1].g_way[1].g_half[0].u_data.u_macro.clk;
  assign ce[15] = bench.dut.u_core.u_lookup.g_bank[1].g_way[1].g_half[0].u_data.u_macro.ce_in;
  assign we[15] = bench.dut.u_core.u_lookup.g_bank[1].g_way[1].g_half[0].u_data.u_macro.we_in;
  assign macro_clk[16] = bench.dut.u_core.u_lookup.g_bank[1].g_way[1].g_half[1].u_data.u_macro.clk;
  assign ce[16] = bench.dut.u_core.u_lookup.g_bank[1].g_way[1].g_half[1].u_data.u_macro.ce_in;
  assign we[16] = bench.dut.u_core.u_lookup.g_bank[1].g_way[1].g_half[1].u_data.u_macro.we_in;
  assign macro_clk[17] = bench.dut.u_core.u_lane.u_key_sram_a.u_macro.clk;
  assign ce[17] = bench.dut.u_core.u_lane.u_key_sram_a.u_macro.ce_in;
  assign we[17] = bench.dut.u_core.u_lane.u_key_sram_a.u_macro.we_in;
  assign macro_clk[18] = bench.dut.u_core.u_lane.u_key_sram_b.u_macro.clk;
  assign ce[18] = bench.dut.u_core.u_lane.u_key_sram_b.u_macro.ce_in;
  assign we[18] = bench.dut.u_core.u_lane.u_key_sram_b.u_macro.we_in;

  localparam string NAMES [MACROS] = '{
    "pool_low0", "pool_low1", "pool_high0", "pool_high1", "midstate0", "midstate1", "lengths",
    "tags0", "tags1",
    "data0_way0_half0", "data0_way0_half1", "data0_way1_half0", "data0_way1_half1",
    "data1_way0_half0", "data1_way0_half1", "data1_way1_half0", "data1_way1_half1",
    "key_a", "key_b"
  };

  for (genvar m = 0; m < MACROS; m++) begin : g_monitor
    sram_gate_monitor #(
      .NAME (NAMES[m])
    ) u_monitor (
      .root_clk   (root_clk),
      .armed      (armed),
      .macro_clk  (macro_clk[m]),
      .ce         (ce[m]),
      .we         (we[m]),
      .ce_sampled (ce_sampled[m]),
      .we_sampled (we_sampled[m]),
      .errors     (errors[m])
    );
  end

  // Sample the operations at the same edge as the pins
  int   edge_count = 0;
  logic reset_seen = 1'b0;
  logic core_reset;
  logic install;
  logic remove;
  logic lookup;
  logic key_write;
  logic ticket_start;
  logic ticket_buffer;
  logic outcome;
  logic outcome_buffer;
  logic [3:0] outcome_code;
  logic install_bank;
  logic install_way;
  logic request_bank;

  always @(posedge root_clk) begin
    edge_count++;
    core_reset = bench.dut.u_core.rst;
    install = bench.dut.u_core.u_lookup.install_transfer;
    remove = bench.dut.u_core.u_lookup.remove_take;
    lookup = bench.dut.u_core.u_lookup.lookup_transfer;
    key_write = bench.dut.u_core.u_lane.key_write;
    ticket_start = bench.dut.u_core.u_lane.beat_fire && bench.dut.u_core.u_lane.free[bench.dut.u_core.u_lane.beat_buf];
    outcome = bench.dut.u_core.u_lane.to_valid && bench.dut.u_core.u_lane.to_ready;
    outcome_code = bench.dut.u_core.u_lane.to_code;
    ticket_buffer = bench.dut.u_core.u_lane.beat_buf;
    outcome_buffer = bench.dut.u_core.u_lane.out_buf;
    install_bank = bench.dut.u_core.u_lookup.install_identity[0];
    install_way = bench.dut.u_core.u_lookup.install_way;
    request_bank = bench.dut.u_core.u_lookup.request_identity[0];

    // Judge from the cycle after the first edge that saw the core reset
    if (reset_seen) armed = 1'b1;
    if (core_reset === 1'b1) reset_seen = 1'b1;
  end

  // Write one trace line for each edge with an access or an operation
  int trace = 0;
  string trace_path;

  initial begin
    if ($value$plusargs("sram_trace=%s", trace_path)) begin
      trace = $fopen(trace_path, "w");
      if (trace == 0) $display("sram_gates: ERROR cannot open %s", trace_path);
    end
    $display("sram_gates: watching %0d macros", MACROS);
  end

  always @(negedge root_clk) begin
    string marks;
    marks = "";
    if (core_reset === 1'b1) marks = {marks, " R"};
    if (install === 1'b1) marks = {marks, " I"};
    if (remove === 1'b1) marks = {marks, " X"};
    if (lookup === 1'b1) marks = {marks, " L"};
    if (key_write === 1'b1) marks = {marks, " K"};
    if (ticket_start === 1'b1) marks = {marks, $sformatf(" T%0d", ticket_buffer)};
    if (outcome === 1'b1) marks = {marks, $sformatf(" O%0d.%0d", outcome_code, outcome_buffer)};
    if (trace != 0 && armed && (marks != "" || ce_sampled !== '0)) begin
      $fdisplay(trace, "%0d %05h %05h %b%b%b%s", edge_count, ce_sampled, we_sampled,
                install_bank, install_way, request_bank, marks);
    end
  end

  final begin
    int total;
    total = 0;
    for (int m = 0; m < MACROS; m++) total += errors[m];
    if (trace != 0) $fclose(trace);
    $display("sram_gates: %0d root clock edges, %0d gate errors", edge_count, total);
  end

endmodule
