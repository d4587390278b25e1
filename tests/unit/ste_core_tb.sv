// Core smoke bench
`timescale 1ps / 1ps

module ste_core_tb;

  localparam int HALF_PERIOD = 588;
  localparam int STREAM_BYTES = 262144;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          ch_valid = 1'b0;
  logic          ch_ready;
  logic [127:0]  ch_data = '0;
  logic [6:0]    ch_ctx = '0;
  logic [1:0]    ch_type = '0;
  logic          ch_first = 1'b0;
  logic          ch_last = 1'b0;
  logic [3:0]    ch_bytes = '0;
  logic          ins_valid = 1'b0;
  logic          ins_ready;
  logic [319:0]  ins_data = '0;
  logic          vd_valid;
  logic          vd_ready = 1'b1;
  logic [63:0]   vd_data;
  logic          reg_valid = 1'b0;
  logic          reg_write = 1'b0;
  logic [15:0]   reg_addr = '0;
  logic [15:0]   reg_wdata = '0;
  logic          reg_done;
  logic [15:0]   reg_rdata;
  logic [1:0]    reg_status;
  logic          core_ready;

  ste_core dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .ch_valid   (ch_valid),
    .ch_ready   (ch_ready),
    .ch_data    (ch_data),
    .ch_ctx     (ch_ctx),
    .ch_type    (ch_type),
    .ch_first   (ch_first),
    .ch_last    (ch_last),
    .ch_bytes   (ch_bytes),
    .ins_valid  (ins_valid),
    .ins_ready  (ins_ready),
    .ins_data   (ins_data),
    .vd_valid   (vd_valid),
    .vd_ready   (vd_ready),
    .vd_data    (vd_data),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_done   (reg_done),
    .reg_rdata  (reg_rdata),
    .reg_status (reg_status),
    .core_ready (core_ready)
  );

  always #HALF_PERIOD clk = !clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Collect verdicts at the edge of their transfer
  logic [63:0] seen_data [$];
  longint      seen_cycle [$];
  int          errors = 0;
  bit          passed = 0;

  always @(posedge clk) begin
    if (vd_valid && vd_ready) begin
      seen_data.push_back(vd_data);
      seen_cycle.push_back(cycle);
      $display("verdict: cycle %0d ctx %0d accept %0d code %0d path %0d length %0d where %0d", cycle,
               vd_data[6:0], vd_data[7], vd_data[11:8], vd_data[13:12], vd_data[31:16], vd_data[37:32]);
    end
  end

  // Hold verdicts back at random in the stress case
  bit random_ready = 1'b0;

  always @(negedge clk) begin
    if (random_ready) vd_ready = ($urandom % 4) == 0;
  end

  // Watchdog
  initial begin
    #(64'd2 * HALF_PERIOD * 1500000);
    $error("core smoke: watchdog");
    $finish;
  end

  logic [7:0] stream [STREAM_BYTES];
  int         at;

  function automatic logic [7:0] next_byte();
    next_byte = stream[at];
    at++;
  endfunction

  task automatic reg_access(input logic [15:0] address, input logic [15:0] data);
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk);
    reg_valid = 1'b0;
    while (!reg_done) @(negedge clk);
    if (reg_status != 2'd0) begin
      $display("error: register 0x%04x answered status %0d", address, reg_status);
      errors++;
    end
  endtask

  task automatic key_write();
    logic [5:0]   slot;
    logic [511:0] material;
    slot = next_byte();
    for (int i = 0; i < 64; i++) material = {material[503:0], next_byte()};
    for (int i = 0; i < 32; i++) reg_access(16'h0100 + 16'(i), material[511 - 16 * i -: 16]);
    reg_access(16'h0120, {7'd0, 1'b1, 2'd0, slot});
    $display("key: slot %0d written", slot);
  endtask

  task automatic install();
    logic [319:0] entry;
    for (int i = 0; i < 40; i++) entry = {entry[311:0], next_byte()};
    @(negedge clk);
    ins_valid = 1'b1;
    ins_data = entry;
    while (!ins_ready) @(negedge clk);
    @(negedge clk);
    ins_valid = 1'b0;
    $display("install: identity %016x", entry[319:256]);
  endtask

  task automatic message();
    logic [6:0]  ctx;
    logic [1:0]  kind;
    logic        first;
    int          length;
    int          sent;
    ctx = next_byte();
    kind = next_byte();
    first = next_byte();
    length = {next_byte(), next_byte()};
    sent = 0;
    while (sent < length) begin
      logic [127:0] data;
      int           n;
      n = length - sent > 16 ? 16 : length - sent;
      data = '0;
      for (int i = 0; i < n; i++) data[127 - 8 * i -: 8] = next_byte();
      @(negedge clk);
      ch_valid = 1'b1;
      ch_data = data;
      ch_ctx = ctx;
      ch_type = kind;
      ch_first = first && sent == 0;
      ch_last = sent + n == length;
      ch_bytes = 4'(n);
      while (!ch_ready) @(negedge clk);
      sent += n;
    end
    @(negedge clk);
    ch_valid = 1'b0;
  endtask

  // Run one case file: send everything, then wait for the verdicts and match them by context
  task automatic run_case(input string name, output longint per_decision);
    logic [63:0] expected [$];
    int          base;
    int          waited;
    for (int i = 0; i < STREAM_BYTES; i++) stream[i] = 8'h00;
    $readmemh(name, stream);
    at = 0;
    base = seen_data.size();
    $display("case %s: sending", name);
    forever begin
      logic [7:0] record;
      record = next_byte();
      if (record == 8'h4b) key_write();
      else if (record == 8'h49) install();
      else if (record == 8'h4d) message();
      else if (record == 8'h56) begin
        logic [63:0] value;
        for (int i = 0; i < 8; i++) value = {value[55:0], next_byte()};
        expected.push_back(value);
      end else if (record == 8'h45) break;
      else begin
        $error("core smoke: bad record 0x%02x at %0d in %s", record, at - 1, name);
        $finish;
      end
    end
    $display("case %s: all sent at cycle %0d, waiting for %0d verdicts", name, cycle, expected.size());
    waited = 0;
    while (seen_data.size() - base < expected.size() && waited < 400000) begin
      @(negedge clk);
      waited++;
    end
    repeat (200) @(negedge clk);
    if (seen_data.size() - base != expected.size()) begin
      $display("error: %s gave %0d verdicts, expected %0d", name, seen_data.size() - base, expected.size());
      errors++;
    end
    // Verdicts of one context must come in the expected order
    for (int ctx = 0; ctx < 128; ctx++) begin
      logic [63:0] want [$];
      logic [63:0] got [$];
      foreach (expected[i]) if (expected[i][6:0] == 7'(ctx)) want.push_back(expected[i]);
      for (int j = base; j < seen_data.size(); j++) if (seen_data[j][6:0] == 7'(ctx)) got.push_back(seen_data[j]);
      if (got.size() != want.size()) begin
        $display("error: ctx %0d has %0d verdicts, expected %0d", ctx, got.size(), want.size());
        errors++;
      end else begin
        foreach (want[i]) begin
          if (got[i] != want[i]) begin
            $display("error: ctx %0d verdict %0d is %016x, expected %016x", ctx, i, got[i], want[i]);
            errors++;
          end
        end
      end
    end
    // Time the middle three quarters of the decisions, leaving out the start and the drain
    per_decision = 0;
    if (seen_data.size() - base >= 32) begin
      int skip;
      skip = (seen_data.size() - base) / 8;
      per_decision = (seen_cycle[seen_data.size() - 1 - skip] - seen_cycle[base + skip])
                   / (seen_data.size() - base - 1 - 2 * skip);
    end
    $display("case %s: done, %0d errors so far", name, errors);
  endtask

  initial begin
    longint per_decision;
    longint start_cycle;
    $display("core smoke: reset");
    repeat (20) @(negedge clk);
    rst = 1'b0;
    while (!core_ready) @(negedge clk);
    $display("core smoke: core ready at cycle %0d", cycle);
    run_case("tests/cases/core_smoke_basic.hex", per_decision);
    run_case("tests/cases/core_smoke_errors.hex", per_decision);
    random_ready = 1'b1;
    run_case("tests/cases/core_smoke_stress.hex", per_decision);
    random_ready = 1'b0;
    vd_ready = 1'b1;
    start_cycle = cycle;
    run_case("tests/cases/core_smoke_throughput.hex", per_decision);
    $display("core throughput: 32 handshakes, %0d cycles per decision between verdicts 4 and 28",
             per_decision);
    $display("core throughput: 32 handshakes, %0d cycles per decision from the first beat to the last verdict",
             (seen_cycle[seen_cycle.size() - 1] - start_cycle) / 32);
    start_cycle = cycle;
    run_case("tests/cases/core_smoke_sustained.hex", per_decision);
    $display("core throughput: 128 handshakes, %0d cycles per decision from the first beat to the last verdict",
             (seen_cycle[seen_cycle.size() - 1] - start_cycle) / 128);
    $display("core throughput: 128 handshakes, %0d cycles per decision between verdicts 16 and 112",
             per_decision);
    $display("FIGURE cycles_per_decision %0d", per_decision);
    if (errors != 0) begin
      $error("core smoke: %0d errors", errors);
    end
    passed = errors == 0;
    $finish;
  end

  // Print the verdict as the last line
  final begin
    if (passed) $display("BENCH PASS");
    else $display("BENCH FAIL");
  end

endmodule
