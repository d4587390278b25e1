// Install wait bench
`timescale 1ps / 1ps

module ste_install_wait_tb;

  localparam int HALF_PERIOD = 588;
  localparam int FIRST_READY_EDGE = 261;
  localparam int STREAM_CYCLES = 12000;
  localparam int INSTALL_CYCLE = 2000;
  localparam int DRAIN_CYCLES = 600;

  // Longest transfer-to-lookup time D with no message held in the input queue
  // and vd_ready high, from the interface specification
  localparam int D_BOUND = 322;
  localparam int INSTALL_BOUND = D_BOUND + 2;
  localparam int HOLD_BOUND = D_BOUND + 1;

  localparam logic [1:0] TYPE_IDENTITY = 2'd2;
  localparam logic [3:0] CODE_PROTOCOL = 4'd6;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          rst;
  logic          ch_valid = 1'b0;
  logic          ch_ready;
  logic [127:0]  ch_data = '0;
  logic [6:0]    ch_ctx = '0;
  logic [1:0]    ch_type = TYPE_IDENTITY;
  logic          ch_first = 1'b0;
  logic          ch_last = 1'b1;
  logic [3:0]    ch_bytes = 4'd8;
  logic          ins_valid = 1'b0;
  logic          ins_ready;
  logic [319:0]  ins_data = '0;
  logic          vd_valid;
  logic          vd_ready = 1'b1;
  logic [63:0]   vd_data;
  logic          reg_done;
  logic [15:0]   reg_rdata;
  logic [1:0]    reg_status;
  logic          core_ready;

  ste_reset_sync u_reset (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .reset       (rst)
  );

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
    .reg_valid  (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (16'd0),
    .reg_done   (reg_done),
    .reg_rdata  (reg_rdata),
    .reg_status (reg_status),
    .core_ready (core_ready)
  );

  always #HALF_PERIOD clk = !clk;

  int errors = 0;
  bit passed = 0;

  // Count edges from the release, edge 1 being the first that samples rst_n high
  int edge_number = 0;
  bit released = 1'b0;

  always @(posedge clk) begin
    edge_number <= released ? edge_number + 1 : 0;
  end

  // Record transfers and verdicts at their edge
  int messages = 0;
  int install_edges [$];
  int first_ch_ready_edge = -1;
  int first_ins_ready_edge = -1;
  int first_ch_transfer_edge = -1;
  int verdicts = 0;
  int other_verdicts = 0;

  always @(posedge clk) begin
    if (released) begin
      if (ch_ready && first_ch_ready_edge < 0) first_ch_ready_edge = edge_number + 1;
      if (ins_ready && first_ins_ready_edge < 0) first_ins_ready_edge = edge_number + 1;
      if (ch_valid && ch_ready) begin
        messages++;
        if (first_ch_transfer_edge < 0) first_ch_transfer_edge = edge_number + 1;
      end
      if (ins_valid && ins_ready) install_edges.push_back(edge_number + 1);
      if (vd_valid && vd_ready) begin
        verdicts++;
        if (vd_data[11:8] != CODE_PROTOCOL || vd_data[7]) other_verdicts++;
      end
    end
  end

  // ch_ready as loaded without an install hold: the queue, the verdict queue
  // and a waiting remove. A lower ch_ready is a hold for an install.
  logic expected_ready = 1'b0;
  logic expected_ready_valid = 1'b0;
  logic install_offered = 1'b0;
  logic install_offered_before = 1'b0;
  logic lookups_ahead = 1'b0;
  logic install_reason;
  int   held_edges = 0;
  int   unexplained_holds = 0;
  int   hold_run = 0;
  int   longest_hold = 0;

  assign install_reason = install_offered_before && lookups_ahead;

  always @(posedge clk) begin
    if (!rst && expected_ready_valid) begin
      if (ch_ready && !expected_ready) begin
        $display("error: edge %0d: ch_ready high where the queue rule holds it", edge_number);
        errors++;
      end
      if (!ch_ready && expected_ready) begin
        held_edges++;
        hold_run++;
        if (hold_run > longest_hold) longest_hold = hold_run;
        if (!install_reason) begin
          if (unexplained_holds < 5) $display("error: edge %0d: stream held with no install waiting for lookups", edge_number);
          unexplained_holds++;
        end
      end else begin
        hold_run = 0;
      end
    end
    expected_ready <= dut.core_ready && dut.u_ingest.beat_count_next != 2'd2 && dut.four_free_next
                   && !(dut.remove_pending && !dut.u_ingest.port_in_message_next);
    expected_ready_valid <= !rst;
    // Let an install offered two cycles back hold the stream while lookups counted a cycle back
    // are ahead of it and no install is held, because the hold goes through a register
    install_offered <= ins_valid && dut.core_ready && !dut.remove_pending;
    install_offered_before <= install_offered;
    lookups_ahead <= !dut.u_ingest.install_held && dut.u_ingest.candidates != 2'd0;
  end

  // Offer the next one-beat IDENTITY message on the next context after each transfer
  logic ch_transferred = 1'b0;

  always @(posedge clk) ch_transferred <= ch_valid && ch_ready;

  always @(negedge clk) begin
    if (ch_transferred) begin
      ch_ctx = ch_ctx + 7'd1;
      ch_data = {64'(ch_ctx) * 64'h9e37_79b9_7f4a_7c15, 64'd0};
    end
  end

  // Hold rst_n low, then release it while clk is low
  task automatic reset_core();
    @(negedge clk);
    rst_n = 1'b0;
    released = 1'b0;
    repeat (8) @(negedge clk);
    messages = 0;
    install_edges.delete();
    first_ch_ready_edge = -1;
    first_ins_ready_edge = -1;
    first_ch_transfer_edge = -1;
    verdicts = 0;
    other_verdicts = 0;
    held_edges = 0;
    unexplained_holds = 0;
    hold_run = 0;
    longest_hold = 0;
    rst_n = 1'b1;
    released = 1'b1;
  endtask

  task automatic wait_to_edge(input int target);
    while (edge_number < target) @(negedge clk);
  endtask

  // Run the stream with or without ch_first and offer one install during it
  task automatic run_stream(input string name, input bit first);
    int offered_edge;
    int taken_edge;
    int messages_at_install;
    int held_before_install;
    int installs_before;

    $display("%s: reset with an install and a message held valid", name);
    ch_first = first;
    ch_ctx = 7'd0;
    ch_data = '0;
    ins_data = {64'h0000_00c0_ffee_0001, 256'h1};
    ins_valid = 1'b1;
    ch_valid = 1'b1;
    reset_core();

    // The first rise of ch_ready and ins_ready
    wait_to_edge(FIRST_READY_EDGE);
    ins_valid = 1'b0;
    $display("%s: ch_ready first high at edge %0d, ins_ready at edge %0d, install taken at edge %0d, first beat at edge %0d",
             name, first_ch_ready_edge, first_ins_ready_edge, install_edges.size() > 0 ? install_edges[0] : -1,
             first_ch_transfer_edge);
    if (first_ch_ready_edge != FIRST_READY_EDGE || first_ins_ready_edge != FIRST_READY_EDGE) begin
      $display("error: %s: ch_ready and ins_ready must first be high at edge %0d", name, FIRST_READY_EDGE);
      errors++;
    end
    if (install_edges.size() != 1 || install_edges[0] != FIRST_READY_EDGE || first_ch_transfer_edge != FIRST_READY_EDGE) begin
      $display("error: %s: the install and beat held through the reset must be taken at edge %0d", name,
               FIRST_READY_EDGE);
      errors++;
    end

    // Stream with no install until cycle INSTALL_CYCLE, counted from the first ready edge
    wait_to_edge(FIRST_READY_EDGE + INSTALL_CYCLE - 1);
    held_before_install = held_edges;
    messages_at_install = messages;
    $display("%s: %0d messages taken by cycle %0d, stream held at %0d edges", name, messages, INSTALL_CYCLE,
             held_before_install);
    if (held_before_install != 0) begin
      $display("error: %s: stream held with no install offered", name);
      errors++;
    end

    // Offer the install and keep it valid until it is taken
    installs_before = install_edges.size();
    ins_data = {64'h0000_00c0_ffee_0002, 256'h2};
    ins_valid = 1'b1;
    offered_edge = edge_number + 1;
    $display("%s: install offered from edge %0d", name, offered_edge);
    while (install_edges.size() == installs_before && edge_number < FIRST_READY_EDGE + STREAM_CYCLES) @(negedge clk);
    ins_valid = 1'b0;
    if (install_edges.size() == installs_before) begin
      $display("error: %s: install offered at edge %0d not taken by edge %0d, %0d messages taken meanwhile", name,
               offered_edge, edge_number, messages - messages_at_install);
      errors++;
    end else begin
      taken_edge = install_edges[installs_before];
      $display("%s: install taken at edge %0d, %0d edges after it was offered (bound %0d)", name, taken_edge,
               taken_edge - offered_edge, INSTALL_BOUND);
      if (taken_edge - offered_edge > INSTALL_BOUND) begin
        $display("error: %s: install wait beyond the bound", name);
        errors++;
      end
    end

    // The stream must go on after the install
    messages_at_install = messages;
    first_ch_transfer_edge = -1;
    wait_to_edge(FIRST_READY_EDGE + STREAM_CYCLES);
    $display("%s: %0d messages taken after the install, stream held at %0d edges in all, longest hold %0d edges (bound %0d)",
             name, messages - messages_at_install, held_edges, longest_hold, HOLD_BOUND);
    if (install_edges.size() > installs_before) begin
      $display("%s: first message after the install at edge %0d", name, first_ch_transfer_edge);
    end
    if (install_edges.size() > installs_before && messages - messages_at_install < 100) begin
      $display("error: %s: stream did not resume after the install", name);
      errors++;
    end
    if (longest_hold > HOLD_BOUND) begin
      $display("error: %s: stream held beyond the bound", name);
      errors++;
    end
    if (unexplained_holds != 0) begin
      $display("error: %s: %0d edges held with no install waiting for lookups", name, unexplained_holds);
      errors++;
    end

    // Stop the stream and drain the verdicts
    @(negedge clk);
    ch_valid = 1'b0;
    repeat (DRAIN_CYCLES) @(negedge clk);
    $display("%s: %0d messages, %0d verdicts, %0d not PROTOCOL", name, messages, verdicts, other_verdicts);
    if (first ? (verdicts != messages || other_verdicts != 0) : verdicts != 0) begin
      $display("error: %s: expected %0d PROTOCOL verdicts", name, first ? messages : 0);
      errors++;
    end
  endtask

  // Watchdog
  initial begin
    #(64'd2 * HALF_PERIOD * 40000);
    $display("error: install wait: watchdog");
    $finish;
  end

  initial begin
    run_stream("no ch_first", 1'b0);
    run_stream("ch_first", 1'b1);
    if (errors != 0) $display("install wait: %0d errors", errors);
    passed = errors == 0;
    $finish;
  end

  // Print the result as the last line
  final begin
    if (passed) $display("BENCH PASS");
    else $display("BENCH FAIL");
  end

endmodule
