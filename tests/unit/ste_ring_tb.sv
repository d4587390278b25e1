// Register ring unit testbench
`timescale 1ns/1ps
module ste_ring_tb;

  localparam int SHA_ENGINES = 4;
  localparam logic [1:0] OK = 2'd0;
  localparam logic [1:0] NOT_READY = 2'd1;
  localparam logic [1:0] BAD_ADDRESS = 2'd2;
  localparam int WALK_CYCLES = 256;

  // Clocks at their real periods, ring clock at an odd phase
  logic clk = 0;
  logic ring_clk = 0;
  always #0.588 clk = ~clk;
  initial begin
    #3.718;
    forever #5 ring_clk = ~ring_clk;
  end

  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic rst;
  logic ring_rst;

  logic        ring_in_valid = 0;
  logic [15:0] ring_in = 0;
  logic        ring_out_valid;
  logic [15:0] ring_out;
  logic        core_ready;

  logic        access_valid;
  logic        access_idle;
  logic        access_write;
  logic [15:0] access_address;
  logic [15:0] access_wdata;
  logic        access_cancel;
  logic        access_done;
  logic [15:0] access_rdata;
  logic [1:0]  access_status;

  logic        reg_valid;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_done;
  logic [15:0] reg_rdata;
  logic [1:0]  reg_status;

  logic         key_wr_valid;
  logic         key_wr_ready = 0;
  logic [5:0]   key_wr_slot;
  logic         key_wr_set_valid;
  logic [511:0] key_wr_data;
  logic         vd_fire = 0;
  logic         vd_accept = 0;

  int errors = 0;
  int old_answered = 0;
  int old_performed = 0;
  int old_not_ready = 0;

  ste_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .reset       (rst)
  );

  ste_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_n_pin (ring_rst_n),
    .reset       (ring_rst)
  );

  ste_ring_node #(.SHA_ENGINES(SHA_ENGINES)) u_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in        (ring_in),
    .ring_out_valid (ring_out_valid),
    .ring_out       (ring_out),
    .core_ready     (core_ready),
    .access_valid   (access_valid),
    .access_idle    (access_idle),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_cancel  (access_cancel),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_status  (access_status)
  );

  ste_ring_cdc u_cdc (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .access_valid   (access_valid),
    .access_idle    (access_idle),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_cancel  (access_cancel),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_status  (access_status),
    .clk            (clk),
    .rst            (rst),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .reg_status     (reg_status)
  );

  ste_regs u_regs (
    .clk              (clk),
    .rst              (rst),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_done         (reg_done),
    .reg_rdata        (reg_rdata),
    .reg_status       (reg_status),
    .key_wr_valid     (key_wr_valid),
    .key_wr_ready     (key_wr_ready),
    .key_wr_slot      (key_wr_slot),
    .key_wr_set_valid (key_wr_set_valid),
    .key_wr_data      (key_wr_data),
    .vd_fire          (vd_fire),
    .vd_accept        (vd_accept)
  );

  // Core stand-in: ready after a walk that follows the reset
  int walk_count = 0;
  always @(posedge clk) begin
    if (rst) begin
      walk_count <= 0;
      core_ready <= 1'b0;
    end else if (walk_count < WALK_CYCLES) begin
      walk_count <= walk_count + 1;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // Ticket lane stand-in: take key writes after a delay, sometimes longer than a ring reset
  int key_writes = 0;
  int key_delay = 0;
  logic [5:0]   last_key_slot;
  logic         last_key_set_valid;
  logic [511:0] last_key_data;
  realtime      last_key_time;

  function automatic int pick_key_delay();
    case ($urandom % 4)
      0: pick_key_delay = $urandom % 4;
      1: pick_key_delay = 10 + $urandom % 30;
      2: pick_key_delay = 100 + $urandom % 200;
      default: pick_key_delay = 500 + $urandom % 400;
    endcase
  endfunction

  always @(posedge clk) begin
    if (!rst && key_wr_valid && key_wr_ready) begin
      key_writes++;
      last_key_slot = key_wr_slot;
      last_key_set_valid = key_wr_set_valid;
      last_key_data = key_wr_data;
      last_key_time = $realtime;
    end
    if (rst || (key_wr_valid && key_wr_ready)) begin
      key_wr_ready <= 1'b0;
      key_delay = pick_key_delay();
    end else if (key_delay > 0) begin
      key_wr_ready <= 1'b0;
      key_delay--;
    end else begin
      key_wr_ready <= 1'b1;
    end
  end

  // Verdict stand-in: random verdict pulses while enabled
  bit   verdicts_on = 0;
  int   verdict_model = 0;
  int   accept_model = 0;
  always @(posedge clk) begin
    if (rst) begin
      verdict_model = 0;
      accept_model = 0;
    end else if (vd_fire) begin
      verdict_model++;
      if (vd_accept) accept_model++;
    end
    vd_fire <= verdicts_on && ($urandom % 3) == 0;
    vd_accept <= ($urandom % 2) == 0;
  end

  // Ring cycle counter and flit driver
  int ring_cycle = 0;
  logic [16:0] tx_queue [$];
  int tx_head_cycle [$];
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  always @(posedge ring_clk) begin
    #1;
    if (tx_queue.size() != 0) begin
      {ring_in_valid, ring_in} = tx_queue.pop_front();
    end else begin
      ring_in_valid = 1'b0;
      ring_in = 16'($urandom);
    end
  end

  // Collect packets leaving the node
  typedef struct {
    logic [15:0] flit [3];
    int          cycle;
  } packet_t;

  packet_t     rx_packets [$];
  logic [15:0] rx_partial [$];
  int          rx_partial_cycle;
  int          rx_cut = 0;
  int          ring_reset_cycle = -100;
  always @(posedge ring_clk) begin
    if (ring_rst) ring_reset_cycle = ring_cycle;
    if (ring_out_valid) begin
      if (rx_partial.size() == 0) rx_partial_cycle = ring_cycle;
      rx_partial.push_back(ring_out);
      if (rx_partial.size() == 3) begin
        packet_t packet;
        packet.flit[0] = rx_partial[0];
        packet.flit[1] = rx_partial[1];
        packet.flit[2] = rx_partial[2];
        packet.cycle = rx_partial_cycle;
        rx_packets.push_back(packet);
        rx_partial.delete();
      end
    end else if (rx_partial.size() != 0) begin
      if (ring_cycle - ring_reset_cycle <= 2) begin
        rx_cut++;
      end else begin
        $display("ring: packet cut without a reset at ring cycle %0d", ring_cycle);
        errors++;
      end
      rx_partial.delete();
    end
  end

  // Log every access that reaches the register file
  typedef struct {
    logic        write;
    logic [15:0] address;
    logic [15:0] wdata;
    int          performed;
  } request_t;

  request_t    requests [$];
  logic [15:0] stage_model [32];
  logic [15:0] commit_model = 0;
  bit          commit_open = 0;
  int          commit_writes = 0;
  always @(posedge clk) begin
    if (!rst && reg_valid) begin
      int found;
      found = -1;
      foreach (requests[i]) begin
        if (requests[i].write == reg_write && requests[i].address == reg_addr && requests[i].wdata == reg_wdata) begin
          found = i;
        end
      end
      if (found < 0) begin
        $display("ring: access %0d %h %h reached the registers but was never sent", reg_write, reg_addr, reg_wdata);
        errors++;
      end else if (requests[found].performed != 0) begin
        $display("ring: access %0d %h %h performed twice", reg_write, reg_addr, reg_wdata);
        errors++;
      end else begin
        requests[found].performed = 1;
      end
      if (reg_write && reg_addr[15:5] == 11'h008) stage_model[reg_addr[4:0]] = reg_wdata;
      if (reg_write && reg_addr == 16'h0120) begin
        commit_model = {7'd0, reg_wdata[8], 2'd0, reg_wdata[5:0]};
        commit_open = 1;
        commit_writes = key_writes;
      end
    end
    // A commit answers only once the slot is written
    if (!rst && reg_done && commit_open) begin
      if (key_writes == commit_writes) begin
        $display("ring: KEY_COMMIT done before the slot was written");
        errors++;
      end
      commit_open = 0;
    end
    if (rst) begin
      commit_model = 0;
      commit_open = 0;
    end
  end

  // Send a request packet
  int unsigned next_tag = 0;
  int unsigned next_unique = 1;
  task automatic send_request(input bit write, input logic [15:0] address, input logic [15:0] wdata,
                              input logic [5:0] hops, output logic [7:0] tag);
    request_t request;
    tag = 8'(next_tag);
    next_tag++;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.performed = 0;
    if (hops == 0) requests.push_back(request);
    tx_queue.push_back({1'b1, 1'b1, write, hops, tag});
    tx_queue.push_back({1'b1, address});
    tx_queue.push_back({1'b1, wdata});
  endtask

  // Wait for the response with a tag and check it
  task automatic expect_response(input logic [7:0] tag, input bit write, input logic [15:0] address,
                                 input logic [1:0] status, input logic [15:0] data, input string what);
    int waited;
    int found;
    waited = 0;
    found = -1;
    while (found < 0 && waited < 3000) begin
      @(posedge ring_clk);
      waited++;
      foreach (rx_packets[i]) begin
        if (found < 0 && !rx_packets[i].flit[0][15] && rx_packets[i].flit[0][7:0] == tag) found = i;
      end
    end
    if (found < 0) begin
      $display("ring: %s: no response for tag %0d", what, tag);
      errors++;
    end else begin
      packet_t packet;
      packet = rx_packets[found];
      rx_packets.delete(found);
      if (packet.flit[0] !== {1'b0, write, 4'd0, status, tag} || packet.flit[1] !== address
          || packet.flit[2] !== data) begin
        $display("ring: %s: response %h %h %h, expected %h %h %h", what,
                 packet.flit[0], packet.flit[1], packet.flit[2],
                 {1'b0, write, 4'd0, status, tag}, address, data);
        errors++;
      end
    end
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [15:0] wdata,
                        input logic [1:0] status, input logic [15:0] data, input string what);
    logic [7:0] tag;
    send_request(write, address, wdata, 6'd0, tag);
    expect_response(tag, write, address, status, write || status != OK ? 16'd0 : data, what);
  endtask

  // Check that nothing else left the node
  task automatic expect_quiet(input string what);
    repeat (20) @(posedge ring_clk);
    if (rx_packets.size() != 0) begin
      $display("ring: %s: %0d unexpected packets, first %h %h %h", what, rx_packets.size(),
               rx_packets[0].flit[0], rx_packets[0].flit[1], rx_packets[0].flit[2]);
      errors++;
      rx_packets.delete();
    end
  endtask

  function automatic logic [15:0] unique_value();
    unique_value = 16'(next_unique);
    next_unique++;
  endfunction

  // Wait until the core side reads as ready
  task automatic wait_core_ready();
    while (!core_ready) @(posedge clk);
    repeat (3) @(posedge ring_clk);
  endtask

  // Release the ring reset and present a packet at the third edge after it
  task automatic pulse_ring_reset(input realtime offset);
    #(offset);
    ring_rst_n = 0;
    tx_queue.delete();
    #40;
    ring_rst_n = 1;
    @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  task automatic pulse_core_reset(input realtime offset, input realtime length);
    #(offset);
    rst_n = 0;
    #(length);
    rst_n = 1;
  endtask

  // Tests
  task automatic test_local_registers();
    $display("ring: local registers");
    access(0, 16'h0000, unique_value(), OK, 16'h5354, "ID");
    access(0, 16'h0001, unique_value(), OK, {8'd64, 4'd2, 4'(SHA_ENGINES)}, "CAPABILITY");
    access(0, 16'h0002, unique_value(), OK, 16'h0001, "STATUS");
    access(1, 16'h0000, unique_value(), OK, 16'h0000, "ID write");
    access(0, 16'h0000, unique_value(), OK, 16'h5354, "ID after write");
    expect_quiet("local registers");
  endtask

  task automatic test_key_stage();
    logic [15:0] words [32];
    $display("ring: key stage");
    for (int i = 0; i < 32; i++) begin
      words[i] = 16'($urandom);
      access(1, 16'h0100 + 16'(i), words[i], OK, 16'h0000, "KEY_STAGE write");
    end
    for (int i = 31; i >= 0; i--) begin
      access(0, 16'h0100 + 16'(i), unique_value(), OK, words[i], "KEY_STAGE read");
    end
    expect_quiet("key stage");
  endtask

  task automatic test_key_commit();
    logic [15:0] value;
    logic [511:0] staged;
    int writes_before;
    logic [7:0] tag;
    $display("ring: key commit");
    for (int i = 0; i < 32; i++) staged[511 - 16 * i -: 16] = stage_model[i];
    for (int round = 0; round < 8; round++) begin
      value = unique_value();
      writes_before = key_writes;
      send_request(1, 16'h0120, value, 6'd0, tag);
      expect_response(tag, 1, 16'h0120, OK, 16'h0000, "KEY_COMMIT write");
      if (key_writes != writes_before + 1 || last_key_slot != value[5:0]
          || last_key_set_valid != value[8] || last_key_data != staged) begin
        $display("ring: KEY_COMMIT wrote %0d times, slot %0d valid %0d", key_writes - writes_before,
                 last_key_slot, last_key_set_valid);
        errors++;
      end
      if (last_key_time >= $realtime) begin
        $display("ring: KEY_COMMIT answered before the slot was written");
        errors++;
      end
      access(0, 16'h0120, unique_value(), OK, {7'd0, value[8], 2'd0, value[5:0]}, "KEY_COMMIT read");
    end
    expect_quiet("key commit");
  endtask

  task automatic test_counters();
    logic [7:0] tag;
    int low;
    int high;
    $display("ring: verdict counters");
    verdicts_on = 1;
    for (int round = 0; round < 10; round++) begin
      for (int which = 0; which < 2; which++) begin
        int waited;
        int found;
        low = which == 0 ? verdict_model : accept_model;
        send_request(0, 16'h0010 + 16'(which), unique_value(), 6'd0, tag);
        found = -1;
        waited = 0;
        while (found < 0 && waited < 3000) begin
          @(posedge ring_clk);
          waited++;
          foreach (rx_packets[i]) if (rx_packets[i].flit[0][7:0] == tag && !rx_packets[i].flit[0][15]) found = i;
        end
        high = which == 0 ? verdict_model : accept_model;
        if (found < 0) begin
          $display("ring: counter read lost");
          errors++;
        end else begin
          if (rx_packets[found].flit[0][9:8] != OK || int'(rx_packets[found].flit[2]) < low
              || int'(rx_packets[found].flit[2]) > high) begin
            $display("ring: counter %0d read %0d, expected %0d to %0d", which, rx_packets[found].flit[2], low, high);
            errors++;
          end
          rx_packets.delete(found);
        end
        repeat ($urandom % 20) @(posedge ring_clk);
      end
    end
    verdicts_on = 0;
    expect_quiet("counters");
  endtask

  task automatic test_bad_address();
    logic [15:0] addresses [10] = '{16'h0003, 16'h0004, 16'h000f, 16'h0012, 16'h00ff, 16'h0121,
                                    16'h0140, 16'h1000, 16'h8000, 16'hffff};
    $display("ring: bad addresses");
    foreach (addresses[i]) begin
      access(0, addresses[i], unique_value(), BAD_ADDRESS, 16'h0000, "bad read");
      access(1, addresses[i], unique_value(), BAD_ADDRESS, 16'h0000, "bad write");
    end
    expect_quiet("bad addresses");
  endtask

  task automatic test_forwarding();
    logic [15:0] sent [$];
    int sent_cycle [$];
    int checked;
    $display("ring: forwarding");
    // Drive packets for other nodes and responses back to back and spaced
    for (int i = 0; i < 200; i++) begin
      logic [15:0] head;
      logic [15:0] flit1;
      logic [15:0] flit2;
      flit1 = 16'($urandom);
      flit2 = 16'($urandom);
      if ($urandom % 3 == 0) begin
        head = {1'b0, 15'($urandom)};
      end else begin
        head = {1'b1, 1'($urandom), 6'(1 + $urandom % 63), 8'($urandom)};
      end
      @(posedge ring_clk);
      tx_queue.push_back({1'b1, head});
      tx_queue.push_back({1'b1, flit1});
      tx_queue.push_back({1'b1, flit2});
      // The packet head is sampled one edge after the driver takes it
      sent_cycle.push_back(ring_cycle + 1);
      sent.push_back(head[15] ? {head[15:14], head[13:8] - 6'd1, head[7:0]} : head);
      sent.push_back(flit1);
      sent.push_back(flit2);
      repeat (2) @(posedge ring_clk);
      repeat ($urandom % 3) @(posedge ring_clk);
    end
    repeat (10) @(posedge ring_clk);
    checked = 0;
    while (sent_cycle.size() != 0) begin
      int cycle;
      cycle = sent_cycle.pop_front();
      if (rx_packets.size() == 0) begin
        $display("ring: forwarded packet missing");
        errors++;
        break;
      end
      if (rx_packets[0].flit[0] !== sent[0] || rx_packets[0].flit[1] !== sent[1]
          || rx_packets[0].flit[2] !== sent[2] || rx_packets[0].cycle != cycle + 1) begin
        $display("ring: forwarded %h %h %h at %0d, expected %h %h %h at %0d", rx_packets[0].flit[0],
                 rx_packets[0].flit[1], rx_packets[0].flit[2], rx_packets[0].cycle, sent[0], sent[1], sent[2], cycle + 1);
        errors++;
      end
      void'(rx_packets.pop_front());
      repeat (3) void'(sent.pop_front());
      checked++;
    end
    $display("ring: %0d forwarded packets checked", checked);
    expect_quiet("forwarding");
  endtask

  task automatic test_core_reset_held();
    logic [15:0] value;
    $display("ring: core reset held");
    rst_n = 0;
    repeat (4) @(posedge ring_clk);
    access(0, 16'h0002, unique_value(), OK, 16'h0000, "STATUS in core reset");
    access(0, 16'h0010, unique_value(), NOT_READY, 16'h0000, "VERDICTS in core reset");
    access(1, 16'h0105, unique_value(), NOT_READY, 16'h0000, "KEY_STAGE write in core reset");
    access(1, 16'h0120, unique_value(), NOT_READY, 16'h0000, "KEY_COMMIT in core reset");
    access(0, 16'h0000, unique_value(), OK, 16'h5354, "ID in core reset");
    access(0, 16'h0200, unique_value(), BAD_ADDRESS, 16'h0000, "bad address in core reset");
    rst_n = 1;
    repeat (4) @(posedge ring_clk);
    access(0, 16'h0011, unique_value(), NOT_READY, 16'h0000, "ACCEPTS in the walk");
    access(0, 16'h0002, unique_value(), OK, 16'h0000, "STATUS in the walk");
    wait_core_ready();
    access(0, 16'h0002, unique_value(), OK, 16'h0001, "STATUS after the walk");
    access(0, 16'h0120, unique_value(), OK, 16'h0000, "KEY_COMMIT after core reset");
    value = unique_value();
    access(1, 16'h0107, value, OK, 16'h0000, "KEY_STAGE write after core reset");
    access(0, 16'h0107, unique_value(), OK, value, "KEY_STAGE read after core reset");
    expect_quiet("core reset held");
  endtask

  // Start a core access and reset the ring at a given ring cycle of it
  task automatic test_ring_reset_at(input int cycle, input bit commit);
    logic [7:0] tag;
    logic [15:0] value;
    logic [15:0] address;
    int start_cycle;
    logic [15:0] old_value;
    address = commit ? 16'h0120 : 16'h0100 + 16'(cycle % 32);
    old_value = unique_value();
    send_request(1, address, old_value, 6'd0, tag);
    start_cycle = ring_cycle;
    while (ring_cycle < start_cycle + cycle) @(posedge ring_clk);
    pulse_ring_reset(1.0 + 0.37 * (cycle % 9));
    // First allowed edge for the next packet
    value = unique_value();
    address = 16'h0100 + 16'((cycle + 5) % 32);
    access(1, address, value, OK, 16'h0000, $sformatf("write after ring reset at cycle %0d", cycle));
    access(0, address, unique_value(), OK, value, $sformatf("read after ring reset at cycle %0d", cycle));
    repeat (10) @(posedge ring_clk);
    foreach (requests[i]) begin
      if (requests[i].address == 16'h0120 && requests[i].wdata == old_value && requests[i].performed != 0) old_performed++;
      if (requests[i].address[15:5] == 11'h008 && requests[i].wdata == old_value && requests[i].performed != 0) old_performed++;
    end
    foreach (rx_packets[i]) begin
      if (rx_packets[i].flit[0][7:0] == tag) begin
        old_answered++;
        // A response that left before the reset is a whole packet, checked here
        if (rx_packets[i].flit[0] !== {1'b0, 1'b1, 6'd0, tag}) begin
          $display("ring: old response %h after ring reset at cycle %0d", rx_packets[i].flit[0], cycle);
          errors++;
        end
      end
    end
    rx_packets.delete();
  endtask

  task automatic test_ring_resets();
    $display("ring: ring reset at each cycle of a transfer");
    for (int commit = 0; commit < 2; commit++) begin
      for (int cycle = 0; cycle < 24; cycle++) begin
        test_ring_reset_at(cycle, commit[0]);
      end
    end
    $display("ring: %0d of 48 reset accesses performed, %0d answered before the reset", old_performed, old_answered);
    expect_quiet("ring resets");
  endtask

  // Start a core access and reset the core at a given clk cycle of it
  task automatic test_core_reset_at(input int cycle, input bit commit, input realtime length);
    logic [7:0] tag;
    logic [15:0] value;
    logic [15:0] address;
    int found;
    int waited;
    address = commit ? 16'h0120 : 16'h0100 + 16'(cycle % 32);
    send_request(1, address, unique_value(), 6'd0, tag);
    @(posedge ring_clk);
    repeat (cycle) @(posedge clk);
    pulse_core_reset(0.2 + 0.013 * (cycle % 37), length);
    // Exactly one answer, OK or NOT_READY
    found = -1;
    waited = 0;
    while (found < 0 && waited < 200) begin
      @(posedge ring_clk);
      waited++;
      foreach (rx_packets[i]) if (rx_packets[i].flit[0][7:0] == tag && !rx_packets[i].flit[0][15]) found = i;
    end
    if (found < 0) begin
      $display("ring: no answer to an access reset at clk cycle %0d", cycle);
      errors++;
    end else begin
      if (rx_packets[found].flit[0][13:8] == NOT_READY) old_not_ready++;
      if (rx_packets[found].flit[0][13:8] != OK && rx_packets[found].flit[0][13:8] != NOT_READY) begin
        $display("ring: answer %h to an access reset at clk cycle %0d", rx_packets[found].flit[0], cycle);
        errors++;
      end
      rx_packets.delete(found);
    end
    access(0, 16'h0011, unique_value(), NOT_READY, 16'h0000, $sformatf("read in the walk, reset at %0d", cycle));
    // First ring edge after the core is ready
    while (!core_ready) @(posedge clk);
    @(posedge ring_clk);
    value = unique_value();
    address = 16'h0100 + 16'((cycle + 3) % 32);
    access(1, address, value, OK, 16'h0000, $sformatf("write after core reset at %0d", cycle));
    access(0, address, unique_value(), OK, value, $sformatf("read after core reset at %0d", cycle));
    expect_quiet($sformatf("core reset at %0d", cycle));
  endtask

  task automatic test_core_resets();
    $display("ring: core reset at each cycle of a transfer");
    for (int commit = 0; commit < 2; commit++) begin
      for (int cycle = 0; cycle < 160; cycle++) begin
        test_core_reset_at(cycle, commit[0], 40.0);
      end
    end
    $display("ring: %0d of 320 accesses cut by a core reset answered NOT_READY", old_not_ready);
  endtask

  // Reset the core for less than the minimum, one or two clk edges, and still expect one answer
  task automatic test_short_core_resets();
    $display("ring: short core reset at each cycle of a transfer");
    old_not_ready = 0;
    for (int commit = 0; commit < 2; commit++) begin
      for (int cycle = 0; cycle < 160; cycle += 2) begin
        test_core_reset_at(cycle, commit[0], 1.5);
      end
    end
    $display("ring: %0d of 160 accesses cut by a short core reset answered NOT_READY", old_not_ready);
  endtask

  task automatic test_both_resets();
    $display("ring: both resets together");
    for (int cycle = 0; cycle < 20; cycle++) begin
      logic [7:0] tag;
      logic [15:0] value;
      send_request(1, 16'h0120, unique_value(), 6'd0, tag);
      repeat (cycle) @(posedge ring_clk);
      #(1.3);
      rst_n = 0;
      ring_rst_n = 0;
      tx_queue.delete();
      #40;
      rst_n = 1;
      ring_rst_n = 1;
      rx_packets.delete();
      wait_core_ready();
      access(0, 16'h0120, unique_value(), OK, 16'h0000, "KEY_COMMIT after both resets");
      value = unique_value();
      access(1, 16'h0110, value, OK, 16'h0000, "write after both resets");
      access(0, 16'h0110, unique_value(), OK, value, "read after both resets");
      expect_quiet("both resets");
    end
  endtask

  // Watchdog
  initial begin
    #20ms;
    $display("ring: watchdog expired");
    $error("ring: watchdog expired");
    $finish;
  end

  initial begin
    $display("ring: start");
    foreach (stage_model[i]) stage_model[i] = 16'hxxxx;
    #50;
    ring_rst_n = 1;
    rst_n = 1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    // First flit at the third edge after the ring reset
    access(0, 16'h0000, unique_value(), OK, 16'h5354, "ID at the first allowed edge");
    wait_core_ready();
    test_local_registers();
    test_key_stage();
    test_key_commit();
    test_counters();
    test_bad_address();
    test_forwarding();
    test_core_reset_held();
    test_ring_resets();
    test_core_resets();
    test_short_core_resets();
    test_both_resets();
    $display("ring: %0d accesses sent, %0d packets cut by resets, %0d key writes, %0d errors",
             next_tag, rx_cut, key_writes, errors);
    if (errors != 0) $error("ring: %0d errors", errors);
    $finish;
  end

  // Print the verdict as the last line
  final begin
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
  end

endmodule
