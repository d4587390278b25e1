// Identity lookup and install
module ste_lookup (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ins_valid,
  output logic         ins_ready,
  input  logic [319:0] ins_data,
  input  logic         lk_valid,
  output logic         lk_ready,
  input  logic [63:0]  lk_identity,
  input  logic [8:0]   lk_htag,
  input  logic         remove_valid,
  input  logic [39:0]  remove_identity,
  output logic         remove_done,
  output logic         remove_pending,
  input  logic         remove_clear,
  output logic         lr_valid,
  output logic         lr_hit,
  output logic [1:0]   lr_where,
  output logic [255:0] lr_secret,
  output logic [8:0]   lr_htag,
  output logic         init_done
);

  typedef enum logic [1:0] {
    INSTALL_IDLE,
    INSTALL_READ,
    INSTALL_DECIDE,
    INSTALL_WRITE
  } install_state_t;

  install_state_t install_state;
  install_state_t install_state_next;
  logic           install_transfer;
  logic           install_read;
  logic           install_write;
  logic           install_clk;
  logic [40:0]    install_identity;
  logic [255:0]   install_secret;
  logic [63:0]    install_word;
  logic           install_way;
  logic           install_remove;

  logic           remove_request;
  logic           remove_busy;
  logic           remove_wait;
  logic           remove_armed;
  logic           remove_take;
  logic           operation_transfer;

  logic           lookup_transfer;
  logic           lookup_pending;
  logic           lookup_behind;
  logic           lookup_issue;
  logic           request_clk;
  logic [39:0]    request_identity;
  logic [8:0]     request_htag;
  logic           sense_valid;
  logic           sense_bank;
  logic [30:0]    sense_tag;
  logic [8:0]     sense_htag;

  logic           walking;
  logic [7:0]     walk_index;
  logic           walk_last;

  logic [63:0]    tag_rdata [2];
  logic [127:0]   data_rdata [2][2][2];

  // Clear the tag words of both banks after reset
  assign walk_last = walking && walk_index == 8'd255;

  always_ff @(posedge clk) begin
    if (rst) begin
      walking <= 1'b1;
      walk_index <= 8'd0;
      init_done <= 1'b0;
    end else if (walking) begin
      walk_index <= walk_index + 8'd1;
      if (walk_last) begin
        walking <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // Take the remove request beside the table, one cycle after the registers
  always_ff @(posedge clk) begin
    if (rst) begin
      remove_request <= 1'b0;
    end else begin
      remove_request <= remove_valid;
    end
  end

  // Take one install or remove at a time: read the set, choose the way, write.
  // A remove waits until the ingest holds no lookup or install taken before it.
  // It is taken only while remove_armed, a cycle behind remove_pending, is high,
  // so at the fourth edge after remove_valid at the earliest. The ports close
  // only from that edge, and remove_clear counts a port transfer one edge late.
  assign install_transfer = ins_valid && ins_ready;
  assign remove_wait = remove_request && !remove_busy;
  assign remove_take = remove_wait && remove_armed && remove_clear && init_done && !install_transfer
                    && (install_state == INSTALL_IDLE || install_state == INSTALL_WRITE);
  assign operation_transfer = install_transfer || remove_take;
  assign install_read = install_state == INSTALL_READ && !lookup_issue;
  assign install_write = install_state == INSTALL_WRITE;

  always_comb begin
    install_state_next = install_state;
    case (install_state)
      INSTALL_IDLE: begin
        if (operation_transfer) install_state_next = INSTALL_READ;
      end
      INSTALL_READ: begin
        if (install_read) install_state_next = INSTALL_DECIDE;
      end
      INSTALL_DECIDE: begin
        install_state_next = INSTALL_WRITE;
      end
      default: begin
        install_state_next = operation_transfer ? INSTALL_READ : INSTALL_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      install_state <= INSTALL_IDLE;
      ins_ready <= 1'b0;
    end else begin
      install_state <= install_state_next;
      ins_ready <= (init_done || walk_last)
                && (install_state_next == INSTALL_IDLE || install_state_next == INSTALL_WRITE);
    end
  end

  // Answer the remove after its tag word is written
  always_ff @(posedge clk) begin
    if (rst) begin
      install_remove <= 1'b0;
      remove_busy <= 1'b0;
      remove_pending <= 1'b0;
      remove_armed <= 1'b0;
      remove_done <= 1'b0;
    end else begin
      if (operation_transfer) begin
        install_remove <= remove_take;
      end
      if (remove_take) begin
        remove_busy <= 1'b1;
      end else if (!remove_request) begin
        remove_busy <= 1'b0;
      end
      remove_pending <= remove_wait && !remove_take;
      remove_armed <= remove_pending && !remove_take;
      remove_done <= install_write && install_remove;
    end
  end

  ste_clock_gate u_install_gate (
    .clk_in      (clk),
    .enable      (operation_transfer),
    .reset       (rst),
    .test_enable (scan_en),
    .clk_out     (install_clk)
  );

  always_ff @(posedge install_clk) begin
    install_identity <= remove_take ? {1'b0, remove_identity} : ins_data[296:256];
    install_secret <= ins_data[255:0];
  end

  // Choose the way from the tag word read for the install
  logic [63:0] install_tags;
  logic [1:0]  install_match;
  logic        install_way_next;

  assign install_tags = install_identity[0] ? tag_rdata[1] : tag_rdata[0];

  for (genvar way = 0; way < 2; way++) begin : g_install_match
    assign install_match[way] = install_tags[32 * way + 31] && install_tags[32 * way +: 31] == install_identity[39:9];
  end

  always_comb begin
    if (install_match[0]) begin
      install_way_next = 1'b0;
    end else if (install_match[1]) begin
      install_way_next = 1'b1;
    end else if (!install_tags[31]) begin
      install_way_next = 1'b0;
    end else if (!install_tags[63]) begin
      install_way_next = 1'b1;
    end else begin
      install_way_next = install_identity[40];
    end
  end

  // Build the new tag word from constant slices. A part-select at a variable
  // base reaches the elaborated netlist as a select at a negative offset, which
  // the simulator reads as offset 0, so the way 1 tag was lost there.
  logic [63:0] install_word_next;

  // A remove clears the valid bit of each matching way and keeps the rest
  for (genvar way = 0; way < 2; way++) begin : g_install_word
    always_comb begin
      if (install_remove) begin
        install_word_next[32 * way +: 32] = {install_tags[32 * way + 31] && !install_match[way],
                                             install_tags[32 * way +: 31]};
      end else if (install_way_next == way) begin
        install_word_next[32 * way +: 32] = {1'b1, install_identity[39:9]};
      end else begin
        install_word_next[32 * way +: 32] = install_tags[32 * way +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    install_way <= install_way_next;
    install_word <= install_word_next;
  end

  // Hold a lookup behind every install taken before it or in its own cycle
  assign lk_ready = init_done && (!lookup_pending || lookup_issue);
  assign lookup_transfer = lk_valid && lk_ready;
  assign lookup_issue = lookup_pending && !lookup_behind;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_pending <= 1'b0;
      lookup_behind <= 1'b0;
    end else begin
      if (lookup_transfer) begin
        lookup_pending <= 1'b1;
        lookup_behind <= operation_transfer || install_state == INSTALL_READ || install_state == INSTALL_DECIDE;
      end else begin
        if (lookup_issue) lookup_pending <= 1'b0;
        if (install_write) lookup_behind <= 1'b0;
      end
    end
  end

  // A lookup that is not behind an install issues in the cycle after its
  // transfer, when the install is idle or still waiting to read, so it never
  // meets the install's write on the SRAM port.
  always_ff @(posedge clk) begin
    if (!rst && !scan_en) begin
      assert (!(lookup_issue && (install_write || install_state == INSTALL_DECIDE)));
    end
  end

  ste_clock_gate u_request_gate (
    .clk_in      (clk),
    .enable      (lookup_transfer),
    .reset       (rst),
    .test_enable (scan_en),
    .clk_out     (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_identity <= lk_identity[39:0];
    request_htag <= lk_htag;
  end

  // Drive the SRAMs of each bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       tag_ce;
    logic       tag_we;
    logic [7:0] tag_addr;
    logic [63:0] tag_wdata;
    logic       data_read;
    logic [7:0] data_addr;

    always_comb begin
      tag_ce = 1'b0;
      tag_we = 1'b0;
      tag_addr = request_identity[8:1];
      tag_wdata = install_word;
      if (walking) begin
        tag_ce = 1'b1;
        tag_we = 1'b1;
        tag_addr = walk_index;
        tag_wdata = 64'd0;
      end else if ((install_read || install_write) && install_identity[0] == bank) begin
        tag_ce = 1'b1;
        tag_we = install_write;
        tag_addr = install_identity[8:1];
      end else if (lookup_issue && request_identity[0] == bank) begin
        tag_ce = 1'b1;
      end
    end

    ste_sram_256x64 u_tags (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (tag_ce),
      .we      (tag_we),
      .addr    (tag_addr),
      .wdata   (tag_wdata),
      .rdata   (tag_rdata[bank])
    );

    assign data_read = lookup_issue && request_identity[0] == bank;
    assign data_addr = install_write ? install_identity[8:1] : request_identity[8:1];

    for (genvar way = 0; way < 2; way++) begin : g_way
      logic data_write;

      assign data_write = install_write && !install_remove && install_identity[0] == bank && install_way == way;

      for (genvar half = 0; half < 2; half++) begin : g_half
        ste_sram_256x128 u_data (
          .clk     (clk),
          .scan_en (scan_en),
          .ce      (data_read || data_write),
          .we      (data_write),
          .addr    (data_addr),
          .wdata   (install_secret[128 * half +: 128]),
          .rdata   (data_rdata[bank][way][half])
        );
      end
    end
  end

  // Compare tags and select the way in the read cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      sense_valid <= 1'b0;
    end else begin
      sense_valid <= lookup_issue;
    end
  end

  always_ff @(posedge clk) begin
    sense_bank <= request_identity[0];
    sense_tag <= request_identity[39:9];
    sense_htag <= request_htag;
  end

  logic [63:0]  sense_tags;
  logic [1:0]   sense_match;
  logic [3:0]   select;
  logic [255:0] selected_secret;

  assign sense_tags = sense_bank ? tag_rdata[1] : tag_rdata[0];

  for (genvar way = 0; way < 2; way++) begin : g_sense_match
    assign sense_match[way] = sense_tags[32 * way + 31] && sense_tags[32 * way +: 31] == sense_tag;
  end

  // One-hot select over bank and way, way 0 first
  assign select[0] = !sense_bank && sense_match[0];
  assign select[1] = !sense_bank && !sense_match[0] && sense_match[1];
  assign select[2] = sense_bank && sense_match[0];
  assign select[3] = sense_bank && !sense_match[0] && sense_match[1];

  always_comb begin
    selected_secret = '0;
    for (int source = 0; source < 4; source++) begin
      selected_secret = selected_secret
                      | ({256{select[source]}} & {data_rdata[source / 2][source % 2][1], data_rdata[source / 2][source % 2][0]});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lr_valid <= 1'b0;
      lr_hit <= 1'b0;
    end else begin
      lr_valid <= sense_valid;
      lr_hit <= sense_valid && (sense_match[0] || sense_match[1]);
    end
  end

  always_ff @(posedge clk) begin
    lr_where <= {!sense_match[0] && sense_match[1], sense_bank};
    lr_secret <= selected_secret;
    lr_htag <= sense_htag;
  end

endmodule
