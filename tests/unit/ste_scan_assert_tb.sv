// Scan shift assertion bench
`timescale 1ps / 1ps

module ste_scan_assert_tb;

  localparam int FAST_HALF = 588;
  localparam int SHIFT_HALF = 5000;
  localparam int STREAM_BYTES = 4096;
  localparam string CASE = "tests/cases/core_smoke_basic.hex";

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          scan_en = 1'b0;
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
    .scan_en    (scan_en),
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

  // The shift clock runs at 100 MHz, the functional clock at the core's rate
  int half_period = FAST_HALF;

  always #(half_period) clk = !clk;

  longint cycle = 0;
  longint released = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int  errors = 0;
  bit  passed = 0;

  // Watchdog
  initial begin
    #(64'd2 * SHIFT_HALF * 400000);
    $error("scan assert: watchdog");
    $finish;
  end

  // Collect verdicts
  logic [63:0] seen [$];

  always @(posedge clk) begin
    if (vd_valid && vd_ready && !rst) seen.push_back(vd_data);
  end

  // Note the ticket MAC compares and AES starts of the reference run
  bit     reference = 0;
  longint mac_cycles [$];
  longint aes_cycles [$];

  always @(posedge clk) begin
    if (reference && !rst && dut.u_lane.hr_valid) mac_cycles.push_back(cycle - released);
    if (reference && !rst && dut.u_lane.key_match) aes_cycles.push_back(cycle - released);
  end

  // Count what the shift met. A reload is a change of hr_mac between the
  // lane's early compare and hr_valid.
  logic [255:0] mac_before;
  int shift_cycles = 0;
  int shift_hr_valid = 0;
  int shift_reloads = 0;
  int shift_aes_busy = 0;
  int shift_engines_busy = 0;
  int shift_lookups = 0;
  int shift_installs = 0;

  always @(posedge clk) begin
    if (!rst && scan_en) begin
      shift_cycles++;
      if (dut.u_lane.hr_valid) shift_hr_valid++;
      if (dut.u_lane.hr_valid && dut.u_lane.hr_mac != mac_before) shift_reloads++;
      if (dut.u_lane.lane_busy) shift_aes_busy++;
      if (|dut.engine_busy) shift_engines_busy++;
      if (dut.u_lookup.lookup_issue) shift_lookups++;
      if (dut.u_lookup.install_write) shift_installs++;
    end
    mac_before = dut.u_lane.hr_mac;
  end

  // Case stream
  logic [7:0] stream [STREAM_BYTES];
  int         at;
  bit         abort = 0;
  bit         sending = 0;

  initial begin
    for (int i = 0; i < STREAM_BYTES; i++) stream[i] = 8'h00;
    $readmemh(CASE, stream);
  end

  function automatic logic [7:0] next_byte();
    next_byte = stream[at];
    at++;
  endfunction

  task automatic reg_access(input logic [15:0] address, input logic [15:0] data);
    @(negedge clk);
    if (abort) return;
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk);
    reg_valid = 1'b0;
    while (!reg_done && !abort) @(negedge clk);
    if (!abort && reg_status != 2'd0) begin
      $display("error: register 0x%04x answered status %0d", address, reg_status);
      errors++;
    end
  endtask

  task automatic key_write();
    logic [5:0]   slot;
    logic [511:0] material;
    slot = next_byte();
    for (int i = 0; i < 64; i++) material = {material[503:0], next_byte()};
    for (int i = 0; i < 32 && !abort; i++) reg_access(16'h0100 + 16'(i), material[511 - 16 * i -: 16]);
    if (!abort) reg_access(16'h0120, {7'd0, 1'b1, 2'd0, slot});
  endtask

  task automatic install();
    logic [319:0] entry;
    for (int i = 0; i < 40; i++) entry = {entry[311:0], next_byte()};
    @(negedge clk);
    if (abort) return;
    ins_valid = 1'b1;
    ins_data = entry;
    while (!ins_ready && !abort) @(negedge clk);
    @(negedge clk);
    if (!abort) ins_valid = 1'b0;
  endtask

  task automatic message();
    logic [6:0] ctx;
    logic [1:0] kind;
    logic       first;
    int         length;
    int         sent;
    ctx = next_byte();
    kind = next_byte();
    first = next_byte();
    length = {next_byte(), next_byte()};
    sent = 0;
    while (sent < length && !abort) begin
      logic [127:0] data;
      int           n;
      n = length - sent > 16 ? 16 : length - sent;
      data = '0;
      for (int i = 0; i < n; i++) data[127 - 8 * i -: 8] = next_byte();
      @(negedge clk);
      if (abort) return;
      ch_valid = 1'b1;
      ch_data = data;
      ch_ctx = ctx;
      ch_type = kind;
      ch_first = first && sent == 0;
      ch_last = sent + n == length;
      ch_bytes = 4'(n);
      while (!ch_ready && !abort) @(negedge clk);
      sent += n;
    end
    @(negedge clk);
    if (!abort) ch_valid = 1'b0;
  endtask

  // Send the case, collecting its expected verdicts
  logic [63:0] expected [$];

  task automatic send_case();
    sending = 1;
    at = 0;
    expected.delete();
    while (!abort) begin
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
        $error("scan assert: bad record 0x%02x at %0d", record, at - 1);
        $finish;
      end
    end
    sending = 0;
  endtask

  // Reset the core and wait until it is ready
  task automatic reset_core();
    @(negedge clk);
    rst = 1'b1;
    scan_en = 1'b0;
    half_period = FAST_HALF;
    repeat (20) @(negedge clk);
    rst = 1'b0;
    released = cycle;
    while (!core_ready) @(negedge clk);
  endtask

  // Run the whole case and check its verdicts
  task automatic check_case(input string label);
    int base;
    int waited;
    base = seen.size();
    send_case();
    waited = 0;
    while (seen.size() - base < expected.size() && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    repeat (50) @(negedge clk);
    if (seen.size() - base != expected.size()) begin
      $display("error: %s gave %0d verdicts, expected %0d", label, seen.size() - base, expected.size());
      errors++;
    end else begin
      foreach (expected[i]) begin
        logic [63:0] got;
        got = '0;
        for (int j = base; j < seen.size(); j++) if (seen[j][6:0] == expected[i][6:0]) got = seen[j];
        if (got != expected[i]) begin
          $display("error: %s ctx %0d verdict %016x, expected %016x", label, expected[i][6:0], got,
                   expected[i]);
          errors++;
        end
      end
    end
  endtask

  // Drive the inputs at random while they are not required
  bit scramble = 0;

  always @(negedge clk) begin
    if (scramble) begin
      ch_valid = 1'($urandom);
      ch_data = {$urandom, $urandom, $urandom, $urandom};
      ch_ctx = 7'($urandom);
      ch_type = 2'($urandom);
      ch_first = 1'($urandom);
      ch_last = 1'($urandom);
      ch_bytes = 4'($urandom);
      ins_valid = 1'($urandom);
      ins_data = {10{$urandom}};
      reg_valid = 1'($urandom);
      reg_write = 1'($urandom);
      reg_addr = 16'($urandom);
      reg_wdata = 16'($urandom);
      vd_ready = 1'($urandom);
    end
  end

  // Start the case, shift from a cycle after the reset for a number of cycles, then reset
  // and check that a full run of the case gives its verdicts again
  int trials = 0;

  task automatic trial(input longint start, input int length, input bit random_inputs);
    reset_core();
    abort = 0;
    fork
      send_case();
    join_none
    while (cycle - released < start) @(negedge clk);
    scan_en = 1'b1;
    half_period = SHIFT_HALF;
    if (random_inputs) begin
      abort = 1;
      scramble = 1;
    end
    repeat (length) @(negedge clk);
    abort = 1;
    scramble = 0;
    rst = 1'b1;
    scan_en = 1'b0;
    half_period = FAST_HALF;
    ch_valid = 1'b0;
    ins_valid = 1'b0;
    reg_valid = 1'b0;
    vd_ready = 1'b1;
    while (sending) @(negedge clk);
    abort = 0;
    reset_core();
    check_case($sformatf("trial %0d", trials));
    trials++;
  endtask

  initial begin
    void'($urandom(1));
    $display("scan assert: reference run");
    reset_core();
    reference = 1;
    check_case("reference");
    reference = 0;
    if (errors != 0 || mac_cycles.size() == 0 || aes_cycles.size() == 0) begin
      $display("error: the reference run gave no ticket MAC compare or AES start");
      errors++;
    end
    foreach (mac_cycles[i]) $display("scan assert: ticket hr_valid %0d cycles after reset", mac_cycles[i]);
    foreach (aes_cycles[i]) $display("scan assert: AES start %0d cycles after reset", aes_cycles[i]);

    // Shift from a few cycles ahead of each ticket MAC compare
    $display("scan assert: shift around the ticket MAC compares");
    foreach (mac_cycles[i]) begin
      for (int offset = 1; offset <= 4; offset++) begin
        trial(mac_cycles[i] - offset, 100 + 100 * offset, 0);
      end
    end

    // Shift while the AES lane runs
    $display("scan assert: shift with the AES lane busy");
    foreach (aes_cycles[i]) begin
      trial(aes_cycles[i] - 1, 250, 0);
      trial(aes_cycles[i] + 1, 300, 0);
      trial(aes_cycles[i] + 20, 450, 0);
    end

    // Shift from points spread over the case, some with the inputs at random
    $display("scan assert: shift across the case");
    for (int start = 1; start < mac_cycles[mac_cycles.size() - 1]; start += 59) begin
      trial(start, 200 + (start % 301), start % 2 == 0);
    end

    $display("scan assert: %0d trials, %0d shift cycles", trials, shift_cycles);
    $display("scan assert: in shift, hr_valid %0d, hr_mac reloaded before hr_valid %0d", shift_hr_valid,
             shift_reloads);
    $display("scan assert: in shift, AES lane busy %0d, engines busy %0d, lookups %0d, installs %0d",
             shift_aes_busy, shift_engines_busy, shift_lookups, shift_installs);

    // A run that never reloads hr_mac before hr_valid does not show the fault
    if (shift_reloads == 0) begin
      $display("error: no shift reloaded hr_mac between the early compare and hr_valid");
      errors++;
    end
    if (shift_aes_busy == 0 || shift_engines_busy == 0) begin
      $display("error: no shift met the AES lane or the engines running");
      errors++;
    end
    if (errors != 0) $error("scan assert: %0d errors", errors);
    passed = errors == 0;
    $finish;
  end

  // Print the verdict as the last line
  final begin
    if (passed) $display("BENCH PASS");
    else $display("BENCH FAIL");
  end

endmodule
