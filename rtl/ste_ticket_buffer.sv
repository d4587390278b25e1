// Ticket buffer
module ste_ticket_buffer (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic           beat_valid,
  input  logic [127:0]   beat_data,
  input  logic [4:0]     beat_bytes,
  input  logic           beat_last,
  output logic [1423:0]  contents,
  output logic           format_ok,
  output logic [2:0]     state_blocks
);

  // Every beat but the last carries 16 bytes, so beat k holds bytes 16k to 16k+15.
  // The last three beats of a well-formed ticket, which hold the MAC, go to rows
  // 9 to 11 whatever the state length, so the MAC always sits in bytes 146 to
  // 177. Bytes 144 and 145 then hold the last two bytes of the MAC input, and
  // the rows between that and the end of the state are not written.
  localparam int BYTES = 178;
  localparam int ROWS = 12;
  localparam logic [4:0] ROW_MAC = 5'd9;

  logic [0:BYTES-1][7:0] bytes;
  logic [ROWS-1:0]       row_clk;
  logic [3:0]            beat_index;
  logic [4:0]            row_index;
  logic [8:0]            length;
  logic [15:0]           state_length;

  // Store the beat in its row, each row behind its own clock gate
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    ste_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (beat_valid && row_index == 5'(row)),
      .reset       (rst),
      .test_enable (scan_en),
      .clk_out     (row_clk[row])
    );

    for (genvar column = 0; column < 16; column++) begin : g_byte
      if (16 * row + column < BYTES) begin : g_stored
        logic [7:0] stored;

        always_ff @(posedge row_clk[row]) begin
          stored <= beat_data[127 - 8 * column -: 8];
        end

        assign bytes[16 * row + column] = stored;
      end
    end
  end

  // Place the beat, once bytes 32 and 33 have given the state length
  always_comb begin
    if (beat_index < 4'd3 || beat_index < {1'b0, state_blocks} + 4'd2) begin
      row_index = {1'b0, beat_index};
    end else begin
      row_index = {1'b0, beat_index} + ROW_MAC - 5'd2 - {2'b00, state_blocks};
    end
  end

  // Count beats, saturating past the largest ticket
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index <= 4'd0;
    end else if (beat_valid) begin
      if (beat_last) begin
        beat_index <= 4'd0;
      end else if (beat_index != 4'd15) begin
        beat_index <= beat_index + 4'd1;
      end
    end
  end

  // Check the length rules at the last beat. The beat count is tested first, so a
  // short message never reads bytes 32 and 33 before they were written.
  assign state_length = {bytes[32], bytes[33]};
  assign length = {1'b0, beat_index, 4'b0000} + {4'b0000, beat_bytes};

  always_ff @(posedge clk) begin
    if (rst) begin
      format_ok <= 1'b0;
    end else if (beat_valid && beat_last) begin
      format_ok <= beat_index >= 4'd6 && state_length[3:0] == 4'd0 && state_length >= 16'd32 && state_length <= 16'd112 && {7'd0, length} == state_length + 16'd66;
    end
  end

  assign contents = bytes;
  assign state_blocks = state_length[6:4];

endmodule
