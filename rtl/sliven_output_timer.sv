// Output line generator

module sliven_output_timer
  import sliven_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        timer_load,
  input  logic        frame_running,
  input  logic [15:0] period_last,
  input  logic        half_rate,
  input  logic [8:0]  quads,
  output logic        ol_start,
  output logic        ol_bank,
  output logic [1:0]  ol_line,
  output logic        ol_first,
  output logic        ol_half
);

  // Decide two clocks early, one for the tracker's input register and one for the ol_start flop.
  localparam logic [15:0] START_POSITION = 16'(OUTPUT_DELAY - OUTPUT_LEAD - 2);

  logic        active;
  logic        follow;
  logic [15:0] position;
  logic [11:0] slot;
  logic [15:0] period_copy;
  logic        half_copy;
  logic [8:0]  quad_count;

  // output line of the current slot
  logic       start_due;
  logic [9:0] output_quad;
  logic       quad_ready;

  assign start_due = active && (position == START_POSITION) && (slot >= 12'd12);
  assign output_quad = slot[11:2] - 10'd3;
  assign quad_ready = (output_quad < {1'b0, quad_count});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      follow <= 1'b0;
      position <= 16'd0;
      slot <= 12'd0;
      period_copy <= 16'd0;
      half_copy <= 1'b0;
      quad_count <= 9'd0;
      ol_start <= 1'b0;
    end else begin
      ol_start <= start_due && quad_ready;

      // take over the frame at its slot 8
      if (timer_load) begin
        active <= 1'b1;
        follow <= frame_running;
        position <= 16'd1;
        slot <= 12'd8;
        period_copy <= period_last;
        half_copy <= half_rate;
        quad_count <= quads;
      end else if (active) begin
        if (position == period_copy) begin
          position <= 16'd0;
          slot <= slot + 12'd1;
        end else begin
          position <= position + 16'd1;
        end

        // track the quad count until the frame ends
        if (follow) begin
          quad_count <= quads;
          follow <= frame_running;
        end

        // A quad that is not complete at its first output line can only mean that the frame has ended.
        if (start_due && !quad_ready && !follow) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Line fields come from the slot, which stays put for the rest of the line. Slot L+12 carries line L.
  assign ol_line = slot[1:0];
  assign ol_bank = !slot[2];
  assign ol_first = (slot == 12'd12);
  assign ol_half = half_copy;

endmodule
