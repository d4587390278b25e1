// SHA-256 engine unit testbench
`timescale 1ns/1ps
module sha_engine_tb;

  localparam int TAG_W = 12;
  localparam int KIND_PLAIN = 0;
  localparam int KIND_HMAC = 1;
  localparam int KIND_ZERO_KEY = 2;

  typedef struct {
    string        name;
    int           kind;
    logic [255:0] key;
    int           blocks;
    logic [511:0] block [3];
    logic [255:0] expected;
    int           tag;
  } job_t;

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic               job_valid = 1'b0;
  logic               job_ready;
  logic               job_hmac = 1'b0;
  logic               job_zero_key = 1'b0;
  logic [255:0]       job_key = '0;
  logic [1:0]         job_blocks = 2'd1;
  logic [TAG_W-1:0]   job_tag = '0;
  logic               blk_req_valid;
  logic               blk_req_ready = 1'b0;
  logic [TAG_W-1:0]   blk_req_tag;
  logic [1:0]         blk_req_index;
  logic               blk_rsp_valid = 1'b0;
  logic [511:0]       blk_rsp_data = '0;
  logic               res_valid;
  logic [255:0]       res_digest;
  logic [TAG_W-1:0]   res_tag;
  logic               busy;

  always #0.588 clk = ~clk;

  sha_engine #(
    .TAG_W (TAG_W)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_hmac      (job_hmac),
    .job_zero_key  (job_zero_key),
    .job_key       (job_key),
    .job_blocks    (job_blocks),
    .job_tag       (job_tag),
    .blk_req_valid (blk_req_valid),
    .blk_req_ready (blk_req_ready),
    .blk_req_tag   (blk_req_tag),
    .blk_req_index (blk_req_index),
    .blk_rsp_valid (blk_rsp_valid),
    .blk_rsp_data  (blk_rsp_data),
    .res_valid     (res_valid),
    .res_digest    (res_digest),
    .res_tag       (res_tag),
    .busy          (busy)
  );

  int errors = 0;

  task automatic fail(string message);
    $display("sha_engine: ERROR %s", message);
    errors++;
  endtask

  // Reference model from the definitions of FIPS 180-4

  logic [31:0] round_k [64];
  logic [255:0] initial_hash;

  // Keep the round count a variable so that the simulator does not unroll the model's loops
  int round_total = 64;

  function automatic logic [127:0] integer_root(logic [127:0] value, int degree);
    logic [127:0] low = 0;
    logic [127:0] high = 128'h1 << (128 / degree - 1);
    logic [127:0] middle;
    logic [127:0] power;
    while (low < high) begin
      middle = (low + high + 1) >> 1;
      power = degree == 2 ? middle * middle : middle * middle * middle;
      if (power <= value) low = middle;
      else high = middle - 1;
    end
    return low;
  endfunction

  // Derive K (section 4.2.2) and H(0) (section 5.3.3) from the first 64 primes
  function automatic void derive_constants();
    int count = 0;
    logic [127:0] root;
    for (int candidate = 2; count < 64; candidate++) begin
      bit prime = 1;
      for (int divisor = 2; divisor * divisor <= candidate; divisor++) begin
        if (candidate % divisor == 0) prime = 0;
      end
      if (prime) begin
        root = integer_root(128'(candidate) << 96, 3);
        round_k[count] = root[31:0];
        if (count < 8) begin
          root = integer_root(128'(candidate) << 64, 2);
          initial_hash[255 - 32 * count -: 32] = root[31:0];
        end
        count++;
      end
    end
  endfunction

  function automatic logic [31:0] rotr(logic [31:0] x, int n);
    return (x >> n) | (x << (32 - n));
  endfunction

  function automatic logic [255:0] compress(logic [255:0] chain, logic [511:0] block);
    logic [31:0] w [64];
    logic [31:0] v [8];
    logic [31:0] t1;
    logic [31:0] t2;
    logic [255:0] result;
    for (int t = 0; t < 16; t++) w[t] = block[511 - 32 * t -: 32];
    for (int t = 16; t < round_total; t++) begin
      w[t] = (rotr(w[t-2], 17) ^ rotr(w[t-2], 19) ^ (w[t-2] >> 10)) + w[t-7]
           + (rotr(w[t-15], 7) ^ rotr(w[t-15], 18) ^ (w[t-15] >> 3)) + w[t-16];
    end
    for (int i = 0; i < 8; i++) v[i] = chain[255 - 32 * i -: 32];
    for (int t = 0; t < round_total; t++) begin
      t1 = v[7] + (rotr(v[4], 6) ^ rotr(v[4], 11) ^ rotr(v[4], 25)) + ((v[4] & v[5]) ^ (~v[4] & v[6]))
         + round_k[t] + w[t];
      t2 = (rotr(v[0], 2) ^ rotr(v[0], 13) ^ rotr(v[0], 22)) + ((v[0] & v[1]) ^ (v[0] & v[2]) ^ (v[1] & v[2]));
      v[7] = v[6];
      v[6] = v[5];
      v[5] = v[4];
      v[4] = v[3] + t1;
      v[3] = v[2];
      v[2] = v[1];
      v[1] = v[0];
      v[0] = t1 + t2;
    end
    for (int i = 0; i < 8; i++) result[255 - 32 * i -: 32] = chain[255 - 32 * i -: 32] + v[i];
    return result;
  endfunction

  function automatic logic [511:0] key_block(logic [255:0] key, logic [7:0] pad);
    return {key, 256'h0} ^ {64{pad}};
  endfunction

  function automatic logic [255:0] reference(job_t job);
    logic [255:0] key;
    logic [255:0] state;
    logic [255:0] outer;
    if (job.kind == KIND_PLAIN) begin
      state = job.key;
      for (int i = 0; i < job.blocks; i++) state = compress(state, job.block[i]);
      return state;
    end
    key = job.kind == KIND_ZERO_KEY ? 256'h0 : job.key;
    state = compress(initial_hash, key_block(key, 8'h36));
    for (int i = 0; i < job.blocks; i++) state = compress(state, job.block[i]);
    outer = compress(initial_hash, key_block(key, 8'h5c));
    return compress(outer, {state, 32'h80000000, 192'h0, 32'h00000300});
  endfunction

  function automatic int compressions(job_t job);
    if (job.kind == KIND_PLAIN) return job.blocks;
    if (job.kind == KIND_ZERO_KEY) return job.blocks + 1;
    return job.blocks + 3;
  endfunction

  // Pad a message into blocks, counting prefix bytes ahead of it in the length
  function automatic void pad_message(input byte unsigned message[$], input int prefix, inout job_t job);
    byte unsigned bytes[$];
    longint unsigned bits;
    bytes = message;
    bits = 64'(message.size() + prefix) * 8;
    bytes.push_back(8'h80);
    while (bytes.size() % 64 != 56) bytes.push_back(8'h00);
    for (int i = 7; i >= 0; i--) bytes.push_back(bits[8 * i +: 8]);
    job.blocks = bytes.size() / 64;
    for (int i = 0; i < bytes.size(); i++) job.block[i / 64][511 - 8 * (i % 64) -: 8] = bytes[i];
  endfunction

  function automatic void text_bytes(input string text, output byte unsigned bytes[$]);
    bytes = {};
    for (int i = 0; i < text.len(); i++) bytes.push_back(text[i]);
  endfunction

  // Stimulus state shared with the cycle process

  job_t offers [$];
  job_t pending [$];
  job_t by_tag [int];
  int next_index [int];
  int gap_low = 0;
  int gap_high = 0;
  int latency_low = 1;
  int latency_high = 40;
  int ready_percent = 100;
  int next_tag = 1;

  int cycle = 0;
  int accepted = 0;
  int results = 0;
  int accepted_while_busy = 0;
  int gap_left = 0;
  bit job_taken = 0;
  bit measuring = 0;
  int last_result_cycle = -1;
  int measured_cycles = 0;
  int measured_compressions = 0;
  int worst_per_compression = 0;
  int last_response_cycle = -1;
  int isolated_cycles = 0;
  int late_blocks = 0;

  typedef struct {
    int           due;
    logic [511:0] data;
  } response_t;

  response_t responses [$];
  bit request_held = 0;
  logic [TAG_W-1:0] held_tag;
  logic [1:0] held_index;

  // Drive inputs and check outputs once a cycle, between rising edges
  always @(negedge clk) begin
    job_t job;
    response_t response;
    int tag;
    if (!rst) begin
      cycle++;

      // Check that control outputs are known
      if ($isunknown({job_ready, blk_req_valid, res_valid, busy})) fail($sformatf("unknown control output at cycle %0d", cycle));

      // Check busy against the jobs in flight
      if (busy !== (accepted != results)) fail($sformatf("busy %b with %0d jobs in flight at cycle %0d", busy, accepted - results, cycle));

      // Check a result against the oldest job
      if (res_valid) begin
        if (pending.size() == 0) begin
          fail($sformatf("result with no job at cycle %0d", cycle));
        end else begin
          job = pending.pop_front();
          if (res_tag !== job.tag[TAG_W-1:0] || res_digest !== job.expected) begin
            fail($sformatf("%s: tag %0d digest %h, expected tag %0d digest %h", job.name, res_tag, res_digest, job.tag, job.expected));
          end
          if (measuring && last_result_cycle >= 0) begin
            measured_cycles += cycle - last_result_cycle;
            measured_compressions += compressions(job);
            if ((cycle - last_result_cycle) > 65 * compressions(job)) begin
              fail($sformatf("%s: %0d cycles for %0d back-to-back compressions", job.name, cycle - last_result_cycle, compressions(job)));
            end
          end
          if (job.kind == KIND_PLAIN && job.blocks == 1 && last_response_cycle >= 0) isolated_cycles = cycle - last_response_cycle - 1;
          last_result_cycle = cycle;
          results++;
          by_tag.delete(job.tag);
        end
      end

      // Check that a request that waited is still offered unchanged
      if (request_held && (!blk_req_valid || blk_req_tag !== held_tag || blk_req_index !== held_index)) begin
        fail($sformatf("block request withdrawn or changed at cycle %0d", cycle));
      end

      // Answer the oldest request when its latency has passed
      blk_rsp_valid = 1'b0;
      blk_rsp_data = {16{$urandom}};
      if (responses.size() != 0 && responses[0].due <= cycle) begin
        response = responses.pop_front();
        blk_rsp_valid = 1'b1;
        blk_rsp_data = response.data;
        last_response_cycle = cycle;
      end

      // Take a block request, which transfers at the next edge
      blk_req_ready = ($urandom_range(99) < ready_percent);
      request_held = blk_req_valid && !blk_req_ready;
      held_tag = blk_req_tag;
      held_index = blk_req_index;
      if (blk_req_valid && blk_req_ready) begin
        tag = int'(blk_req_tag);
        if (!by_tag.exists(tag)) begin
          fail($sformatf("block request for unknown tag %0d", tag));
        end else if (blk_req_index != next_index[tag]) begin
          fail($sformatf("tag %0d: block %0d requested, expected %0d", tag, blk_req_index, next_index[tag]));
        end else begin
          response.due = cycle + $urandom_range(latency_high, latency_low);
          if (blk_req_index != 0 && response.due - cycle > 66) late_blocks++;
          response.data = by_tag[tag].block[blk_req_index];
          responses.push_back(response);
          next_index[tag]++;
        end
      end

      // Offer the next job after its gap
      if (job_taken) begin
        job_valid = 1'b0;
        job_taken = 0;
      end
      if (!job_valid && offers.size() != 0) begin
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          job = offers.pop_front();
          job_valid = 1'b1;
          job_hmac = job.kind != KIND_PLAIN;
          job_zero_key = job.kind == KIND_ZERO_KEY;
          job_key = job.kind == KIND_ZERO_KEY ? {8{$urandom}} : job.key;
          job_blocks = 2'(job.blocks);
          job_tag = job.tag[TAG_W-1:0];
          by_tag[job.tag] = job;
          next_index[job.tag] = 0;
          pending.push_back(job);
          gap_left = $urandom_range(gap_high, gap_low);
        end
      end
      if (job_valid && job_ready) begin
        if (busy) accepted_while_busy++;
        accepted++;
        job_taken = 1;
      end
    end
  end

  // Job builders

  function automatic job_t make_job(string name, int kind, logic [255:0] key);
    job_t job;
    job.name = name;
    job.kind = kind;
    job.key = key;
    job.blocks = 0;
    job.tag = next_tag;
    next_tag = next_tag % 4095 + 1;
    return job;
  endfunction

  function automatic job_t random_job(string name);
    job_t job;
    job = make_job(name, $urandom_range(2), {8{$urandom}});
    for (int i = 0; i < 8; i++) job.key[32 * i +: 32] = $urandom;
    job.blocks = $urandom_range(3, 1);
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 16; j++) job.block[i][32 * j +: 32] = $urandom;
    end
    job.expected = reference(job);
    return job;
  endfunction

  task automatic wait_idle();
    int limit = 0;
    while ((offers.size() != 0 || pending.size() != 0 || job_valid) && limit < 200000) begin
      @(posedge clk);
      limit++;
    end
    if (limit >= 200000) fail("engine did not finish its jobs");
  endtask

  task automatic check_known(job_t job, logic [255:0] published);
    if (reference(job) !== published) fail($sformatf("%s: reference model gives %h, published %h", job.name, reference(job), published));
  endtask

  // Sequence

  initial begin
    job_t job;
    byte unsigned message[$];
    byte unsigned key_bytes[$];
    logic [255:0] published;

    $display("sha_engine: start");
    derive_constants();

    // Hold reset for a few cycles and check the outputs inside it
    repeat (4) @(posedge clk);
    #0.3;
    if ($isunknown({job_ready, blk_req_valid, res_valid, busy}) || res_valid || busy || blk_req_valid) begin
      fail("outputs wrong in reset");
    end
    rst = 1'b0;

    // Known answers, one job at a time with slow blocks
    $display("sha_engine: known answers");
    gap_low = 3;
    gap_high = 10;
    ready_percent = 70;

    // "abc", FIPS 180-4 examples (SHA256.pdf, one-block message)
    job = make_job("abc", KIND_PLAIN, 256'h0);
    job.key = initial_hash;
    text_bytes("abc", message);
    pad_message(message, 0, job);
    published = 256'hba7816bf8f01cfea414140de5dae2223b00361a396177a9cb410ff61f20015ad;
    check_known(job, published);
    job.expected = published;
    offers.push_back(job);
    wait_idle();
    $display("sha_engine: isolated compression cycles %0d", isolated_cycles);
    if (isolated_cycles > 66 || isolated_cycles == 0) fail($sformatf("isolated compression took %0d cycles", isolated_cycles));

    // 448-bit message, FIPS 180-4 examples (SHA256.pdf, multi-block message)
    job = make_job("two-block", KIND_PLAIN, 256'h0);
    job.key = initial_hash;
    text_bytes("abcdbcdecdefdefgefghfghighijhijkijkljklmklmnlmnomnopnopq", message);
    pad_message(message, 0, job);
    published = 256'h248d6a61d20638b8e5c026930c3e6039a33ce45964ff2167f6ecedd419db06c1;
    check_known(job, published);
    job.expected = published;
    offers.push_back(job);

    // RFC 4231, section 4.2, test case 1
    job = make_job("rfc4231-1", KIND_HMAC, {{20{8'h0b}}, 96'h0});
    text_bytes("Hi There", message);
    pad_message(message, 64, job);
    published = 256'hb0344c61d8db38535ca8afceaf0bf12b881dc200c9833da726e9376c2e32cff7;
    check_known(job, published);
    job.expected = published;
    offers.push_back(job);

    // RFC 4231, section 4.3, test case 2
    job = make_job("rfc4231-2", KIND_HMAC, {"Jefe", 224'h0});
    text_bytes("what do ya want for nothing?", message);
    pad_message(message, 64, job);
    published = 256'h5bdcc146bf60754e6a042426089575c75a003f089d2739839dec58b964ec3843;
    check_known(job, published);
    job.expected = published;
    offers.push_back(job);

    // RFC 4231, section 4.5, test case 4
    job = make_job("rfc4231-4", KIND_HMAC, {200'h0102030405060708090a0b0c0d0e0f10111213141516171819, 56'h0});
    message = {};
    repeat (50) message.push_back(8'hcd);
    pad_message(message, 64, job);
    published = 256'h82558a389a443c0ea4cc819899f2083a85f0faa3e578f8077a2e3ff46729665b;
    check_known(job, published);
    job.expected = published;
    offers.push_back(job);

    // Zero-key HMAC of 32 zero bytes, the early secret of RFC 8448, section 3
    job = make_job("early-secret", KIND_ZERO_KEY, 256'h0);
    message = {};
    repeat (32) message.push_back(8'h00);
    pad_message(message, 64, job);
    published = 256'h33ad0a1c607ec03b09e6cd9893680ce210adf300aa1f2660e1b22e10f170f92a;
    check_known(job, published);
    job.expected = published;
    offers.push_back(job);

    // Zero-key HMAC of a text, value from Python's hmac module
    job = make_job("zero-key-text", KIND_ZERO_KEY, 256'h0);
    text_bytes("zero-key midstate check", message);
    pad_message(message, 64, job);
    published = 256'h12a179b645d8b38ce0ecfc016c11b35dd63fa2c91b40a58a89e344be8672f73b;
    check_known(job, published);
    job.expected = published;
    offers.push_back(job);
    wait_idle();

    // Random jobs with random gaps, request stalls and latencies
    $display("sha_engine: random jobs");
    gap_low = 0;
    gap_high = 150;
    latency_low = 1;
    latency_high = 40;
    ready_percent = 60;
    for (int i = 0; i < 60; i++) offers.push_back(random_job($sformatf("random-%0d", i)));
    wait_idle();

    // Back-to-back jobs, measured from one result to the next
    $display("sha_engine: back-to-back jobs");
    gap_low = 0;
    gap_high = 0;
    ready_percent = 100;
    accepted_while_busy = 0;
    measuring = 1;
    last_result_cycle = -1;
    for (int i = 0; i < 60; i++) offers.push_back(random_job($sformatf("back-to-back-%0d", i)));
    wait_idle();
    measuring = 0;
    if (measured_compressions == 0) begin
      fail("no back-to-back compressions measured");
    end else begin
      $display("sha_engine: compression cycles %0d (%0d cycles, %0d compressions)", (measured_cycles + measured_compressions / 2) / measured_compressions, measured_cycles, measured_compressions);
      if (measured_cycles > 65 * measured_compressions) fail("back-to-back compressions over 65 cycles");
    end
    $display("sha_engine: %0d jobs taken while the previous one ran", accepted_while_busy);
    if (accepted_while_busy < 50) fail("jobs not taken while the engine was busy");

    // Answer blocks after the compression ahead of them has ended, so that the
    // engine must hold a, e and the chain until the block comes
    $display("sha_engine: late blocks");
    gap_low = 0;
    gap_high = 20;
    latency_low = 67;
    latency_high = 160;
    ready_percent = 100;
    for (int i = 0; i < 16; i++) begin
      job = random_job($sformatf("late-block-%0d", i));
      job.blocks = 2 + i % 2;
      job.expected = reference(job);
      offers.push_back(job);
    end
    wait_idle();
    $display("sha_engine: %0d blocks answered after the compression ahead of them", late_blocks);
    if (late_blocks < 16) fail("too few late blocks");

    $display("sha_engine: %0d jobs, %0d results, %0d errors", accepted, results, errors);
    if (accepted != results || accepted != 143) fail("job count mismatch");
    finish_run();
  end

  // Stop a hung run
  initial begin
    #100000;
    fail("watchdog expired");
    finish_run();
  end

  // Stop the run, failing at once on any error
  bit passed = 0;

  task automatic finish_run();
    if (errors != 0) begin
      $display("BENCH FAIL");
      $error("sha_engine: %0d errors", errors);
    end
    passed = errors == 0;
    $finish;
  endtask

  // Print the verdict as the last line
  final begin
    if (passed) $display("BENCH PASS");
  end

endmodule
