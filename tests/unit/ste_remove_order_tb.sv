// Remove order testbench
`timescale 1ps / 1ps

module ste_remove_order_tb;

  localparam int HALF_PERIOD = 525;

  localparam logic [1:0] TRANSCRIPT = 2'd0;
  localparam logic [1:0] IDENTITY = 2'd2;
  localparam logic [1:0] BINDER = 2'd3;

  localparam logic [15:0] REMOVE_ID_HIGH = 16'h0130;
  localparam logic [15:0] REMOVE_ID_MID = 16'h0131;
  localparam logic [15:0] REMOVE_ID_LOW = 16'h0132;
  localparam logic [15:0] REMOVE = 16'h0133;

  // Identity X in bank 1, and Y in another set of that bank
  localparam logic [63:0] IDENTITY_X = 64'h0000_0012_3456_789b;
  localparam logic [63:0] IDENTITY_Y = 64'h0000_0012_3456_7899;

  // Secrets, 16-byte transcripts and the RFC 8446 resumption binders over them
  localparam logic [255:0] SECRET_OLD = 256'hd6d0e85984f077443fc358021b3e4f611c8d07d5d1b5d6b5df410143c40bf5f7;
  localparam logic [255:0] SECRET_NEW = 256'h31f2fa5785acf293199a5741b788fa27a2a39baf8c973b5703a18da50a096c51;
  localparam logic [255:0] SECRET_Y = 256'h5b1adb049218655f63c4cb1575744cbaa5b6e9e43eff57c1cfcc0aa33db18b5e;
  localparam logic [127:0] TRANSCRIPT_0 = 128'hb38d284539a75d3ce7e44e909be4c23c;
  localparam logic [127:0] TRANSCRIPT_1 = 128'h071dfd137b9a003b52f16543ab95e2c6;
  localparam logic [255:0] BINDER_OLD_0 = 256'h5201766b96f642127dfa0dd68f4dbf9f4c8ab17d6b005d7a45f71ec2f52d7470;
  localparam logic [255:0] BINDER_NEW_1 = 256'h4d37296ae5622368aed65cd41af1af9899691c4fe341ebb8c8d2758b11c7b7c9;

  // Verdicts: ACCEPT on context 0 from bank 1, way 0, and IDENTITY_MISS on context 1
  localparam logic [63:0] VERDICT_ACCEPT = 64'h0000_0001_0010_2080;
  localparam logic [63:0] VERDICT_MISS = 64'h0000_0000_0010_2501;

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

  int          errors = 0;
  bit          passed = 0;

  // Port events of the current remove, as clk edge numbers
  int unsigned edge_count = 0;
  bit          remove_open = 1'b0;
  bit          take_seen = 1'b0;
  int unsigned edge_a = 0;
  int unsigned edge_c = 0;
  bit          in_message = 1'b0;
  int unsigned last_start = 0;
  int unsigned last_install = 0;
  int unsigned first_start_after = 0;
  int unsigned first_install_after = 0;
  int unsigned held_edges = 0;

  logic [63:0] verdicts [$];

  // Watch every clk edge: the REMOVE write, the take, the hold and the transfers
  always @(posedge clk) begin
    edge_count++;

    if (reg_valid && reg_write && reg_addr == REMOVE) begin
      edge_a = edge_count;
      remove_open = 1'b1;
      take_seen = 1'b0;
      first_start_after = 0;
      first_install_after = 0;
      held_edges = 0;
      $display("remove: REMOVE write reaches the core at edge %0d (A)", edge_a);
    end

    if (remove_open && !take_seen && dut.u_lookup.remove_take) begin
      take_seen = 1'b1;
      edge_c = edge_count;
      $display("remove: taken at edge %0d (C = A + %0d)", edge_c, edge_c - edge_a);
      if (edge_c < edge_a + 4) begin
        $display("error: remove taken at A + %0d, before the fourth edge after A", edge_c - edge_a);
        errors++;
      end
    end

    // Check the hold from A + 4 through C + 1
    if (remove_open && edge_count >= edge_a + 4 && (!take_seen || edge_count <= edge_c + 1)) begin
      held_edges++;
      if (ins_ready) begin
        $display("error: ins_ready high at edge A + %0d inside the remove's hold", edge_count - edge_a);
        errors++;
      end
      if (ch_ready && !in_message) begin
        $display("error: ch_ready high at a message boundary at edge A + %0d inside the remove's hold",
                 edge_count - edge_a);
        errors++;
      end
    end

    // Record message starts and installs at the ports
    if (ch_valid && ch_ready) begin
      if (!in_message) begin
        last_start = edge_count;
        if (take_seen && first_start_after == 0 && edge_count > edge_c) begin
          first_start_after = edge_count;
          $display("remove: first message after the remove starts at edge C + %0d", edge_count - edge_c);
          if (edge_count < edge_c + 2) begin
            $display("error: message started at C + %0d, before C + 2", edge_count - edge_c);
            errors++;
          end
        end
      end
      in_message = !ch_last;
    end
    if (ins_valid && ins_ready) begin
      last_install = edge_count;
      if (take_seen && first_install_after == 0 && edge_count > edge_c) begin
        first_install_after = edge_count;
        $display("remove: first install after the remove at edge C + %0d", edge_count - edge_c);
        if (edge_count < edge_c + 2) begin
          $display("error: install transferred at C + %0d, before C + 2", edge_count - edge_c);
          errors++;
        end
      end
    end

    if (remove_open && reg_done && edge_count > edge_a) remove_open = 1'b0;

    if (vd_valid && vd_ready) begin
      verdicts.push_back(vd_data);
      $display("verdict: edge %0d ctx %0d accept %0d code %0d path %0d length %0d where %0d", edge_count,
               vd_data[6:0], vd_data[7], vd_data[11:8], vd_data[13:12], vd_data[31:16], vd_data[37:32]);
    end
  end

  // Watchdog
  initial begin
    #(64'd2 * HALF_PERIOD * 200000);
    $display("error: watchdog");
    $finish;
  end

  // Wait for the falling edge after edge k, so that inputs set there meet edge k + 1
  task automatic after_edge(input int unsigned k);
    do @(negedge clk); while (edge_count < k);
  endtask

  // Drive each access from a falling edge, so that its first input meets the next edge
  task automatic reg_access(input logic [15:0] address, input logic [15:0] data);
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

  task automatic install(input logic [63:0] identity, input logic [255:0] secret);
    ins_valid = 1'b1;
    ins_data = {identity, secret};
    while (!ins_ready) @(negedge clk);
    @(negedge clk);
    ins_valid = 1'b0;
    $display("install: identity %016x taken at edge %0d", identity, last_install);
  endtask

  // Send one message of up to two beats
  task automatic message(input logic [6:0] ctx, input logic [1:0] kind, input logic first,
                         input logic [255:0] data, input int length);
    int sent;
    sent = 0;
    while (sent < length) begin
      int n;
      n = length - sent > 16 ? 16 : length - sent;
      ch_valid = 1'b1;
      ch_data = data[255 - 8 * sent -: 128];
      ch_ctx = ctx;
      ch_type = kind;
      ch_first = first && sent == 0;
      ch_last = sent + n == length;
      ch_bytes = 4'(n);
      while (!ch_ready) @(negedge clk);
      @(negedge clk);
      sent += n;
    end
    ch_valid = 1'b0;
  endtask

  task automatic write_remove_identity(input logic [63:0] identity);
    reg_access(REMOVE_ID_HIGH, {8'd0, identity[39:32]});
    reg_access(REMOVE_ID_MID, identity[31:16]);
    reg_access(REMOVE_ID_LOW, identity[15:0]);
  endtask

  task automatic expect_verdict(input int index, input logic [63:0] want, input string what);
    int waited;
    waited = 0;
    while (verdicts.size() <= index && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (verdicts.size() <= index) begin
      $display("error: %s: no verdict", what);
      errors++;
    end else if (verdicts[index] != want) begin
      $display("error: %s: verdict %016x, expected %016x", what, verdicts[index], want);
      errors++;
    end else begin
      $display("%s: verdict %016x as expected", what, want);
    end
  endtask

  task automatic check_hold(input string what);
    if (!take_seen) begin
      $display("error: %s: the remove was never taken", what);
      errors++;
    end else begin
      $display("%s: hold of %0d edges from A + 4 through C + 1", what, held_edges);
    end
  endtask

  initial begin
    $display("remove order: reset");
    repeat (20) @(negedge clk);
    rst = 1'b0;
    while (!core_ready) @(negedge clk);
    $display("remove order: core ready at edge %0d", edge_count);

    // Lookup at A + 2 comes before the remove
    $display("case lookup: install X, open context 0, REMOVE X, IDENTITY X at A + 2");
    install(IDENTITY_X, SECRET_OLD);
    message(7'd0, TRANSCRIPT, 1'b1, {TRANSCRIPT_0, 128'd0}, 16);
    repeat (300) @(negedge clk);
    write_remove_identity(IDENTITY_X);
    fork
      reg_access(REMOVE, 16'd0);
      begin
        wait (remove_open);
        after_edge(edge_a + 1);
        message(7'd0, IDENTITY, 1'b0, {IDENTITY_X, 192'd0}, 8);
        if (last_start != edge_a + 2) begin
          $display("error: IDENTITY started at A + %0d, not at A + 2", last_start - edge_a);
          errors++;
        end
        message(7'd0, BINDER, 1'b0, BINDER_OLD_0, 32);
        message(7'd2, TRANSCRIPT, 1'b1, {TRANSCRIPT_1, 128'd0}, 16);
      end
      begin
        wait (remove_open);
        after_edge(edge_a + 3);
        install(IDENTITY_Y, SECRET_Y);
      end
    join
    check_hold("case lookup");
    expect_verdict(0, VERDICT_ACCEPT, "case lookup");

    // Install at A + 3 comes before the remove
    $display("case install: install X again, open context 1, REMOVE X, install X with a new secret at A + 3");
    install(IDENTITY_X, SECRET_OLD);
    message(7'd1, TRANSCRIPT, 1'b1, {TRANSCRIPT_1, 128'd0}, 16);
    repeat (300) @(negedge clk);
    fork
      reg_access(REMOVE, 16'd0);
      begin
        wait (remove_open);
        after_edge(edge_a + 2);
        install(IDENTITY_X, SECRET_NEW);
        if (last_install != edge_a + 3) begin
          $display("error: install taken at A + %0d, not at A + 3", last_install - edge_a);
          errors++;
        end
      end
    join
    check_hold("case install");
    message(7'd1, IDENTITY, 1'b0, {IDENTITY_X, 192'd0}, 8);
    message(7'd1, BINDER, 1'b0, BINDER_NEW_1, 32);
    expect_verdict(1, VERDICT_MISS, "case install");

    repeat (200) @(negedge clk);
    if (verdicts.size() != 2) begin
      $display("error: %0d verdicts, expected 2", verdicts.size());
      errors++;
    end
    if (errors != 0) $display("remove order: %0d errors", errors);
    passed = errors == 0;
    $finish;
  end

  // Print the result as the last line
  final begin
    if (passed) $display("BENCH PASS");
    else $display("BENCH FAIL");
  end

endmodule
