// Four-state reset check

`timescale 1ns/1ps

module sliven_reset_check;

  localparam real CLK_PERIOD = 6.667;
  localparam real RING_PERIOD = 40.0;
  localparam int CORE_RESET_CYCLES = 25;
  localparam int RING_RESET_CYCLES = 4;
  localparam int LINE = 1280;
  localparam int PERIOD = 1292;
  localparam int LATENCY = 12 * PERIOD + 32;
  localparam int MAX_FRAMES = 8;
  localparam int OUTPUT_FRAMES = 3;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] ring_in_data = 'x;
  logic ring_in_frame = 1'bx;
  logic [15:0] pix_in_tdata = 'x;
  logic pix_in_tvalid = 1'bx;
  logic pix_in_tuser = 1'bx;
  logic pix_in_tlast = 1'bx;
  logic [15:0] pix_out_tdata;
  logic pix_out_tvalid;
  logic pix_out_tuser;
  logic pix_out_tlast;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [15:0] scan_out;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_PERIOD * 0.37);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  sliven_wts dut (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .pix_in_tdata(pix_in_tdata),
    .pix_in_tvalid(pix_in_tvalid),
    .pix_in_tuser(pix_in_tuser),
    .pix_in_tlast(pix_in_tlast),
    .clk(clk),
    .rst_n(rst_n),
    .pix_out_tdata(pix_out_tdata),
    .pix_out_tvalid(pix_out_tvalid),
    .pix_out_tuser(pix_out_tuser),
    .pix_out_tlast(pix_out_tlast),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // Check the outputs of each domain once its reset pin has risen
  bit core_checked = 0;
  bit ring_checked = 0;
  string last_reset = "both resets";
  string output_name [OUTPUT_FRAMES] = '{"the first frame after both resets", "the first frame after the core reset",
                                         "the first frame after the ring reset"};
  int core_samples = 0;
  int ring_samples = 0;
  int unknown_count = 0;
  int output_frames = 0;
  int stray_pixels = 0;
  int frame_pixels [MAX_FRAMES];

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if (pix_out_tvalid === 1'b1 && pix_out_tuser === 1'b1 && output_frames < MAX_FRAMES) begin
        output_frames++;
        frame_pixels[output_frames - 1] = 0;
        $display("reset_check: output frame %0d starts at cycle %0d", output_frames, cycle);
      end
      if ($isunknown({pix_out_tvalid, pix_out_tuser, pix_out_tlast, pix_out_tdata})) begin
        unknown_count++;
        if (unknown_count <= 10)
          $error("reset_check: pixel outputs unknown at %.1f ns, %s: tvalid %b, tuser %b, tlast %b, tdata %h",
                 $realtime, (pix_out_tvalid === 1'b1 && output_frames > 0 && output_frames <= OUTPUT_FRAMES) ?
                 {"in ", output_name[output_frames - 1]} : {"after ", last_reset},
                 pix_out_tvalid, pix_out_tuser, pix_out_tlast, pix_out_tdata);
      end
      if (pix_out_tvalid === 1'b1) begin
        if (output_frames == 0) stray_pixels++;
        else frame_pixels[output_frames - 1]++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_samples++;
      if ($isunknown({ring_out_frame, ring_out_data})) begin
        unknown_count++;
        if (unknown_count <= 10)
          $error("reset_check: ring outputs unknown at %.1f ns after %s: frame %b, data %h", $realtime, last_reset,
                 ring_out_frame, ring_out_data);
      end
    end
  end

  // Drive the scheduled frames at full rate, half a cycle ahead of the edge that samples them
  longint frame_first [MAX_FRAMES];
  longint frame_stop [MAX_FRAMES];
  int frame_lines [MAX_FRAMES];
  int frame_count = 0;
  bit drive_on = 0;

  function automatic int schedule(input longint first, input int lines);
    frame_first[frame_count] = first;
    frame_stop[frame_count] = first + longint'(lines) * PERIOD;
    frame_lines[frame_count] = lines;
    $display("reset_check: input frame %0d, %0d lines from cycle %0d", frame_count, lines, first);
    frame_count++;
    return frame_count - 1;
  endfunction

  function automatic longint line_start(input int index, input int line);
    return frame_first[index] + longint'(line) * PERIOD;
  endfunction

  always @(negedge clk) begin : pixel_driver
    longint offset;
    int line;
    int column;
    if (drive_on) begin
      pix_in_tvalid = 1'b0;
      pix_in_tuser = 1'b0;
      pix_in_tlast = 1'b0;
      pix_in_tdata = 16'h0000;
      for (int index = 0; index < frame_count; index++) begin
        if (cycle >= frame_first[index] && cycle < frame_stop[index]) begin
          offset = cycle - frame_first[index];
          line = int'(offset / PERIOD);
          column = int'(offset % PERIOD);
          if (column < LINE) begin
            pix_in_tvalid = 1'b1;
            pix_in_tuser = (line == 0 && column == 0);
            pix_in_tlast = (column == LINE - 1);
            pix_in_tdata = 16'((column * 37 + line * 101 + index * 611) % 4096);
          end
        end
      end
    end
  end

  task automatic wait_until(input longint edge_number);
    while (cycle < edge_number) @(posedge clk);
  endtask

  // Hold both resets for their minimum length with every input unknown, then release them, and start a frame at the
  // first core edge out of reset
  initial begin
    fork
      begin
        #(CLK_PERIOD * CORE_RESET_CYCLES);
        rst_n = 1'b1;
        pix_in_tdata = 16'h0000;
        pix_in_tvalid = 1'b0;
        pix_in_tuser = 1'b0;
        pix_in_tlast = 1'b0;
        void'(schedule(cycle + 2, 4));
        drive_on = 1;
        core_checked = 1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_in_data = 8'h00;
        ring_in_frame = 1'b0;
        ring_checked = 1;
      end
    join
    $display("reset_check: both resets released at %.1f ns", $realtime);
  end

  // Send one ring frame of four bytes
  task automatic ring_frame(input logic [7:0] command, input logic [7:0] address, input logic [7:0] data);
    logic [7:0] bytes [4];
    bytes = '{8'h5A, command, address, data};
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = bytes[i];
    end
    repeat (2) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b0;
      ring_in_data = 8'h00;
    end
  endtask

  // Hold rst_n low for its minimum length, and return the first edge out of reset
  task automatic core_reset(output longint first_edge);
    @(posedge clk);
    #(CLK_PERIOD * 0.25);
    rst_n = 1'b0;
    last_reset = "the core reset";
    $display("reset_check: rst_n asserted before cycle %0d", cycle);
    #(CLK_PERIOD * CORE_RESET_CYCLES);
    rst_n = 1'b1;
    first_edge = cycle + 2;
  endtask

  // Hold ring_rst_n low for its minimum length, and return at the negative edge before the first edge out of reset
  task automatic ring_reset();
    @(posedge ring_clk);
    #(RING_PERIOD * 0.25);
    ring_rst_n = 1'b0;
    last_reset = "the ring reset";
    $display("reset_check: ring_rst_n asserted at cycle %0d", cycle);
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
  endtask

  initial begin
    longint first_edge;
    int second;
    int third;
    int fourth;

    wait (core_checked && ring_checked);

    // Write in the first ring cycle out of reset, with reads beside the first frame
    @(negedge ring_clk);
    ring_frame(8'h01, 8'h41, 8'h22);
    ring_frame(8'h02, 8'h41, 8'h00);
    ring_frame(8'h02, 8'h05, 8'h00);
    ring_frame(8'h01, 8'h04, 8'h00);

    // Reset the core alone in band 0 of the next frame, while its lines 4 to 7 arrive and a ring write is on the way
    second = schedule(line_start(0, 12), 8);
    wait_until(line_start(second, 4) + 300 + $urandom % 3500);
    fork
      ring_frame(8'h01, 8'h42, 8'h33);
      begin
        repeat (2) @(posedge ring_clk);
        core_reset(first_edge);

        // Keep the cut frame's pixels up to the first edge out of reset, and start a frame there
        frame_stop[second] = first_edge;
        third = schedule(first_edge, 4);
      end
    join
    ring_frame(8'h02, 8'h42, 8'h00);

    // Reset the ring alone just before the next start of frame, with a read on the way, and write in its first cycle
    fourth = schedule(line_start(third, 12), 4);
    wait_until(frame_first[fourth] - 30);
    fork
      ring_frame(8'h02, 8'h41, 8'h00);
      begin
        repeat (2) @(posedge ring_clk);
        ring_reset();
      end
    join
    ring_frame(8'h01, 8'h80, 8'h30);
    ring_frame(8'h02, 8'h80, 8'h00);
    ring_frame(8'h02, 8'h05, 8'h00);

    // Wait for the last frame's output
    wait_until(frame_first[fourth] + LATENCY + 3 * PERIOD + LINE + 100);
    $display("reset_check: %0d output frames, %0d pixels outside a frame", output_frames, stray_pixels);

    // Report
    $display("reset_check: %0d core and %0d ring samples, %0d unknown", core_samples, ring_samples, unknown_count);
    if (output_frames != OUTPUT_FRAMES)
      $error("reset_check: %0d output frames, expected %0d", output_frames, OUTPUT_FRAMES);
    for (int index = 0; index < output_frames && index < MAX_FRAMES; index++) begin
      $display("reset_check: output frame %0d, %s, has %0d pixels", index + 1,
               index < OUTPUT_FRAMES ? output_name[index] : "unexpected", frame_pixels[index]);
      if (frame_pixels[index] != 4 * LINE)
        $error("reset_check: output frame %0d has %0d pixels, expected %0d", index + 1, frame_pixels[index], 4 * LINE);
    end
    if (stray_pixels != 0) $error("reset_check: %0d output pixels outside a frame", stray_pixels);
    if (unknown_count == 0 && output_frames == OUTPUT_FRAMES && stray_pixels == 0
        && frame_pixels[0] == 4 * LINE && frame_pixels[1] == 4 * LINE && frame_pixels[2] == 4 * LINE)
      $display("RESET CHECK PASS");
    else
      $display("RESET CHECK FAIL");
    $finish;
  end

endmodule
