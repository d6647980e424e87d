// Frame control

module sliven_frame_control
  import sliven_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  pix_in_tdata,
  input  logic         pix_in_tvalid,
  input  logic         pix_in_tuser,
  input  logic         pix_in_tlast,
  output logic         px_valid,
  output logic [11:0]  px_data,
  output logic [10:0]  px_line,
  output logic [10:0]  px_column,
  output logic         band_start,
  output logic [8:0]   band_index,
  output logic         band_top_pad,
  output logic         band_bottom_pad,
  output logic         ol_start,
  output logic         ol_bank,
  output logic [1:0]   ol_line,
  output logic         ol_first,
  output logic         ol_half,
  output logic         copy_request,
  input  logic         copy_acknowledge,
  input  logic [15:0]  staged_noise_a,
  input  logic [15:0]  staged_noise_b,
  input  logic         staged_bypass,
  input  logic [511:0] staged_weights,
  input  logic [511:0] staged_boosts,
  output logic [15:0]  noise_a,
  output logic [15:0]  noise_b,
  output logic         bypass,
  output logic [511:0] weights,
  output logic [511:0] boosts,
  output logic         copy_missed,
  output logic         input_error,
  input  logic         pipeline_busy
);

  logic        frame_start;
  logic        input_fault;
  logic        frame_running;
  logic        timer_load;
  logic [15:0] period_last;
  logic        half_rate;
  logic [8:0]  quads;

  sliven_line_tracker u_tracker (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pix_in_luma(pix_in_tdata[11:0]),
    .pix_in_tvalid(pix_in_tvalid),
    .pix_in_tuser(pix_in_tuser),
    .pix_in_tlast(pix_in_tlast),
    .px_valid(px_valid),
    .px_data(px_data),
    .px_line(px_line),
    .px_column(px_column),
    .band_start(band_start),
    .band_index(band_index),
    .band_top_pad(band_top_pad),
    .band_bottom_pad(band_bottom_pad),
    .frame_start(frame_start),
    .input_fault(input_fault),
    .frame_running(frame_running),
    .timer_load(timer_load),
    .period_last(period_last),
    .half_rate(half_rate),
    .quads(quads)
  );

  sliven_output_timer u_output_timer (
    .clk(clk),
    .rst_n(rst_n),
    .timer_load(timer_load),
    .frame_running(frame_running),
    .period_last(period_last),
    .half_rate(half_rate),
    .quads(quads),
    .ol_start(ol_start),
    .ol_bank(ol_bank),
    .ol_line(ol_line),
    .ol_first(ol_first),
    .ol_half(ol_half)
  );

  sliven_param_copy u_param_copy (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .input_fault(input_fault),
    .copy_request(copy_request),
    .copy_acknowledge(copy_acknowledge),
    .staged_noise_a(staged_noise_a),
    .staged_noise_b(staged_noise_b),
    .staged_bypass(staged_bypass),
    .staged_weights(staged_weights),
    .staged_boosts(staged_boosts),
    .noise_a(noise_a),
    .noise_b(noise_b),
    .bypass(bypass),
    .weights(weights),
    .boosts(boosts),
    .copy_missed(copy_missed),
    .input_error(input_error),
    .pipeline_busy(pipeline_busy)
  );

endmodule
