// Register ring node
module ste_ring_node #(
  parameter int SHA_ENGINES = 4
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in,
  output logic        ring_out_valid,
  output logic [15:0] ring_out,
  input  logic        core_ready,
  output logic        access_valid,
  input  logic        access_idle,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [15:0] access_wdata,
  output logic        access_cancel,
  input  logic        access_done,
  input  logic [15:0] access_rdata,
  input  logic [1:0]  access_status
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_NOT_READY = 2'd1;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;
  localparam logic [15:0] ID_VALUE = 16'h5354;
  localparam logic [15:0] CAPABILITY_VALUE = {8'd64, 4'd2, 4'(SHA_ENGINES)};

  typedef enum logic [2:0] {
    IDLE,
    RECEIVE,
    DECIDE,
    CROSS,
    RESPOND
  } node_state_t;

  node_state_t state;
  logic        core_ready_synced;
  logic [1:0]  flit_index;
  logic        taking;
  logic        head;
  logic        head_for_node;
  logic        take_flit;
  logic        forward_valid;
  logic [15:0] forward_flit;
  logic        request_write;
  logic [7:0]  request_tag;
  logic [15:0] request_address;
  logic        ring_register;
  logic        core_register;
  logic [15:0] ring_register_value;
  logic [1:0]  response_status;
  logic [15:0] response_data;
  logic [1:0]  response_index;
  logic        sending;
  logic [15:0] response_flit;

  ste_sync2 u_core_ready_sync (
    .clk (ring_clk),
    .d   (core_ready),
    .q   (core_ready_synced)
  );

  // Frame the incoming flits
  assign head = ring_in_valid && flit_index == 2'd0;
  assign head_for_node = head && ring_in[15] && ring_in[13:8] == 6'd0;
  assign take_flit = head ? head_for_node : (ring_in_valid && taking);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      flit_index <= 2'd0;
      taking <= 1'b0;
    end else begin
      if (!ring_in_valid || flit_index == 2'd2) begin
        flit_index <= 2'd0;
      end else begin
        flit_index <= flit_index + 2'd1;
      end
      if (head) begin
        taking <= head_for_node;
      end
    end
  end

  // Lower the hop count of a passing request
  assign forward_valid = ring_in_valid && !take_flit;

  always_comb begin
    forward_flit = ring_in;
    if (head && ring_in[15]) begin
      forward_flit[13:8] = ring_in[13:8] - 6'd1;
    end
  end

  // Capture a request for this node
  always_ff @(posedge ring_clk) begin
    if (state == IDLE && head_for_node) begin
      request_write <= ring_in[14];
      request_tag <= ring_in[7:0];
    end
    if (state == RECEIVE && ring_in_valid && flit_index == 2'd1) begin
      request_address <= ring_in;
    end
    if (state == RECEIVE && ring_in_valid && flit_index == 2'd2) begin
      access_wdata <= ring_in;
    end
  end

  assign access_write = request_write;
  assign access_address = request_address;

  // Classify the address
  assign ring_register = request_address[15:2] == 14'd0 && request_address[1:0] != 2'd3;
  assign core_register = request_address == 16'h0010
                      || request_address == 16'h0011
                      || request_address[15:5] == 11'h008
                      || request_address == 16'h0120
                      || request_address[15:2] == 14'h004c;

  always_comb begin
    case (request_address[1:0])
      2'd0: ring_register_value = ID_VALUE;
      2'd1: ring_register_value = CAPABILITY_VALUE;
      default: ring_register_value = {15'd0, core_ready_synced};
    endcase
  end

  assign access_valid = state == DECIDE && core_register && core_ready_synced && access_idle;
  assign access_cancel = state == CROSS && !access_done && !core_ready_synced;

  // Step through receive, decision, crossing and response
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= IDLE;
      response_index <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (head_for_node) begin
            state <= RECEIVE;
          end
        end
        RECEIVE: begin
          if (!ring_in_valid) begin
            state <= IDLE;
          end else if (flit_index == 2'd2) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (!core_register) begin
            state <= RESPOND;
          end else if (!core_ready_synced) begin
            state <= RESPOND;
          end else if (access_idle) begin
            state <= CROSS;
          end
        end
        CROSS: begin
          if (access_done || !core_ready_synced) begin
            state <= RESPOND;
          end
        end
        default: begin
          if (sending) begin
            if (response_index == 2'd2) begin
              state <= IDLE;
              response_index <= 2'd0;
            end else begin
              response_index <= response_index + 2'd1;
            end
          end
        end
      endcase
    end
  end

  // Form the response
  always_ff @(posedge ring_clk) begin
    if (state == DECIDE) begin
      if (ring_register) begin
        response_status <= STATUS_OK;
        response_data <= request_write ? 16'd0 : ring_register_value;
      end else if (!core_register) begin
        response_status <= STATUS_BAD_ADDRESS;
        response_data <= 16'd0;
      end else begin
        response_status <= STATUS_NOT_READY;
        response_data <= 16'd0;
      end
    end
    if (state == CROSS && access_done) begin
      response_status <= access_status;
      response_data <= request_write || access_status != STATUS_OK ? 16'd0 : access_rdata;
    end
  end

  // Send the response only in a cycle without a passing flit
  assign sending = state == RESPOND && (response_index != 2'd0 || !ring_in_valid);

  always_comb begin
    case (response_index)
      2'd0: response_flit = {1'b0, request_write, 4'd0, response_status, request_tag};
      2'd1: response_flit = request_address;
      default: response_flit = response_data;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= forward_valid || sending;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (forward_valid) begin
      ring_out <= forward_flit;
    end else begin
      ring_out <= response_flit;
    end
  end

endmodule
