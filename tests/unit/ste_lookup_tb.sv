// Identity lookup unit testbench
`timescale 1ns/1ps
module ste_lookup_tb;

  logic clk = 0;
  always #0.588 clk = ~clk;

  logic         rst = 1;
  logic         ins_valid = 0;
  logic         ins_ready;
  logic [319:0] ins_data = 0;
  logic         lk_valid = 0;
  logic         lk_ready;
  logic [63:0]  lk_identity = 0;
  logic [8:0]   lk_htag = 0;
  logic         lr_valid;
  logic         lr_hit;
  logic [1:0]   lr_where;
  logic [255:0] lr_secret;
  logic [8:0]   lr_htag;
  logic         init_done;

  int errors = 0;

  ste_lookup dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .ins_valid   (ins_valid),
    .ins_ready   (ins_ready),
    .ins_data    (ins_data),
    .lk_valid    (lk_valid),
    .lk_ready    (lk_ready),
    .lk_identity (lk_identity),
    .lk_htag     (lk_htag),
    .lr_valid    (lr_valid),
    .lr_hit      (lr_hit),
    .lr_where    (lr_where),
    .lr_secret   (lr_secret),
    .lr_htag     (lr_htag),
    .init_done   (init_done)
  );

  // Reference table, applied in transfer order with installs first
  logic         model_valid [2][256][2];
  logic [30:0]  model_tag [2][256][2];
  logic [255:0] model_secret [2][256][2];

  typedef struct {
    logic         hit;
    logic [1:0]   where;
    logic [255:0] secret;
    logic [8:0]   htag;
    int           cycle;
    logic [63:0]  identity;
  } expected_t;

  expected_t expected [$];
  int cycle = 0;
  int installs = 0;
  int lookups = 0;
  int hits = 0;
  int results = 0;
  int latency_min = 1000;
  int latency_max = 0;
  int latency_free_max = 0;
  bit contention = 0;
  int last_install_cycle = -100;
  int way_counts [2];

  task automatic model_clear();
    for (int bank = 0; bank < 2; bank++)
      for (int set = 0; set < 256; set++)
        for (int way = 0; way < 2; way++) model_valid[bank][set][way] = 0;
  endtask

  function automatic int model_install(input logic [63:0] identity, input logic [255:0] secret);
    int bank;
    int set;
    int way;
    bank = identity[0];
    set = identity[8:1];
    if (model_valid[bank][set][0] && model_tag[bank][set][0] == identity[39:9]) way = 0;
    else if (model_valid[bank][set][1] && model_tag[bank][set][1] == identity[39:9]) way = 1;
    else if (!model_valid[bank][set][0]) way = 0;
    else if (!model_valid[bank][set][1]) way = 1;
    else way = identity[40];
    model_valid[bank][set][way] = 1;
    model_tag[bank][set][way] = identity[39:9];
    model_secret[bank][set][way] = secret;
    return way;
  endfunction

  // Apply transfers at each edge, installs first
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      model_clear();
      expected.delete();
    end else begin
      if (ins_valid && ins_ready) begin
        way_counts[model_install(ins_data[319:256], ins_data[255:0])]++;
        installs++;
        last_install_cycle = cycle;
      end
      if (lk_valid && lk_ready) begin
        expected_t entry;
        int bank;
        int set;
        bank = lk_identity[0];
        set = lk_identity[8:1];
        entry.hit = 0;
        entry.where = 0;
        entry.secret = 0;
        for (int way = 1; way >= 0; way--) begin
          if (model_valid[bank][set][way] && model_tag[bank][set][way] == lk_identity[39:9]) begin
            entry.hit = 1;
            entry.where = {way[0], lk_identity[0]};
            entry.secret = model_secret[bank][set][way];
          end
        end
        entry.htag = lk_htag;
        entry.cycle = cycle;
        entry.identity = lk_identity;
        expected.push_back(entry);
        lookups++;
      end
    end
  end

  // Check results in order and measure the latency
  always @(posedge clk) begin
    if (!rst && lr_valid) begin
      expected_t entry;
      int latency;
      if (expected.size() == 0) begin
        $display("lookup: result without a lookup at cycle %0d", cycle);
        errors++;
      end else begin
        entry = expected.pop_front();
        results++;
        latency = cycle - entry.cycle;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (entry.cycle - last_install_cycle > 4 && latency > latency_free_max) latency_free_max = latency;
        if (lr_hit) hits++;
        if (lr_hit !== entry.hit || lr_htag !== entry.htag
            || (entry.hit && (lr_where !== entry.where || lr_secret !== entry.secret))) begin
          $display("lookup: identity %h: hit %0d where %0d htag %0d secret %h, expected hit %0d where %0d htag %0d secret %h",
                   entry.identity, lr_hit, lr_where, lr_htag, lr_secret[31:0], entry.hit, entry.where, entry.htag,
                   entry.secret[31:0]);
          errors++;
        end
      end
    end
  end

  // Ready as seen at the last edge
  logic ins_ready_sampled;
  logic lk_ready_sampled;
  always @(posedge clk) begin
    ins_ready_sampled <= ins_ready;
    lk_ready_sampled <= lk_ready;
  end

  // Drivers, changed away from the clock edge
  task automatic wait_edge();
    @(posedge clk);
    #0.2;
  endtask

  task automatic install(input logic [63:0] identity, input logic [255:0] secret);
    ins_valid = 1;
    ins_data = {identity, secret};
    do wait_edge(); while (!(ins_valid && ins_ready_sampled));
    ins_valid = 0;
    ins_data = {8{$urandom}};
  endtask

  task automatic lookup(input logic [63:0] identity, input logic [8:0] htag);
    lk_valid = 1;
    lk_identity = identity;
    lk_htag = htag;
    do wait_edge(); while (!(lk_valid && lk_ready_sampled));
    lk_valid = 0;
    lk_identity = {$urandom, $urandom};
  endtask

  task automatic install_and_lookup(input logic [63:0] install_identity, input logic [255:0] secret,
                                    input logic [63:0] lookup_identity, input logic [8:0] htag);
    // Wait until both can transfer in one cycle, then offer both
    while (!(ins_ready && lk_ready)) wait_edge();
    ins_valid = 1;
    ins_data = {install_identity, secret};
    lk_valid = 1;
    lk_identity = lookup_identity;
    lk_htag = htag;
    wait_edge();
    if (!(ins_ready_sampled && lk_ready_sampled)) begin
      $display("lookup: install and lookup not taken together");
      errors++;
    end
    ins_valid = 0;
    lk_valid = 0;
  endtask

  task automatic drain();
    repeat (12) wait_edge();
    if (expected.size() != 0) begin
      $display("lookup: %0d lookups unanswered", expected.size());
      errors++;
      expected.delete();
    end
  endtask

  function automatic logic [255:0] random_secret();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [63:0] make_identity(input int bank, input int set, input logic [30:0] tag,
                                                input logic [23:0] upper);
    return {upper, tag, 8'(set), 1'(bank)};
  endfunction

  task automatic reset_and_walk();
    int edges;
    rst = 1;
    repeat (4) wait_edge();
    rst = 0;
    edges = 0;
    while (!init_done) begin
      if (ins_ready || lk_ready) begin
        $display("lookup: ready during the walk");
        errors++;
      end
      wait_edge();
      edges++;
    end
    $display("lookup: init_done %0d edges after reset", edges);
    if (edges != 256) begin
      $display("lookup: walk took %0d edges, expected 256", edges);
      errors++;
    end
    if (!ins_ready || !lk_ready) begin
      $display("lookup: not ready after the walk");
      errors++;
    end
  endtask

  initial begin
    logic [63:0] id_a;
    logic [63:0] id_b;
    logic [63:0] id_c;
    logic [255:0] secret_a;
    $display("lookup: start");
    model_clear();
    reset_and_walk();

    $display("lookup: misses on an empty table");
    for (int i = 0; i < 20; i++) lookup({$urandom, $urandom}, 9'(i));
    drain();

    $display("lookup: hits");
    for (int i = 0; i < 40; i++) install(make_identity(i % 2, i * 7, 31'($urandom), 24'($urandom)), random_secret());
    repeat (4) wait_edge();
    for (int i = 0; i < 40; i++) begin
      logic [63:0] identity;
      identity = make_identity(i % 2, i * 7, model_tag[i % 2][(i * 7) % 256][0], 24'($urandom));
      lookup(identity, 9'(i));
      repeat (6) wait_edge();
    end
    drain();

    $display("lookup: near matches");
    id_a = make_identity(1, 251, 31'h2aaa5555, 24'h123456);
    secret_a = random_secret();
    install(id_a, secret_a);
    repeat (4) wait_edge();
    lookup({24'hfedcba, id_a[39:0]}, 9'd1);
    lookup({id_a[63:40], id_a[39:0] ^ 40'h0000000200}, 9'd2);
    lookup({id_a[63:40], id_a[39:0] ^ 40'h8000000000}, 9'd3);
    for (int bit_index = 9; bit_index < 40; bit_index++) lookup(id_a ^ (64'd1 << bit_index), 9'(bit_index));
    lookup(id_a ^ 64'd1, 9'd4);
    lookup(id_a ^ 64'd2, 9'd5);
    lookup(id_a ^ (64'd1 << 40), 9'd6);
    lookup(id_a ^ (64'd1 << 63), 9'd7);
    drain();

    $display("lookup: near-matching installs share a set");
    for (int bit_index = 9; bit_index < 40; bit_index += 5) begin
      int set;
      set = 20 + bit_index;
      id_a = make_identity(bit_index % 2, set, 31'($urandom), 24'($urandom));
      id_b = id_a ^ (64'd1 << (bit_index == 39 ? 39 : bit_index));
      install(id_a, random_secret());
      install(id_b, random_secret());
      lookup(id_a, 9'd40);
      lookup(id_b, 9'd41);
    end
    id_a = make_identity(0, 60, 31'($urandom), 24'($urandom));
    install(id_a, random_secret());
    install(id_a ^ (64'd1 << 39), random_secret());
    lookup(id_a, 9'd42);
    lookup(id_a ^ (64'd1 << 39), 9'd43);
    drain();

    $display("lookup: replace a live entry");
    install({24'h000001, id_a[39:0]}, random_secret());
    lookup(id_a, 9'd8);
    drain();
    if (model_valid[1][251][1]) begin
      $display("lookup: replace took a second way");
      errors++;
    end

    $display("lookup: both ways full, way from bit 40");
    for (int round = 0; round < 16; round++) begin
      int set;
      set = 100 + round;
      id_a = make_identity(round % 2, set, 31'($urandom), 24'($urandom));
      id_b = make_identity(round % 2, set, 31'($urandom), 24'($urandom));
      id_c = make_identity(round % 2, set, 31'($urandom), 24'($urandom));
      id_c[40] = round[2];
      install(id_a, random_secret());
      install(id_b, random_secret());
      install(id_c, random_secret());
      lookup(id_a, 9'd10);
      lookup(id_b, 9'd11);
      lookup(id_c, 9'd12);
    end
    drain();

    $display("lookup: install and lookup in the same cycle on one set");
    for (int round = 0; round < 16; round++) begin
      id_a = make_identity(round % 2, 150 + round, 31'($urandom), 24'($urandom));
      install_and_lookup(id_a, random_secret(), id_a, 9'(round));
      id_b = make_identity(round % 2, 150 + round, 31'($urandom), 24'($urandom));
      install_and_lookup(id_b, random_secret(), id_b, 9'(round));
      install_and_lookup(id_a, random_secret(), id_a, 9'(round));
    end
    drain();

    $display("lookup: two installs to one set back to back");
    for (int round = 0; round < 16; round++) begin
      id_a = make_identity(round % 2, 200 + round, 31'($urandom), 24'($urandom));
      id_b = make_identity(round % 2, 200 + round, 31'($urandom), 24'($urandom));
      ins_valid = 1;
      ins_data = {id_a, random_secret()};
      do wait_edge(); while (!ins_ready_sampled);
      ins_data = {id_b, random_secret()};
      do wait_edge(); while (!ins_ready_sampled);
      ins_valid = 0;
      lookup(id_a, 9'd20);
      lookup(id_b, 9'd21);
    end
    drain();

    $display("lookup: random traffic on a few sets");
    fork
      begin
        for (int i = 0; i < 3000; i++) begin
          ins_valid = ($urandom % 3) == 0;
          ins_data = {make_identity($urandom % 2, $urandom % 4, 31'($urandom % 6), 24'($urandom)), random_secret()};
          ins_data[296] = $urandom;
          wait_edge();
        end
        ins_valid = 0;
      end
      begin
        for (int i = 0; i < 3000; i++) begin
          lk_valid = ($urandom % 2) == 0;
          lk_identity = make_identity($urandom % 2, $urandom % 4, 31'($urandom % 6), 24'($urandom));
          lk_htag = 9'($urandom);
          wait_edge();
        end
        lk_valid = 0;
      end
    join
    drain();

    $display("lookup: reset in mid-traffic clears the table");
    fork
      begin
        for (int i = 0; i < 50; i++) begin
          ins_valid = 1;
          ins_data = {make_identity($urandom % 2, $urandom % 4, 31'($urandom % 6), 24'($urandom)), random_secret()};
          lk_valid = 1;
          lk_identity = make_identity($urandom % 2, $urandom % 4, 31'($urandom % 6), 24'($urandom));
          wait_edge();
        end
      end
    join
    ins_valid = 0;
    lk_valid = 0;
    reset_and_walk();
    for (int set = 0; set < 4; set++)
      for (int tag = 0; tag < 6; tag++) lookup(make_identity(set % 2, set, 31'(tag), 24'd0), 9'd30);
    drain();

    $display("lookup: %0d installs (%0d way 0, %0d way 1), %0d lookups, %0d results, %0d hits",
             installs, way_counts[0], way_counts[1], lookups, results, hits);
    $display("lookup: request to registered hit %0d to %0d cycles, at most %0d without contention",
             latency_min, latency_max, latency_free_max);
    if (latency_free_max > 4) begin
      $display("lookup: latency without contention over four cycles");
      errors++;
    end
    if (errors != 0) $error("lookup: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $error("lookup: watchdog expired");
    $finish;
  end

  // Print the verdict as the last line
  final begin
    if (errors == 0 && results > 1000) $display("BENCH PASS");
    else $display("BENCH FAIL");
  end

endmodule
