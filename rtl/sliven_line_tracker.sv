// Input line tracker

module sliven_line_tracker
  import sliven_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] pix_in_luma,
  input  logic        pix_in_tvalid,
  input  logic        pix_in_tuser,
  input  logic        pix_in_tlast,
  output logic        px_valid,
  output logic [11:0] px_data,
  output logic [10:0] px_line,
  output logic [10:0] px_column,
  output logic        band_start,
  output logic [8:0]  band_index,
  output logic        band_top_pad,
  output logic        band_bottom_pad,
  output logic        frame_start,
  output logic        input_fault,
  output logic        frame_running,
  output logic        timer_load,
  output logic [15:0] period_last,
  output logic        half_rate,
  output logic [8:0]  quads
);

  typedef enum logic [1:0] {
    IDLE,
    SPACING,
    ACTIVE,
    TAIL
  } state_t;

  // A band starts 256 clocks before its slot. The input register and the band_start flop take two of them.
  localparam int BAND_OFFSET = BAND_LEAD + 2;
  localparam logic [15:0] FULL_RATE_MIN = 16'(MIN_LINE_PERIOD);
  localparam logic [15:0] HALF_RATE_MIN = 16'(2 * MIN_LINE_PERIOD);
  localparam logic [10:0] LAST_COLUMN = 11'(LINE_PIXELS - 1);
  localparam logic [11:0] MAX_LINES = 12'd2044;

  // input registers
  logic        in_valid;
  logic        in_user;
  logic        in_last;
  logic [11:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_user <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_valid <= pix_in_tvalid;
      in_user <= pix_in_tuser;
      in_last <= pix_in_tlast;
    end
  end

  // The luma port register samples every clock, because no earlier signal tells when a pixel comes.
  always_ff @(posedge clk) begin
    in_data <= pix_in_luma;
  end

  // tracker state
  state_t      state;
  logic [15:0] position;
  logic [11:0] line;
  logic [10:0] column;
  logic        in_line;
  logic        measured;
  logic [15:0] band_position;
  logic [2:0]  tail_count;

  // slot timer
  logic line_end;
  logic slot_start;
  logic band_due;

  assign line_end = measured && (position == period_last);
  assign slot_start = measured && (position == 16'd0);
  assign band_due = measured && (line[1:0] == 2'd3) && (position == band_position);

  // frame start and spacing
  logic accept;
  logic spacing_full;
  logic spacing_half;
  logic spacing_fault;

  assign accept = (state == IDLE) && in_valid && in_user;
  assign spacing_full = (state == SPACING) && !half_rate && in_valid;
  assign spacing_half = (state == SPACING) && half_rate && in_valid;
  assign spacing_fault = (state == SPACING) && half_rate && !in_valid;

  // line period of line 0
  logic period_candidate;
  logic period_in_range;
  logic period_measure;
  logic period_fault;

  assign period_candidate = (state == ACTIVE) && !measured && !in_line && in_valid;
  assign period_in_range = half_rate ? (position >= HALF_RATE_MIN) : (position >= FULL_RATE_MIN);
  assign period_measure = period_candidate && period_in_range;
  assign period_fault = (period_candidate && !period_in_range) ||
                        ((state == ACTIVE) && !measured && !in_line && !in_valid && (position == 16'hFFFF));

  // line slots from line 2 on
  logic line_present;
  logic frame_end;
  logic short_frame;

  assign line_present = (state == ACTIVE) && slot_start && in_valid && (line != MAX_LINES);
  assign frame_end = (state == ACTIVE) && slot_start && !line_present;
  assign short_frame = (line[1:0] != 2'd0) || (line < 12'd8) || in_valid;

  // pixels inside a line
  logic pixel_due;
  logic take;
  logic take_first;
  logic [10:0] take_column;
  logic [10:0] take_line;

  assign pixel_due = (state == ACTIVE) && in_line && !(half_rate && position[0]);
  assign take_first = accept || period_measure || line_present;
  assign take = take_first || spacing_full || spacing_half || pixel_due;
  assign take_column = take_first ? 11'd0 : column;
  assign take_line = accept ? 11'd0 : (period_measure ? 11'd1 : line[10:0]);

  // input faults
  logic fault;
  logic pixel_fault;
  logic last_fault;
  logic stray_fault;

  assign pixel_fault = pixel_due && !in_valid;
  assign last_fault = take && in_valid && (in_last != (take_column == LAST_COLUMN));
  assign stray_fault = in_valid && !take && !period_candidate && (state != IDLE);
  assign fault = spacing_fault || period_fault || (frame_end && short_frame) || pixel_fault || last_fault ||
                 stray_fault || (in_valid && in_user && (state != IDLE));

  // state and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      position <= 16'd0;
      line <= 12'd0;
      column <= 11'd0;
      in_line <= 1'b0;
      measured <= 1'b0;
      half_rate <= 1'b0;
      period_last <= 16'd0;
      band_position <= 16'd0;
      quads <= 9'd0;
      tail_count <= 3'd0;
    end else begin
      // advance the slot timer
      if (state != IDLE) begin
        if (line_end) begin
          position <= 16'd0;
          line <= line + 12'd1;
        end else begin
          position <= position + 16'd1;
        end
      end

      // count pixels of the line
      if (take) begin
        column <= take_column + 11'd1;
        in_line <= (take_column != LAST_COLUMN);
      end

      case (state)
        IDLE: begin
          if (accept) begin
            state <= SPACING;
            position <= 16'd1;
            line <= 12'd0;
            measured <= 1'b0;
            half_rate <= 1'b0;
            quads <= 9'd0;
          end
        end

        SPACING: begin
          if (spacing_full || spacing_half) begin
            state <= ACTIVE;
          end else if (spacing_fault) begin
            state <= IDLE;
            in_line <= 1'b0;
          end else begin
            half_rate <= 1'b1;
          end
        end

        ACTIVE: begin
          if (period_measure) begin
            measured <= 1'b1;
            period_last <= position - 16'd1;
            band_position <= position - 16'(BAND_OFFSET);
            position <= 16'd1;
            line <= 12'd1;
          end else if (period_fault) begin
            state <= IDLE;
          end else if (frame_end) begin
            state <= TAIL;
            tail_count <= 3'd0;
          end else if (line_present && (line[1:0] == 2'd3)) begin
            quads <= quads + 9'd1;
          end
        end

        TAIL: begin
          if (line_end) begin
            tail_count <= tail_count + 3'd1;
            if (tail_count == 3'd7) begin
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // pixel stream flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
    end else begin
      px_valid <= take;
    end
  end

  // Open the pixel bank for every valid beat and for the whole frame, a superset of the takes one clock ahead.
  logic px_load;
  logic px_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_load <= 1'b0;
    end else begin
      px_load <= pix_in_tvalid || (state == SPACING) || (state == ACTIVE);
    end
  end

  sliven_clock_gate u_px_gate (
    .clk(clk),
    .enable(px_load),
    .test_enable(scan_en),
    .gated_clk(px_clk)
  );

  always_ff @(posedge px_clk) begin
    px_data <= in_data;
    px_line <= take_line;
    px_column <= take_column;
  end

  // band schedule
  logic band_normal;
  logic band_mirror;

  assign band_normal = band_due && (state == ACTIVE);
  assign band_mirror = band_due && (state == TAIL) && (line[11:2] == {1'b0, quads}) && (quads != 9'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_start <= 1'b0;
      frame_start <= 1'b0;
      input_fault <= 1'b0;
    end else begin
      band_start <= band_normal || band_mirror;
      frame_start <= accept;
      input_fault <= fault;
    end
  end

  // Band fields come straight from the slot timer, which holds the band's line for the rest of the line.
  assign band_index = line[10:2];
  assign band_top_pad = (line[10:2] == 9'd0);
  assign band_bottom_pad = (state == TAIL);

  // hand-over to the output timer at slot 8
  assign timer_load = ((state == ACTIVE) || (state == TAIL)) && slot_start && (line == 12'd8);
  assign frame_running = (state == ACTIVE);

endmodule
