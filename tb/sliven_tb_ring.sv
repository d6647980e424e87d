// Register ring driver and reference

`timescale 1ns/1ps

module sliven_tb_ring (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);

  localparam logic [7:0] NODE = 8'h5A;
  localparam logic [7:0] WRITE = 8'h01;
  localparam logic [7:0] READ = 8'h02;
  localparam logic [7:0] STATUS = 8'h05;

  int errors = 0;
  int reported = 0;
  longint ring_cycle = 0;
  bit check_on = 0;
  bit idle_noise = 0;
  bit abort = 0;
  int busy = 0;

  // staging model, by register address
  localparam int LATE_ENTRIES = 2;
  logic [7:0] staging [256];
  logic [7:0] late_address [LATE_ENTRIES];
  logic [7:0] late_data [LATE_ENTRIES];
  int late_count = 0;
  bit freeze = 0;
  bit clear_at_thaw = 0;
  bit write_lost = 0;
  logic [7:0] status_expect = 8'h00;
  logic [7:0] status_mask = 8'h00;

  // Release 1.2 ignores every status frame. Its write_lost is kept beside the real one, so that a case can say
  // whether its status reads would differ there.
  bit write_lost_before = 0;
  int status_reads = 0;
  int status_reads_differ = 0;
  bit status_due = 0;

  // forwarding reference
  logic [8:0] expected_out = '0;
  logic [8:0] expected_mask = '1;
  int sync_count = 0;
  bit armed = 0;
  bit previous_frame = 0;
  int position = 0;
  logic [7:0] received [8];
  logic [7:0] reply = '0;
  bit reply_due = 0;
  int reply_count = 0;
  int write_count = 0;
  real commit_times [$];

  function automatic void fail(input string message);
    errors++;
    if (reported < 20) begin
      reported++;
      $display("ERROR ring %.1f ns, ring cycle %0d: %s", $realtime, ring_cycle, message);
    end
  endfunction

  function automatic logic [7:0] reset_value(input logic [7:0] address);
    if (address >= 8'h40 && address <= 8'h7F) return 8'h10;
    if (address >= 8'h80 && address <= 8'hBF) return 8'h20;
    return 8'h00;
  endfunction

  function automatic bit writable(input logic [7:0] address);
    return address <= 8'h04 || (address >= 8'h40 && address <= 8'hBF);
  endfunction

  function automatic void clear_staging();
    for (int address = 0; address < 256; address++) staging[address] = reset_value(8'(address));
  endfunction

  function automatic void land(input logic [7:0] address, input logic [7:0] data);
    if (!writable(address)) return;
    staging[address] = (address == 8'h04) ? (data & 8'h01) : data;
  endfunction

  // Writes that the freeze holds back wait in the two-entry buffer in arrival order, and a third one is lost
  function automatic void commit(input logic [7:0] address, input logic [7:0] data);
    write_count++;
    commit_times.push_back($realtime);
    if (!freeze) begin
      land(address, data);
    end else if (late_count < LATE_ENTRIES) begin
      late_address[late_count] = address;
      late_data[late_count] = data;
      late_count++;
    end else begin
      write_lost = 1;
      write_lost_before = 1;
    end
  endfunction

  // A status frame holds an entry only until its close, and with data bit 2 set it clears write_lost there. One
  // that finds both entries full is lost like a write and clears nothing.
  function automatic void status_write(input logic [7:0] data);
    write_count++;
    commit_times.push_back($realtime);
    if (freeze && late_count == LATE_ENTRIES) write_lost = 1;
    else if (data[2]) write_lost = 0;
  endfunction

  // Release the model's freeze, as the ring side does once it sees the request low, and land the oldest entry first
  function automatic void thaw();
    freeze = 0;
    if (clear_at_thaw) clear_staging();
    clear_at_thaw = 0;
    for (int entry = 0; entry < late_count; entry++) land(late_address[entry], late_data[entry]);
    late_count = 0;
  endfunction

  initial begin
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    for (int i = 0; i < 8; i++) received[i] = '0;
    clear_staging();
  end

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Clear the forwarding path and the staging model at once on reset
  always @(negedge ring_rst_n) begin
    sync_count = 0;
    armed = 0;
    position = 0;
    reply_due = 0;
    status_due = 0;
    expected_out = '0;
    expected_mask = '1;
    write_lost = 0;
    write_lost_before = 0;
    late_count = 0;
    if (freeze) clear_at_thaw = 1;
    else clear_staging();
    #1;
    if (check_on && (ring_out_frame !== 1'b0 || ring_out_data !== 8'h00))
      fail($sformatf("ring outputs %b/%02h one ns after ring reset, expected low", ring_out_frame, ring_out_data));
  end

  // Check the outputs of the last edge, then predict this edge
  always @(posedge ring_clk) begin : reference
    logic frame_in;
    logic [7:0] data_in;
    logic [8:0] out;
    logic [8:0] seen;

    seen = {ring_out_frame, ring_out_data};
    if (check_on && status_due && ((seen ^ expected_out) & expected_mask) != 0)
      fail($sformatf("status reads %02h, expected %02h under mask %02h", seen[7:0], expected_out[7:0],
                     expected_mask[7:0]));
    else if (check_on && ((seen ^ expected_out) & expected_mask) != 0)
      fail($sformatf("ring_out %b/%02h, expected %b/%02h", seen[8], seen[7:0], expected_out[8], expected_out[7:0]));
    status_due = 0;
    if (check_on && $isunknown(seen))
      fail("ring_out is unknown");
    if (reply_due) begin
      reply = seen[7:0];
      reply_count++;
    end
    reply_due = 0;

    frame_in = ring_in_frame;
    data_in = ring_in_data;
    out = '0;
    expected_mask = '1;
    if (!ring_rst_n) begin
      sync_count = 0;
      armed = 0;
      position = 0;
    end else if (sync_count < 2) begin
      sync_count++;
      armed = 0;
      position = 0;
    end else begin

      // Drop a frame that is under way at the release, and decode one that starts in the first cycle out of reset
      if (!armed && sync_count == 2 && !previous_frame) armed = 1;
      sync_count = 3;
      if (!armed) begin
        armed = !frame_in;
      end else if (frame_in) begin
        if (!previous_frame) position = 0;
        if (position < 8) received[position] = data_in;
        out = {1'b1, data_in};
        if (position == 3 && received[0] == NODE && received[1] == READ) begin
          reply_due = 1;
          if (received[2] == STATUS) begin
            // Predict write_lost and the zero bits at every read, and the core's two bits where the test knows them
            if (status_mask[2] && status_expect[2] !== write_lost)
              fail($sformatf("the test expects write_lost %0d, the reference %0d", status_expect[2], write_lost));
            out = {1'b1, 5'b00000, write_lost, status_expect[1:0]};
            expected_mask = {7'h7F, status_mask[1:0]};
            status_due = 1;
            status_reads++;
            if (write_lost != write_lost_before) status_reads_differ++;
          end else begin
            out = {1'b1, writable(received[2]) ? staging[received[2]] : 8'h00};
            expected_mask = 9'h1FF;
          end
        end
        position++;
      end else begin
        if (previous_frame && position == 4 && received[0] == NODE && received[1] == WRITE) begin
          if (received[2] == STATUS) status_write(received[3]);
          else if (writable(received[2])) commit(received[2], received[3]);
        end
        out = {1'b0, data_in};
        position = 0;
      end
    end
    previous_frame = frame_in;
    expected_out = out;
  end

  // Drive one frame of the given bytes, then the gap
  task automatic send(input logic [7:0] bytes [8], input int length, input int gap, input bit abortable = 0);
    for (int i = 0; i < length && !(abortable && abort); i++) begin
      @(negedge ring_clk);
      ring_in_frame <= 1'b1;
      ring_in_data <= bytes[i];
    end
    for (int i = 0; i < gap; i++) begin
      @(negedge ring_clk);
      ring_in_frame <= 1'b0;
      ring_in_data <= idle_noise ? 8'($urandom) : 8'h00;
    end
  endtask

  task automatic write(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] bytes [8];
    bytes = '{NODE, WRITE, address, data, 0, 0, 0, 0};
    send(bytes, 4, 1);
  endtask

  // Read a register, and wait until its answer has passed the check
  task automatic read(input logic [7:0] address, output logic [7:0] data);
    logic [7:0] bytes [8];
    int count;
    count = reply_count;
    bytes = '{NODE, READ, address, 8'hC3, 0, 0, 0, 0};
    send(bytes, 4, 1);
    @(posedge ring_clk);
    @(posedge ring_clk);
    if (reply_count == count) fail($sformatf("no answer seen to the read of %02h", address));
    data = reply;
  endtask

  task automatic read_status(input logic [7:0] expect_value, input logic [7:0] mask, output logic [7:0] data);
    status_expect = expect_value;
    status_mask = mask;
    read(STATUS, data);
    status_mask = 8'h00;
  endtask

  // Random frames for other nodes, of every length, with random gaps
  task automatic traffic(input int frames);
    logic [7:0] bytes [8];
    int length;
    busy++;
    for (int count = 0; count < frames && !abort; count++) begin
      length = 1 + int'($urandom % 7);
      for (int i = 0; i < 8; i++) bytes[i] = 8'($urandom);
      if (length >= 4 && bytes[0] == NODE) bytes[0] = 8'hA5;
      send(bytes, length, abort ? 1 : 1 + int'($urandom % 3), 1);
    end
    busy--;
  endtask

endmodule
