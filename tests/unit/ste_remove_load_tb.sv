// Remove under load bench
`timescale 1ps / 1ps

module ste_remove_load_tb;

  localparam int ENGINES = 3;
  localparam int HALF_PERIOD = 588;
  localparam int STREAM_BYTES = 131072;
  localparam int CONTEXTS = 40;
  localparam int HANDSHAKES = 400;
  localparam int IDENTITIES = 8;

  // Crossing terms of the interface in clk edges: latest A and the way back
  localparam int LATEST_A_850 = 39;
  localparam int WAY_BACK_850 = 45;
  localparam int LATEST_A_952 = 43;
  localparam int WAY_BACK_952 = 50;

  // Tag word written by A + D + 7 without installs, D = 322 without a held message
  localparam int CLOSED_BOUND = 329;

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

  ste_core #(
    .SHA_ENGINES (ENGINES)
  ) dut (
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

  int errors = 0;
  bit passed = 0;
  int order_shift = 0;
  int closed_bound = CLOSED_BOUND;

  // Watchdog
  initial begin
    #(64'd2 * HALF_PERIOD * 2000000);
    $display("error: watchdog at cycle %0d", cycle);
    $finish;
  end

  // Stream of records
  logic [7:0] stream [STREAM_BYTES];
  int         at = 0;

  function automatic logic [7:0] next_byte();
    next_byte = stream[at];
    at++;
  endfunction

  function automatic int next_length();
    next_length = {next_byte(), next_byte()};
  endfunction

  // Handshakes as read: message bytes kept in one pool, indexed by offset
  logic [7:0]  bytes_pool [STREAM_BYTES];
  int          pool_used = 0;
  int          hs_kind [HANDSHAKES];
  int          hs_entry [HANDSHAKES];
  int          hs_parts [HANDSHAKES];
  int          hs_length [HANDSHAKES];
  int          msg_offset [HANDSHAKES][4];
  int          msg_length [HANDSHAKES][4];
  int          handshakes = 0;
  logic [63:0] identity_value [IDENTITIES];
  logic [319:0] identity_entry [IDENTITIES];
  int          identities = 0;

  // Table reference: edges of installs and removes of each identity, in order
  longint      event_edge [IDENTITIES][$];
  bit          event_present [IDENTITIES][$];

  function automatic bit present_at(int entry, longint when);
    present_at = 1'b0;
    foreach (event_edge[entry][i]) begin
      if (event_edge[entry][i] <= when) present_at = event_present[entry][i];
    end
  endfunction

  // Register access over the core's register port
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

  task automatic install(input int entry);
    @(negedge clk);
    ins_valid = 1'b1;
    ins_data = identity_entry[entry];
    while (!ins_ready) @(negedge clk);
    @(negedge clk);
    ins_valid = 1'b0;
  endtask

  // Read the key writes, installs and handshakes
  task automatic load_stream();
    int keys;
    keys = 0;
    for (int i = 0; i < STREAM_BYTES; i++) stream[i] = 8'h00;
    $readmemh("tests/cases/ste_remove_load.hex", stream);
    forever begin
      logic [7:0] record;
      record = next_byte();
      if (record == 8'h4b) begin
        logic [5:0]   slot;
        logic [511:0] material;
        slot = next_byte();
        for (int i = 0; i < 64; i++) material = {material[503:0], next_byte()};
        for (int i = 0; i < 32; i++) reg_access(16'h0100 + 16'(i), material[511 - 16 * i -: 16]);
        reg_access(16'h0120, {7'd0, 1'b1, 2'd0, slot});
        $display("remove load: key slot %0d written", slot);
        keys++;
      end else if (record == 8'h49) begin
        for (int i = 0; i < 40; i++) identity_entry[identities] = {identity_entry[identities][311:0], next_byte()};
        identity_value[identities] = identity_entry[identities][319:256];
        install(identities);
        identities++;
      end else if (record == 8'h48) begin
        int h;
        h = handshakes;
        hs_kind[h] = next_byte();
        hs_entry[h] = next_byte();
        hs_parts[h] = next_byte();
        hs_length[h] = 0;
        for (int m = 0; m < hs_parts[h] + 2; m++) begin
          msg_length[h][m] = m == hs_parts[h] + 1 ? 32 : next_length();
          msg_offset[h][m] = pool_used;
          for (int i = 0; i < msg_length[h][m]; i++) bytes_pool[pool_used + i] = next_byte();
          pool_used += msg_length[h][m];
          if (m < hs_parts[h]) hs_length[h] += msg_length[h][m];
        end
        handshakes++;
      end else if (record == 8'h45) begin
        break;
      end else begin
        $display("error: bad record 0x%02x at %0d", record, at - 1);
        $finish;
      end
    end
    $display("remove load: %0d key writes done, %0d identities installed, %0d handshakes read",
             keys, identities, handshakes);
  endtask

  // Context state: handshake held, next message, waiting for its verdict
  int  ctx_handshake [CONTEXTS];
  int  ctx_next [CONTEXTS];
  bit  ctx_busy [CONTEXTS];
  longint ctx_lookup_edge [CONTEXTS];
  int  verdicts = 0;
  int  accepts = 0;
  int  misses = 0;

  // Remove control shared by the stream and the remove process
  bit  remove_armed = 1'b0;
  bit  remove_written = 1'b0;
  int  remove_entry;

  // Send one message of a context's handshake, beats back to back
  task automatic send_message(input int ctx);
    int h;
    int m;
    int length;
    int sent;
    logic [1:0] kind;
    bit removing;
    h = ctx_handshake[ctx];
    m = ctx_next[ctx];
    length = msg_length[h][m];
    if (m < hs_parts[h]) kind = 2'd0;
    else if (m == hs_parts[h]) kind = hs_kind[h] == 2 ? 2'd2 : 2'd1;
    else kind = 2'd3;

    // Name the identity to remove before its IDENTITY message goes out
    removing = kind == 2'd2 && remove_armed;
    if (removing) begin
      logic [39:0] target;
      remove_entry = hs_entry[h];
      target = identity_value[remove_entry][39:0];
      reg_access(16'h0130, {8'd0, target[39:32]});
      reg_access(16'h0131, target[31:16]);
      reg_access(16'h0132, target[15:0]);
    end

    sent = 0;
    while (sent < length) begin
      logic [127:0] data;
      int           n;
      n = length - sent > 16 ? 16 : length - sent;
      data = '0;
      for (int i = 0; i < n; i++) data[127 - 8 * i -: 8] = bytes_pool[msg_offset[h][m] + sent + i];
      @(negedge clk);
      ch_valid = 1'b1;
      ch_data = data;
      ch_ctx = 7'(ctx);
      ch_type = kind;
      ch_first = m == 0 && sent == 0;
      ch_last = sent + n == length;
      ch_bytes = 4'(n);
      while (!ch_ready) @(negedge clk);
      sent += n;
    end
    @(negedge clk);
    ch_valid = 1'b0;

    // Write REMOVE in the cycle after the IDENTITY message's transfer
    if (removing) begin
      reg_valid = 1'b1;
      reg_write = 1'b1;
      reg_addr = 16'h0133;
      reg_wdata = 16'h0000;
      remove_armed = 1'b0;
      remove_written = 1'b1;
      fork
        begin
          @(negedge clk);
          reg_valid = 1'b0;
        end
      join_none
    end
    ctx_next[ctx]++;
    if (ctx_next[ctx] == hs_parts[h] + 2) ctx_busy[ctx] = 1'b1;
  endtask

  // Start handshakes on free contexts and send one message of a random open handshake at a time
  bit stream_done = 1'b0;

  task automatic drive_stream();
    int started;
    started = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      ctx_handshake[c] = -1;
      ctx_busy[c] = 1'b0;
    end
    forever begin
      int open [$];
      for (int c = 0; c < CONTEXTS; c++) begin
        if (ctx_handshake[c] < 0 && started < handshakes) begin
          ctx_handshake[c] = started;
          ctx_next[c] = 0;
          ctx_busy[c] = 1'b0;
          started++;
        end
        if (ctx_handshake[c] >= 0 && !ctx_busy[c]) open.push_back(c);
      end
      if (open.size() == 0) begin
        if (started == handshakes) break;
        @(negedge clk);
      end else begin
        send_message(open[$urandom % open.size()]);
      end
    end
    stream_done = 1'b1;
    $display("remove load: all %0d handshakes sent at cycle %0d", started, cycle);
  endtask

  // Port events at each rising edge: lookups, installs, the remove's edges A, C and W
  longint remove_a = -1;
  longint remove_c = -1;
  longint remove_w = -1;
  int     pool_wait = 0;
  int     key_wait = 0;
  int     psk_wait = 0;

  always @(posedge clk) begin
    if (ch_valid && ch_ready && ch_type == 2'd2 && int'(ch_ctx) < CONTEXTS) begin
      ctx_lookup_edge[ch_ctx] = cycle;
    end
    if (ins_valid && ins_ready && identities == IDENTITIES) begin
      foreach (identity_value[i]) begin
        if (identity_value[i] == ins_data[319:256]) begin
          event_edge[i].push_back(cycle);
          event_present[i].push_back(1'b1);
        end
      end
    end
    if (reg_valid && reg_write && reg_addr == 16'h0133) begin
      remove_a = cycle;
      pool_wait = 0;
      key_wait = 0;
      psk_wait = 0;
    end
    if (dut.u_lookup.remove_take) begin
      remove_c = cycle;
      event_edge[remove_entry].push_back(cycle + order_shift);
      event_present[remove_entry].push_back(1'b0);
    end
    if (dut.u_lookup.install_write && dut.u_lookup.install_remove) begin
      remove_w = cycle;
    end
    if (remove_a >= 0 && remove_w < remove_a) begin
      if ((dut.u_ingest.state == dut.u_ingest.FLUSH
           || (dut.u_ingest.state == dut.u_ingest.FINISH && dut.u_ingest.length_partial))
          && !dut.u_ingest.slot_ready) begin
        pool_wait++;
      end
      if (dut.u_ingest.state == dut.u_ingest.KEY && !dut.u_ingest.alloc_valid) begin
        pool_wait++;
        key_wait++;
      end
      if (dut.u_sequencer.state == dut.u_sequencer.PSK && !dut.u_sequencer.psk_ready) begin
        psk_wait++;
      end
    end
  end

  // Verdicts: one per handshake, ACCEPT for tickets, and for identities as the table stood at the lookup
  always @(posedge clk) begin
    if (vd_valid && vd_ready) begin
      int          ctx;
      int          h;
      logic [63:0] want;
      ctx = int'(vd_data[6:0]);
      if (ctx >= CONTEXTS || ctx_handshake[ctx] < 0 || !ctx_busy[ctx]) begin
        $display("error: verdict %016x for a context without a finished handshake", vd_data);
        errors++;
      end else begin
        h = ctx_handshake[ctx];
        if (hs_kind[h] == 1) begin
          want = {26'd0, 6'(hs_entry[h]), 16'(hs_length[h]), 2'd0, 2'd1, 4'd0, 1'b1, 7'(ctx)};
        end else if (present_at(hs_entry[h], ctx_lookup_edge[ctx])) begin
          want = {26'd0, 5'd0, identity_value[hs_entry[h]][0], 16'(hs_length[h]), 2'd0, 2'd2, 4'd0, 1'b1, 7'(ctx)};
        end else begin
          want = {26'd0, 6'd0, 16'(hs_length[h]), 2'd0, 2'd2, 4'd5, 1'b0, 7'(ctx)};
          misses++;
        end
        if (vd_data != want) begin
          $display("error: ctx %0d handshake %0d verdict %016x, expected %016x (lookup at edge %0d)",
                   ctx, h, vd_data, want, ctx_lookup_edge[ctx]);
          errors++;
        end
        if (vd_data[7]) accepts++;
        verdicts++;
        ctx_handshake[ctx] = -1;
        ctx_busy[ctx] = 1'b0;
      end
    end
  end

  // Removes: arm, let the stream write REMOVE after an IDENTITY message, wait for the response,
  // then install the identity again
  int     removes = 0;
  int     removes_closed = 0;
  longint wait_min = 0;
  longint wait_max = 0;
  longint wait_sum = 0;
  longint closed_max = 0;
  int     pool_wait_max = 0;
  int     psk_wait_max = 0;

  task automatic run_removes();
    while (!stream_done) begin
      longint wait_cycles;
      repeat ($urandom_range(100, 800)) @(negedge clk);
      if (stream_done) break;
      remove_armed = 1'b1;
      while (!remove_written && !stream_done) @(negedge clk);
      if (!remove_written) break;
      while (!reg_done) @(negedge clk);
      remove_written = 1'b0;
      if (reg_status != 2'd0) begin
        $display("error: REMOVE answered status %0d", reg_status);
        errors++;
      end
      wait_cycles = remove_w - remove_a;
      if (!(remove_a < remove_c && remove_c < remove_w)) begin
        $display("error: remove edges out of order: A %0d C %0d W %0d", remove_a, remove_c, remove_w);
        errors++;
      end
      $display("remove %0d: identity %0d, A %0d, C at A + %0d, tag word at A + %0d, %0d and %0d edges from edge 0 at 1.176 and 1.050 ns, %0d pool waits (%0d for a key-chain slot), %0d key-chain store waits",
               removes, remove_entry, remove_a, remove_c - remove_a, wait_cycles,
               LATEST_A_850 + wait_cycles + WAY_BACK_850, LATEST_A_952 + wait_cycles + WAY_BACK_952,
               pool_wait, key_wait, psk_wait);
      if (removes == 0 || wait_cycles < wait_min) wait_min = wait_cycles;
      if (wait_cycles > wait_max) wait_max = wait_cycles;
      wait_sum += wait_cycles;
      if (pool_wait > pool_wait_max) pool_wait_max = pool_wait;
      if (psk_wait > psk_wait_max) psk_wait_max = psk_wait;
      if (pool_wait == 0 && psk_wait == 0) begin
        removes_closed++;
        if (wait_cycles > closed_max) closed_max = wait_cycles;
        if (wait_cycles > closed_bound) begin
          $display("error: remove %0d without pool or key-chain store waits took A + %0d, bound A + %0d",
                   removes, wait_cycles, closed_bound);
          errors++;
        end
      end
      removes++;

      // Leave the identity out for a while, so that lookups after C miss
      repeat ($urandom_range(0, 1500)) @(negedge clk);
      install(remove_entry);
    end
  endtask

  initial begin
    void'($value$plusargs("order_shift=%d", order_shift));
    void'($value$plusargs("closed_bound=%d", closed_bound));
    $display("remove load: reset, %0d engines", ENGINES);
    repeat (20) @(negedge clk);
    rst = 1'b0;
    while (!core_ready) @(negedge clk);
    $display("remove load: core ready at cycle %0d", cycle);
    load_stream();
    foreach (identity_value[i]) begin
      event_edge[i].push_back(0);
      event_present[i].push_back(1'b1);
    end
    fork
      drive_stream();
      run_removes();
    join
    while (verdicts < handshakes) @(negedge clk);
    repeat (200) @(negedge clk);
    $display("remove load: %0d verdicts, %0d accepts, %0d identity misses, %0d removes at cycle %0d",
             verdicts, accepts, misses, removes, cycle);
    if (verdicts != handshakes) begin
      $display("error: %0d verdicts for %0d handshakes", verdicts, handshakes);
      errors++;
    end
    if (removes == 0) begin
      $display("error: no remove was written");
      errors++;
    end else begin
      $display("FIGURE remove_wait_cycles_min %0d", wait_min);
      $display("FIGURE remove_wait_cycles_mean %0d", wait_sum / removes);
      $display("FIGURE remove_wait_cycles_max %0d", wait_max);
      $display("FIGURE remove_edges_1176ns_max %0d", LATEST_A_850 + wait_max + WAY_BACK_850);
      $display("FIGURE remove_edges_1050ns_max %0d", LATEST_A_952 + wait_max + WAY_BACK_952);
      $display("FIGURE removes %0d", removes);
      $display("FIGURE removes_without_pool_waits %0d", removes_closed);
      $display("FIGURE remove_wait_cycles_max_without_pool_waits %0d", closed_max);
      $display("FIGURE pool_wait_cycles_max %0d", pool_wait_max);
      $display("FIGURE key_chain_store_wait_cycles_max %0d", psk_wait_max);
    end
    if (errors != 0) $display("remove load: %0d errors", errors);
    passed = errors == 0;
    $finish;
  end

  // Print the verdict as the last line
  final begin
    if (passed) $display("BENCH PASS");
    else $display("BENCH FAIL");
  end

endmodule
