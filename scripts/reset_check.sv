// Four-state reset check

`timescale 1ns/1ps

module sliven_reset_check;

  localparam real CLK_PERIOD = 7.692;
  localparam real RING_PERIOD = 40.0;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 3000;
  localparam int LINE = 1280;
  localparam int PERIOD = 1292;
  localparam int LINES = 4;
  localparam int LATENCY = 12 * PERIOD + 32;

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
  int core_samples = 0;
  int ring_samples = 0;
  int unknown_count = 0;
  int output_pixels = 0;

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown({pix_out_tvalid, pix_out_tuser, pix_out_tlast, pix_out_tdata})) begin
        unknown_count++;
        if (unknown_count <= 10)
          $error("reset_check: pixel outputs unknown at %.1f ns: tvalid %b, tuser %b, tlast %b, tdata %h",
                 $realtime, pix_out_tvalid, pix_out_tuser, pix_out_tlast, pix_out_tdata);
      end
      if (pix_out_tvalid === 1'b1) output_pixels++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_samples++;
      if ($isunknown({ring_out_frame, ring_out_data})) begin
        unknown_count++;
        if (unknown_count <= 10)
          $error("reset_check: ring outputs unknown at %.1f ns: frame %b, data %h", $realtime, ring_out_frame,
                 ring_out_data);
      end
    end
  end

  // Hold both resets for their minimum length with every input unknown, then release them
  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        pix_in_tdata = 16'h0000;
        pix_in_tvalid = 1'b0;
        pix_in_tuser = 1'b0;
        pix_in_tlast = 1'b0;
        core_checked = 1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge ring_clk);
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

  // Drive one frame of a few lines at full rate
  task automatic pixel_frame();
    for (int line = 0; line < LINES; line++) begin
      for (int step = 0; step < PERIOD; step++) begin
        @(negedge clk);
        pix_in_tvalid = (step < LINE);
        pix_in_tuser = (line == 0 && step == 0);
        pix_in_tlast = (step == LINE - 1);
        pix_in_tdata = (step < LINE) ? 16'((step * 37 + line * 101) % 4096) : 16'h0000;
      end
      $display("reset_check: line %0d sent", line);
    end
    @(negedge clk);
    pix_in_tvalid = 1'b0;
    pix_in_tuser = 1'b0;
    pix_in_tlast = 1'b0;
    pix_in_tdata = 16'h0000;
  endtask

  initial begin
    wait (core_checked && ring_checked);

    // Run idle
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("reset_check: %0d idle cycles, %0d unknown samples", IDLE_CYCLES, unknown_count);

    // Send a short stream, with ring traffic beside it, and wait for its output
    fork
      pixel_frame();
      begin
        ring_frame(8'h01, 8'h41, 8'h22);
        ring_frame(8'h02, 8'h41, 8'h00);
        ring_frame(8'h02, 8'h05, 8'h00);
        ring_frame(8'h01, 8'h04, 8'h00);
      end
    join
    repeat (LATENCY + 4 * LINE) @(posedge clk);
    $display("reset_check: stream done, %0d output pixels", output_pixels);

    // Report
    $display("reset_check: %0d core and %0d ring samples, %0d unknown", core_samples, ring_samples, unknown_count);
    if (output_pixels != LINES * LINE)
      $error("reset_check: %0d output pixels, expected %0d", output_pixels, LINES * LINE);
    if (unknown_count == 0 && output_pixels == LINES * LINE)
      $display("RESET CHECK PASS");
    else
      $display("RESET CHECK FAIL");
    $finish;
  end

endmodule
