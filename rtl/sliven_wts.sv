// Sliven-WTS top level

module sliven_wts
  import sliven_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  input  logic [15:0] pix_in_tdata,
  input  logic        pix_in_tvalid,
  input  logic        pix_in_tuser,
  input  logic        pix_in_tlast,
  input  logic        clk,
  input  logic        rst_n,
  output logic [15:0] pix_out_tdata,
  output logic        pix_out_tvalid,
  output logic        pix_out_tuser,
  output logic        pix_out_tlast,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Chains are stitched after placement.
  assign scan_out = 16'd0;

  // core reset
  logic core_rst_n;

  sliven_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  // parameter crossing
  logic         copy_request;
  logic         copy_acknowledge;
  logic [15:0]  staged_noise_a;
  logic [15:0]  staged_noise_b;
  logic         staged_bypass;
  logic [511:0] staged_weights;
  logic [511:0] staged_boosts;
  logic         copy_missed;
  logic         input_error;

  sliven_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .copy_request(copy_request),
    .copy_acknowledge(copy_acknowledge),
    .staged_noise_a(staged_noise_a),
    .staged_noise_b(staged_noise_b),
    .staged_bypass(staged_bypass),
    .staged_weights(staged_weights),
    .staged_boosts(staged_boosts),
    .copy_missed(copy_missed),
    .input_error(input_error)
  );

  // frame control
  logic         px_valid;
  logic [11:0]  px_data;
  logic [10:0]  px_line;
  logic [10:0]  px_column;
  logic         band_start;
  logic [8:0]   band_index;
  logic         band_top_pad;
  logic         band_bottom_pad;
  logic         ol_start;
  logic         ol_bank;
  logic [1:0]   ol_line;
  logic         ol_first;
  logic         ol_half;
  logic [15:0]  noise_a;
  logic [15:0]  noise_b;
  logic         bypass;
  logic [511:0] weights;
  logic [511:0] boosts;
  logic         pipeline_busy;

  sliven_frame_control u_frame_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .pix_in_tdata(pix_in_tdata),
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
    .ol_start(ol_start),
    .ol_bank(ol_bank),
    .ol_line(ol_line),
    .ol_first(ol_first),
    .ol_half(ol_half),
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

  // line buffer and block former
  logic                bf_valid;
  logic [2:0]          bf_row;
  logic [127:0]        bf_data;
  logic [TAG_BITS-1:0] bf_tag;
  logic                bt_valid;
  logic [1:0]          bt_row;
  logic [8:0]          bt_column;
  logic [47:0]         bt_data;
  logic [TAG_BITS-1:0] bt_tag;
  logic                line_buffer_busy;

  sliven_line_buffer u_line_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .px_valid(px_valid),
    .px_data(px_data),
    .px_line(px_line),
    .px_column(px_column),
    .band_start(band_start),
    .band_index(band_index),
    .band_top_pad(band_top_pad),
    .band_bottom_pad(band_bottom_pad),
    .bypass(bypass),
    .bf_valid(bf_valid),
    .bf_row(bf_row),
    .bf_data(bf_data),
    .bf_tag(bf_tag),
    .bt_valid(bt_valid),
    .bt_row(bt_row),
    .bt_column(bt_column),
    .bt_data(bt_data),
    .bt_tag(bt_tag),
    .busy(line_buffer_busy)
  );

  // forward transform
  logic                  cf_valid;
  logic [3:0]            cf_phase;
  logic [16*LANES-1:0]   cf_data;
  logic [TAG_BITS-1:0]   cf_tag;
  logic                  fdct_busy;

  sliven_fdct u_fdct (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bf_valid(bf_valid),
    .bf_row(bf_row),
    .bf_data(bf_data),
    .bf_tag(bf_tag),
    .cf_valid(cf_valid),
    .cf_phase(cf_phase),
    .cf_data(cf_data),
    .cf_tag(cf_tag),
    .busy(fdct_busy)
  );

  // gain lanes
  logic                  gl_valid;
  logic [3:0]            gl_phase;
  logic [16*LANES-1:0]   gl_data;
  logic [TAG_BITS-1:0]   gl_tag;
  logic                  gain_lanes_busy;

  sliven_gain_lanes u_gain_lanes (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cf_valid(cf_valid),
    .cf_phase(cf_phase),
    .cf_data(cf_data),
    .cf_tag(cf_tag),
    .noise_a(noise_a),
    .noise_b(noise_b),
    .weights(weights),
    .boosts(boosts),
    .gl_valid(gl_valid),
    .gl_phase(gl_phase),
    .gl_data(gl_data),
    .gl_tag(gl_tag),
    .busy(gain_lanes_busy)
  );

  // inverse transform
  logic                ix_valid;
  logic [2:0]          ix_row;
  logic [127:0]        ix_data;
  logic [TAG_BITS-1:0] ix_tag;
  logic                idct_busy;

  sliven_idct u_idct (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .gl_valid(gl_valid),
    .gl_phase(gl_phase),
    .gl_data(gl_data),
    .gl_tag(gl_tag),
    .ix_valid(ix_valid),
    .ix_row(ix_row),
    .ix_data(ix_data),
    .ix_tag(ix_tag),
    .busy(idct_busy)
  );

  // overlap-add
  logic                ot_valid;
  logic [1:0]          ot_row;
  logic [8:0]          ot_column;
  logic [47:0]         ot_data;
  logic [TAG_BITS-1:0] ot_tag;
  logic                overlap_add_busy;

  sliven_overlap_add u_overlap_add (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ix_valid(ix_valid),
    .ix_row(ix_row),
    .ix_data(ix_data),
    .ix_tag(ix_tag),
    .ot_valid(ot_valid),
    .ot_row(ot_row),
    .ot_column(ot_column),
    .ot_data(ot_data),
    .ot_tag(ot_tag),
    .busy(overlap_add_busy)
  );

  // raster reorder
  sliven_reorder u_reorder (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ot_valid(ot_valid),
    .ot_row(ot_row),
    .ot_column(ot_column),
    .ot_data(ot_data),
    .ot_tag(ot_tag),
    .bt_valid(bt_valid),
    .bt_row(bt_row),
    .bt_column(bt_column),
    .bt_data(bt_data),
    .bt_tag(bt_tag),
    .ol_start(ol_start),
    .ol_bank(ol_bank),
    .ol_line(ol_line),
    .ol_first(ol_first),
    .ol_half(ol_half),
    .pix_out_tdata(pix_out_tdata),
    .pix_out_tvalid(pix_out_tvalid),
    .pix_out_tuser(pix_out_tuser),
    .pix_out_tlast(pix_out_tlast),
    .busy()
  );

  // Leave the reorder out of the copy check. Its raster reader still sends the old frame's last quad when the
  // next frame's copy lands, and it reads no parameter.
  assign pipeline_busy = line_buffer_busy || fdct_busy || gain_lanes_busy || idct_busy || overlap_add_busy;

endmodule
