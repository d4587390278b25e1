// Verdict queue
module ste_verdict_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         push_valid,
  input  logic [37:0]  push_data,
  output logic         space,
  output logic         four_free_next,
  output logic         vd_valid,
  input  logic         vd_ready,
  output logic [63:0]  vd_data
);

  logic [37:0] vd_fields;

  // Bits 63:38 of a verdict are always 0
  assign vd_data = {26'd0, vd_fields};

  localparam int PLACES = 16;

  // The output register is one of the sixteen places, the other fifteen sit behind it.
  logic [37:0] entries [PLACES - 1];
  logic [3:0]  read_index;
  logic [3:0]  write_index;
  logic [4:0]  held;
  logic [4:0]  count;
  logic [4:0]  count_next;
  logic        pop;
  logic        out_load;
  logic        take_entry;
  logic        store_entry;
  logic [37:0] head_entry;

  assign pop = vd_valid && vd_ready;
  assign out_load = !vd_valid || pop;
  assign take_entry = out_load && held != 5'd0;
  assign store_entry = push_valid && !(out_load && held == 5'd0);

  // Count places in use, output register included
  assign count = held + {4'd0, vd_valid};
  assign count_next = count + {4'd0, push_valid} - {4'd0, pop};
  assign four_free_next = count_next <= 5'(PLACES - 4);

  always_ff @(posedge clk) begin
    if (rst) begin
      space <= 1'b0;
    end else begin
      space <= count_next < 5'(PLACES);
    end
  end

  // Read the queue head by constant indices, since a 4-bit index can pass the fifteenth place
  always_comb begin
    head_entry = '0;
    for (int p = 0; p < PLACES - 1; p++) begin
      if (read_index == 4'(p)) begin
        head_entry = entries[p];
      end
    end
  end

  // Fill the output register from the queue, or straight from a push
  always_ff @(posedge clk) begin
    if (rst) begin
      vd_valid <= 1'b0;
      vd_fields <= 38'd0;
    end else if (out_load) begin
      if (held != 5'd0) begin
        vd_valid <= 1'b1;
        vd_fields <= head_entry;
      end else if (push_valid) begin
        vd_valid <= 1'b1;
        vd_fields <= push_data;
      end else begin
        vd_valid <= 1'b0;
      end
    end
  end

  // Queue behind the output register
  always_ff @(posedge clk) begin
    if (store_entry) begin
      entries[write_index] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_index <= 4'd0;
      write_index <= 4'd0;
      held <= 5'd0;
    end else begin
      if (take_entry) begin
        read_index <= read_index == 4'(PLACES - 2) ? 4'd0 : read_index + 4'd1;
      end
      if (store_entry) begin
        write_index <= write_index == 4'(PLACES - 2) ? 4'd0 : write_index + 4'd1;
      end
      held <= held + {4'd0, store_entry} - {4'd0, take_entry};
    end
  end

endmodule
