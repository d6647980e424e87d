// Register ring interface

module sliven_ring
  import sliven_pkg::*;
(
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,
  input  logic         copy_request,
  output logic         copy_acknowledge,
  output logic [15:0]  staged_noise_a,
  output logic [15:0]  staged_noise_b,
  output logic         staged_bypass,
  output logic [511:0] staged_weights,
  output logic [511:0] staged_boosts,
  input  logic         copy_missed,
  input  logic         input_error
);

  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ = 8'h02;
  localparam logic [7:0] STATUS_ADDRESS = 8'h05;

  logic reset_n;

  sliven_reset_sync u_reset (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(reset_n)
  );

  // copy handshake
  logic request_sync;
  logic freeze;
  logic pending_clear;

  // The ring reset must not drop a freeze that a copy relies on, so the handshake flops have none. The core
  // holds copy_request low in its own reset, which clears them within three ring clocks.
  sliven_sync u_request_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .data_in(copy_request),
    .data_out(request_sync)
  );

  // A new freeze waits until the ring is out of reset and its staging is cleared, so a frame that starts
  // during a ring reset misses its copy. A freeze already held stays until the request drops.
  always_ff @(posedge ring_clk) begin
    freeze <= request_sync && (freeze || (reset_n && !pending_clear));
    copy_acknowledge <= request_sync && freeze;
  end

  // status from the core
  logic missed_sync;
  logic error_sync;

  sliven_sync u_missed_sync (
    .clk(ring_clk),
    .rst_n(reset_n),
    .data_in(copy_missed),
    .data_out(missed_sync)
  );

  sliven_sync u_error_sync (
    .clk(ring_clk),
    .rst_n(reset_n),
    .data_in(input_error),
    .data_out(error_sync)
  );

  // frame decoder
  logic       armed;
  logic [2:0] byte_count;
  logic       node_match;
  logic       command_write;
  logic       command_read;
  logic       write_frame;
  logic       capture_load;
  logic       captured;
  logic       buffer_valid;
  logic       second_load;
  logic       second_captured;
  logic       second_valid;
  logic       move_load;
  logic       write_lost;

  logic       frame_byte;
  logic       frame_close;
  logic       writable;
  logic       answer;
  logic       commit;
  logic       commit_now;
  logic       release_now;
  logic       write_go;
  logic       clear_go;
  logic       write_apply;
  logic       clear_apply;
  logic       write_close;
  logic       address_byte;
  logic       head_free;
  logic       head_free_next;
  logic       second_waits;
  logic       move_closed;
  logic       head_status;
  logic       second_status;
  logic       second_close;
  logic       status_clear;

  // A frame that starts in the first clock out of reset is new if the input was low the clock before. This
  // flop has no reset so that it sees that low while the rest of the decoder is still held.
  logic frame_previous;
  logic armed_now;

  always_ff @(posedge ring_clk) begin
    frame_previous <= ring_in_frame;
  end

  assign armed_now = armed || !frame_previous;

  // Writable addresses, checked as byte 2 arrives. A status frame is captured too, so that its address
  // waits in an entry until the frame closes.
  assign writable = (ring_in_data <= STATUS_ADDRESS) || (ring_in_data[7:6] == 2'b01) || (ring_in_data[7:6] == 2'b10);
  assign frame_byte = armed_now && ring_in_frame;
  assign frame_close = armed && !ring_in_frame && (byte_count == 3'd4);
  assign answer = frame_byte && (byte_count == 3'd3) && command_read;
  assign write_close = frame_close && write_frame;
  assign commit = write_close && captured && !head_status;
  assign commit_now = commit && !freeze;
  assign release_now = buffer_valid && !freeze;
  assign write_go = commit_now || release_now;
  assign clear_go = pending_clear && !freeze;

  // The head entry feeds the staging banks, which decode its address in the landing clock and the one after, so
  // a write moves up from the second entry only into a head that is free in the next clock.
  assign address_byte = frame_byte && (byte_count == 3'd2) && command_write && writable;
  assign head_free = !buffer_valid && !second_valid && !move_load;
  assign head_free_next = !(freeze && (commit || buffer_valid));
  assign second_waits = second_valid || second_close || (second_load && ring_in_frame);
  assign move_closed = move_load && (second_valid || second_close);

  always_ff @(posedge ring_clk or negedge reset_n) begin
    if (!reset_n) begin
      armed <= 1'b0;
      byte_count <= 3'd0;
      node_match <= 1'b0;
      command_write <= 1'b0;
      command_read <= 1'b0;
      write_frame <= 1'b0;
      capture_load <= 1'b0;
      captured <= 1'b0;
      buffer_valid <= 1'b0;
      second_load <= 1'b0;
      second_captured <= 1'b0;
      second_valid <= 1'b0;
      move_load <= 1'b0;
      write_lost <= 1'b0;
      write_apply <= 1'b0;
      clear_apply <= 1'b0;
    end else begin
      // wait for a gap after reset
      armed <= armed_now;

      // count the bytes of a frame, five and more alike
      if (frame_byte && (byte_count != 3'd5)) begin
        byte_count <= byte_count + 3'd1;
      end else if (!ring_in_frame) begin
        byte_count <= 3'd0;
      end

      // decode the header bytes
      if (frame_byte && (byte_count == 3'd0)) begin
        node_match <= (ring_in_data == RING_NODE);
      end

      if (frame_byte && (byte_count == 3'd1)) begin
        command_write <= node_match && (ring_in_data == COMMAND_WRITE);
        command_read <= node_match && (ring_in_data == COMMAND_READ);
      end

      if (frame_byte && (byte_count == 3'd2)) begin
        write_frame <= command_write && writable;
      end

      // capture into the head entry when both entries are free, else into the second entry
      capture_load <= address_byte && head_free;
      second_load <= address_byte && !head_free && !second_valid;

      if (frame_byte && (byte_count == 3'd3)) begin
        captured <= capture_load;
      end else if (!ring_in_frame) begin
        captured <= 1'b0;
      end

      // A frame that stops after byte 2 clears the second entry's claim, as one that stops later does.
      second_captured <= ring_in_frame && (second_load || second_captured);

      // hold a write that arrives during the freeze, or that waits behind another
      if ((commit && freeze) || move_closed) begin
        buffer_valid <= 1'b1;
      end else if (release_now) begin
        buffer_valid <= 1'b0;
      end

      if (move_load) begin
        second_valid <= 1'b0;
      end else if (second_close) begin
        second_valid <= 1'b1;
      end

      move_load <= second_waits && !move_load && head_free_next;

      // byte 3 of the closing frame is in the forwarding register
      if (write_close && !captured && !second_captured) begin
        write_lost <= 1'b1;
      end else if (status_clear) begin
        write_lost <= 1'b0;
      end

      write_apply <= write_go;
      clear_apply <= clear_go;
    end
  end

  // The ring reset sets the clear here at once and the staging registers take it once the freeze is released.
  always_ff @(posedge ring_clk or negedge reset_n) begin
    if (!reset_n) begin
      pending_clear <= 1'b1;
    end else if (clear_go) begin
      pending_clear <= 1'b0;
    end
  end

  // late-write buffer, second entry
  logic       second_clk;
  logic [7:0] second_address;
  logic [7:0] second_data;

  sliven_clock_gate u_second_gate (
    .clk(ring_clk),
    .enable(second_load),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_address <= ring_out_data;
    second_data <= ring_in_data;
  end

  // late-write buffer, head entry
  logic       buffer_clk;
  logic [7:0] buffer_address;
  logic [7:0] buffer_data;

  sliven_clock_gate u_buffer_gate (
    .clk(ring_clk),
    .enable(capture_load || move_load),
    .test_enable(scan_en),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_address <= move_load ? second_address : ring_out_data;
    buffer_data <= move_load ? second_data : ring_in_data;
  end

  // An entry only ever holds a writable address, among which bits 7, 6, 2 and 0 pick out the status
  // register. A status frame clears write_lost at its close and never keeps its entry.
  assign head_status = !buffer_address[7] && !buffer_address[6] && buffer_address[2] && buffer_address[0];
  assign second_status = !second_address[7] && !second_address[6] && second_address[2] && second_address[0];
  assign second_close = write_close && second_captured && !second_status;
  assign status_clear = write_close && ring_out_data[2] &&
                        ((captured && head_status) || (second_captured && second_status));

  // staging registers
  sliven_ring_bank #(
    .WIDTH(33),
    .BASE(5'd0),
    .RESET_VALUE({1'b0, NOISE_B_RESET, NOISE_A_RESET})
  ) u_noise_bank (
    .ring_clk(ring_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .clear_next(clear_go),
    .write_next(write_go),
    .clear_apply(clear_apply),
    .write_apply(write_apply),
    .write_address(buffer_address),
    .write_data(buffer_data),
    .data_out({staged_bypass, staged_noise_b, staged_noise_a})
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_tables
    sliven_ring_bank #(
      .WIDTH(64),
      .BASE(5'(8 + bank)),
      .RESET_VALUE({8{WEIGHT_RESET}})
    ) u_weight_bank (
      .ring_clk(ring_clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .clear_next(clear_go),
      .write_next(write_go),
      .clear_apply(clear_apply),
      .write_apply(write_apply),
      .write_address(buffer_address),
      .write_data(buffer_data),
      .data_out(staged_weights[64*bank +: 64])
    );

    sliven_ring_bank #(
      .WIDTH(64),
      .BASE(5'(16 + bank)),
      .RESET_VALUE({8{BOOST_RESET}})
    ) u_boost_bank (
      .ring_clk(ring_clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .clear_next(clear_go),
      .write_next(write_go),
      .clear_apply(clear_apply),
      .write_apply(write_apply),
      .write_address(buffer_address),
      .write_data(buffer_data),
      .data_out(staged_boosts[64*bank +: 64])
    );
  end

  // read answer, addressed by byte 2 in the forwarding register
  logic [7:0] read_address;
  logic [7:0] read_data;

  assign read_address = ring_out_data;

  always_comb begin
    read_data = 8'h00;
    case (read_address[7:6])
      2'b00: begin
        case (read_address)
          8'h00: read_data = staged_noise_a[7:0];
          8'h01: read_data = staged_noise_a[15:8];
          8'h02: read_data = staged_noise_b[7:0];
          8'h03: read_data = staged_noise_b[15:8];
          8'h04: read_data = {7'd0, staged_bypass};
          STATUS_ADDRESS: read_data = {5'd0, write_lost, error_sync, missed_sync};
          default: read_data = 8'h00;
        endcase
      end
      2'b01: read_data = staged_weights[8*read_address[5:0] +: 8];
      2'b10: read_data = staged_boosts[8*read_address[5:0] +: 8];
      default: read_data = 8'h00;
    endcase
  end

  // forward every byte with one register of delay
  always_ff @(posedge ring_clk or negedge reset_n) begin
    if (!reset_n) begin
      ring_out_data <= 8'h00;
      ring_out_frame <= 1'b0;
    end else if (armed_now) begin
      ring_out_data <= answer ? read_data : ring_in_data;
      ring_out_frame <= ring_in_frame;
    end else begin
      ring_out_data <= 8'h00;
      ring_out_frame <= 1'b0;
    end
  end

endmodule
