// Register access crossing between ring_clk and clk
module ste_ring_cdc (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        access_valid,
  output logic        access_idle,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [15:0] access_wdata,
  input  logic        access_cancel,
  output logic        access_done,
  output logic [15:0] access_rdata,
  output logic [1:0]  access_status,

  input  logic        clk,
  input  logic        rst,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [15:0] reg_wdata,
  input  logic        reg_done,
  input  logic [15:0] reg_rdata,
  input  logic [1:0]  reg_status
);

  // Four-phase handshake. The ring side raises request one ring_clk cycle
  // after it loads the held access, and drops it on acknowledge, on cancel or
  // in reset. The clk side performs an access once for each rising request
  // that it sees, and raises acknowledge only if the request stayed high
  // through the access, so a request withdrawn by a ring reset or a cancel is
  // finished quietly. Held data are never reset, so a stale acknowledge or
  // request seen across a reset still qualifies stable data.

  logic        request;
  logic        launch;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic        request_synced;
  logic        held_write;
  logic [15:0] held_address;
  logic [15:0] held_wdata;
  logic [15:0] held_rdata;
  logic [1:0]  held_status;

  // Hold the access for the clk side
  always_ff @(posedge ring_clk) begin
    if (access_valid) begin
      held_write <= access_write;
      held_address <= access_address;
      held_wdata <= access_wdata;
    end
  end

  // Raise and drop the request
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      launch <= 1'b0;
      request <= 1'b0;
    end else begin
      launch <= access_valid;
      if (access_cancel) begin
        request <= 1'b0;
      end else if (launch) begin
        request <= 1'b1;
      end else if (acknowledge_synced) begin
        request <= 1'b0;
      end
    end
  end

  ste_sync2 u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  // Return the response held by the clk side
  assign access_done = request & acknowledge_synced;
  assign access_idle = ~launch & ~request & ~acknowledge_synced;
  assign access_rdata = held_rdata;
  assign access_status = held_status;

  ste_sync2 u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    BUSY,
    ACKNOWLEDGED
  } core_state_t;

  core_state_t core_state;
  logic        withdrawn;
  logic        accept;

  // Accept a request only after its low phase has been seen
  assign accept = core_state == IDLE && request_synced;

  always_ff @(posedge clk) begin
    if (accept) begin
      reg_write <= held_write;
      reg_addr <= held_address;
      reg_wdata <= held_wdata;
    end
  end

  // Capture the response before acknowledge rises
  always_ff @(posedge clk) begin
    if (core_state == BUSY && reg_done) begin
      held_rdata <= reg_rdata;
      held_status <= reg_status;
    end
  end

  // Step the clk side
  always_ff @(posedge clk) begin
    if (rst) begin
      core_state <= WAIT_LOW;
      reg_valid <= 1'b0;
      withdrawn <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      reg_valid <= accept;
      case (core_state)
        WAIT_LOW: begin
          if (!request_synced) begin
            core_state <= IDLE;
          end
        end
        IDLE: begin
          withdrawn <= 1'b0;
          if (request_synced) begin
            core_state <= BUSY;
          end
        end
        BUSY: begin
          if (!request_synced) begin
            withdrawn <= 1'b1;
          end
          if (reg_done) begin
            if (withdrawn || !request_synced) begin
              core_state <= IDLE;
            end else begin
              core_state <= ACKNOWLEDGED;
              acknowledge <= 1'b1;
            end
          end
        end
        default: begin
          if (!request_synced) begin
            core_state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
