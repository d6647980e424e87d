// Line buffer

module sliven_line_buffer
  import sliven_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                px_valid,
  input  logic [11:0]         px_data,
  input  logic [10:0]         px_line,
  input  logic [10:0]         px_column,
  input  logic                band_start,
  input  logic [8:0]          band_index,
  input  logic                band_top_pad,
  input  logic                band_bottom_pad,
  input  logic                bypass,
  output logic                bf_valid,
  output logic [2:0]          bf_row,
  output logic [127:0]        bf_data,
  output logic [TAG_BITS-1:0] bf_tag,
  output logic                bt_valid,
  output logic [1:0]          bt_row,
  output logic [8:0]          bt_column,
  output logic [47:0]         bt_data,
  output logic [TAG_BITS-1:0] bt_tag,
  output logic                busy
);

  // The former starts a block this many clocks into its slot, so row y must land in slot clocks 2y - 6
  // to 2y + 8. A row lands 5 clocks after its event, so upper rows land by 2y + 7 with two writes in the
  // way, and the closest lower row, row 6 of a padded band, lands no earlier than clock 7.
  localparam int FORMER_START = 9;

  typedef struct packed {
    logic       valid;
    logic [2:0] row;
    logic       fetch;
    logic       read;
    logic [1:0] sram;
    logic [2:0] mode;
    logic       mirror;
  } row_event_t;

  // Take floor(q/2) mod 5 by folding nibbles, since 16 = 1 mod 5
  function automatic logic [2:0] quad_rotation(input logic [8:0] quad);
    logic [4:0] folded;
    folded = {1'b0, quad[8:5]} + {1'b0, quad[4:1]};
    quad_rotation = 3'(folded % 5'd5);
  endfunction

  // Rotate the 10-bit word index right by twice the rotation
  function automatic logic [9:0] word_location(input logic [9:0] index, input logic [2:0] rotation);
    case (rotation)
      3'd1: word_location = {index[1:0], index[9:2]};
      3'd2: word_location = {index[3:0], index[9:4]};
      3'd3: word_location = {index[5:0], index[9:6]};
      3'd4: word_location = {index[7:0], index[9:8]};
      default: word_location = index;
    endcase
  endfunction

  // Take four columns from the new word and pixels 1 to 4 of the word before
  function automatic logic [47:0] next_columns(input logic [2:0] mode, input logic [47:0] word, input logic [47:0] leftover);
    case (mode)
      3'd0: next_columns = word[47:0];
      3'd1: next_columns = {word[35:0], leftover[47:36]};
      3'd2: next_columns = {word[23:0], leftover[47:24]};
      3'd3: next_columns = {word[11:0], leftover[47:12]};
      3'd4: next_columns = leftover;
      default: next_columns = {leftover[11:0], leftover[23:12], leftover[35:24], leftover[47:36]};
    endcase
  endfunction

  // Order the row events of a slot, {fetch, row} at each position
  // An ordinary band alternates upper and lower rows, which lie in different regions, so two reads of one
  // SRAM are never adjacent. A padded band fetches a word once for rows y and 7 - y, and the row without a
  // fetch takes the columns of the event before it. Row 7 fetches its word again, because row 0 must land
  // by step 15 of the block before and row 7 no earlier, which leaves one clock for both.
  function automatic logic [3:0] event_order(input logic [2:0] position, input logic padded);
    if (!padded)
      event_order = {1'b1, position[0], position[2], position[1]};
    else
      case (position)
        3'd0: event_order = {1'b1, 3'd0};
        3'd1: event_order = {1'b1, 3'd1};
        3'd2: event_order = {1'b0, 3'd6};
        3'd3: event_order = {1'b1, 3'd2};
        3'd4: event_order = {1'b0, 3'd5};
        3'd5: event_order = {1'b1, 3'd3};
        3'd6: event_order = {1'b0, 3'd4};
        default: event_order = {1'b1, 3'd7};
      endcase
  endfunction

  // Register the input pixel
  // px_valid gates this stage directly, so frame control must drive it from a flip-flop.
  logic        pixel_clk;
  logic [11:0] pixel_data;
  logic [1:0]  pixel_line;
  logic        pixel_region;
  logic [2:0]  pixel_rotation;

  sliven_clock_gate u_pixel_gate (
    .clk(clk),
    .enable(px_valid),
    .test_enable(scan_en),
    .gated_clk(pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel_data <= px_data;
    pixel_line <= px_line[1:0];
    pixel_region <= px_line[2];
    pixel_rotation <= quad_rotation(px_line[10:2]);
  end

  // Pack five pixels a word
  logic [2:0] word_position;
  logic [2:0] position_now;
  logic [2:0] position_next;
  logic [7:0] line_word;
  logic       word_complete;
  logic       frame_begins;
  logic [3:0] slot_load;

  assign position_now = (px_column == 11'd0) ? 3'd0 : word_position;
  assign word_complete = px_valid && position_now == 3'd4;
  assign frame_begins = px_valid && px_line == 11'd0 && px_column == 11'd0;

  always_comb begin
    position_next = word_position;
    if (word_complete)
      position_next = 3'd0;
    else if (px_valid)
      position_next = position_now + 3'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_position <= 3'd0;
      line_word <= 8'd0;
      slot_load <= 4'd0;
    end else begin
      word_position <= position_next;
      if (px_valid && px_column == 11'd0)
        line_word <= 8'd0;
      else if (word_complete)
        line_word <= line_word + 8'd1;
      for (int j = 0; j < 4; j++)
        slot_load[j] <= px_valid && position_now == 3'(j);
    end
  end

  // Hold pixels 0 to 3 of the word
  // Pixel 4 goes to the SRAM straight from the input stage, in the clock after it arrives.
  logic [11:0] pixel_slot [4];

  for (genvar j = 0; j < 4; j++) begin : g_slot
    logic slot_clk;

    sliven_clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_load[j]),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    logic [11:0] value;

    always_ff @(posedge slot_clk)
      value <= pixel_data;

    assign pixel_slot[j] = value;
  end

  // Track the band
  logic       band_active;
  logic [8:0] slot_index;
  logic [3:0] slot_clock;
  logic [2:0] slot_phase;
  logic [8:0] read_word;
  logic       slot_reads;
  logic       top_pad;
  logic       bottom_pad;
  logic       band_bypass;
  logic       tag_bank;
  logic       upper_region;
  logic       lower_region;
  logic [2:0] upper_rotation;
  logic [2:0] lower_rotation;
  logic [8:0] previous_quad;
  logic [8:0] upper_quad;
  logic [8:0] lower_quad;

  assign previous_quad = band_index - 9'd1;
  assign upper_quad = band_top_pad ? 9'd0 : previous_quad;
  assign lower_quad = band_bottom_pad ? previous_quad : band_index;
  assign slot_reads = slot_phase != 3'd4 && !read_word[8];

  // Locate the event's word and the pixel writer's word
  logic [2:0] event_position;
  logic [2:0] event_row;
  logic       event_fetch;
  logic       event_read;
  logic       event_upper;
  logic [1:0] event_line;
  logic [9:0] read_location;
  logic [1:0] read_sram;
  logic [9:0] write_location;
  logic [1:0] write_sram;

  assign {event_fetch, event_row} = event_order(event_position, top_pad || bottom_pad);
  assign event_read = event_fetch && slot_reads;
  assign event_upper = !event_row[2];
  assign event_line = event_row[1:0] ^ {2{event_upper ? top_pad : bottom_pad}};
  assign read_location = word_location({event_line, read_word[7:0]}, event_upper ? upper_rotation : lower_rotation);
  assign read_sram = {event_upper ? upper_region : lower_region, read_location[9]};
  assign write_location = word_location({pixel_line, line_word}, pixel_rotation);
  assign write_sram = {pixel_region, write_location[9]};

  // Delay a write by one clock where its SRAM is read in this clock
  logic [3:0] sram_enable;
  logic [3:0] sram_write;
  logic [3:0] sram_read;
  logic       write_go;
  logic       write_hold;
  logic       write_held;
  logic [1:0] held_sram;
  logic [3:0] write_next;

  assign sram_read = sram_enable & ~sram_write;
  assign write_hold = word_complete && sram_read[write_sram];
  assign write_go = word_complete && !sram_read[write_sram];

  always_comb begin
    for (int x = 0; x < 4; x++)
      write_next[x] = (write_go && write_sram == 2'(x)) || (write_held && held_sram == 2'(x));
  end

  // Issue eight row events a slot
  // A read waits while its SRAM is written in the next clock or read in this one.
  logic       event_pending;
  logic       event_pending_next;
  logic       event_go;
  row_event_t event_now;

  assign event_go = event_pending && !(event_read && (write_next[read_sram] || sram_read[read_sram]));

  always_comb begin
    event_pending_next = event_pending;
    if (event_go && event_position == 3'd7)
      event_pending_next = 1'b0;
    if (band_start || (band_active && slot_clock == 4'd15 && slot_index < 9'd320))
      event_pending_next = 1'b1;
  end

  always_comb begin
    event_now.valid = event_go;
    event_now.row = event_row;
    event_now.fetch = event_fetch;
    event_now.read = event_read;
    event_now.sram = read_sram;
    event_now.mode = slot_phase;
    if (!slot_reads && slot_phase != 3'd4)
      event_now.mode = 3'd5;
    event_now.mirror = slot_index == 9'd0;
  end

  // Step the band sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_active <= 1'b0;
      slot_index <= 9'd0;
      slot_clock <= 4'd0;
      slot_phase <= 3'd0;
      read_word <= 9'd0;
      top_pad <= 1'b0;
      bottom_pad <= 1'b0;
      band_bypass <= 1'b0;
      tag_bank <= 1'b0;
      upper_region <= 1'b0;
      lower_region <= 1'b0;
      upper_rotation <= 3'd0;
      lower_rotation <= 3'd0;
      event_pending <= 1'b0;
      event_position <= 3'd0;
    end else begin
      event_pending <= event_pending_next;
      if (event_go)
        event_position <= event_position + 3'd1;
      if (band_start) begin
        band_active <= 1'b1;
        slot_index <= 9'd0;
        slot_clock <= 4'd0;
        slot_phase <= 3'd0;
        read_word <= 9'd0;
        top_pad <= band_top_pad;
        bottom_pad <= band_bottom_pad;
        band_bypass <= bypass;
        tag_bank <= previous_quad[0];
        upper_region <= upper_quad[0];
        lower_region <= lower_quad[0];
        upper_rotation <= quad_rotation(upper_quad);
        lower_rotation <= quad_rotation(lower_quad);
        event_position <= 3'd0;
      end else if (band_active) begin
        slot_clock <= slot_clock + 4'd1;
        if (slot_clock == 4'd15) begin
          slot_index <= slot_index + 9'd1;
          slot_phase <= (slot_phase == 3'd4) ? 3'd0 : slot_phase + 3'd1;
          read_word <= read_word + {8'd0, slot_reads};
          band_active <= slot_index != 9'd322;
        end
      end
    end
  end

  // Request the SRAMs, writes first
  // A read register takes its word at the second edge after the read, so settle and capture follow
  // sram_read by one and two clocks.
  logic [3:0] read_settle;
  logic [3:0] read_capture;
  logic       write_from_hold;
  logic       address_load;
  logic       address_clk;
  logic [8:0] sram_address [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 4'd0;
      sram_write <= 4'd0;
      read_settle <= 4'd0;
      read_capture <= 4'd0;
      write_held <= 1'b0;
      held_sram <= 2'd0;
      write_from_hold <= 1'b0;
      address_load <= 1'b0;
    end else begin
      for (int x = 0; x < 4; x++) begin
        sram_write[x] <= write_next[x];
        sram_enable[x] <= write_next[x] || (event_go && event_read && read_sram == 2'(x));
      end
      read_settle <= sram_read;
      read_capture <= read_settle;
      write_held <= write_hold;
      if (write_hold)
        held_sram <= write_sram;
      write_from_hold <= write_held;
      address_load <= position_next == 3'd4 || event_pending_next;
    end
  end

  sliven_clock_gate u_address_gate (
    .clk(clk),
    .enable(address_load),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  // Keep a held write's address until its write
  always_ff @(posedge address_clk) begin
    for (int x = 0; x < 4; x++) begin
      if (word_complete && write_sram == 2'(x))
        sram_address[x] <= write_location[8:0];
      else if (event_go && event_read && read_sram == 2'(x))
        sram_address[x] <= read_location[8:0];
    end
  end

  // Keep pixel 4 of a held word
  // The next word's pixel 0 replaces it in the input stage in the clock before the held write.
  logic        held_clk;
  logic [11:0] held_pixel;
  logic [63:0] write_data;

  sliven_clock_gate u_held_gate (
    .clk(clk),
    .enable(write_held),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk)
    held_pixel <= pixel_data;

  assign write_data = {4'd0, write_from_hold ? held_pixel : pixel_data, pixel_slot[3], pixel_slot[2], pixel_slot[1], pixel_slot[0]};

  // Connect the line-buffer SRAMs
  logic [63:0] sram_data [4];

  sliven_sram u_lb0 (
    .clk(clk),
    .enable(sram_enable[0]),
    .write(sram_write[0]),
    .address(sram_address[0]),
    .write_data(write_data),
    .write_mask({64{1'b1}}),
    .capture(read_capture[0]),
    .read_data(sram_data[0])
  );

  sliven_sram u_lb1 (
    .clk(clk),
    .enable(sram_enable[1]),
    .write(sram_write[1]),
    .address(sram_address[1]),
    .write_data(write_data),
    .write_mask({64{1'b1}}),
    .capture(read_capture[1]),
    .read_data(sram_data[1])
  );

  sliven_sram u_lb2 (
    .clk(clk),
    .enable(sram_enable[2]),
    .write(sram_write[2]),
    .address(sram_address[2]),
    .write_data(write_data),
    .write_mask({64{1'b1}}),
    .capture(read_capture[2]),
    .read_data(sram_data[2])
  );

  sliven_sram u_lb3 (
    .clk(clk),
    .enable(sram_enable[3]),
    .write(sram_write[3]),
    .address(sram_address[3]),
    .write_data(write_data),
    .write_mask({64{1'b1}}),
    .capture(read_capture[3]),
    .read_data(sram_data[3])
  );

  // Register the read data
  logic [59:0] read_data [4];

  for (genvar x = 0; x < 4; x++) begin : g_read
    logic read_clk;

    sliven_clock_gate u_read_gate (
      .clk(clk),
      .enable(read_capture[x]),
      .test_enable(scan_en),
      .gated_clk(read_clk)
    );

    logic [59:0] value;

    always_ff @(posedge read_clk)
      value <= sram_data[x][59:0];

    assign read_data[x] = value;
  end

  // Pipeline the row events
  // An event's read data is in its read register in column_event, four clocks after the event.
  row_event_t access_event;
  row_event_t settle_event;
  row_event_t capture_event;
  row_event_t column_event;
  logic [7:0] leftover_load;
  logic       column_valid;
  logic [7:0] column_load;
  logic       column_mirror;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_event <= '0;
      settle_event <= '0;
      capture_event <= '0;
      column_event <= '0;
      leftover_load <= 8'd0;
      column_valid <= 1'b0;
      column_load <= 8'd0;
      column_mirror <= 1'b0;
    end else begin
      access_event <= event_now;
      settle_event <= access_event;
      capture_event <= settle_event;
      column_event <= capture_event;
      for (int y = 0; y < 8; y++) begin
        leftover_load[y] <= capture_event.valid && capture_event.read && capture_event.row == 3'(y);
        column_load[y] <= column_event.valid && column_event.row == 3'(y);
      end
      column_valid <= capture_event.valid && capture_event.fetch;
      column_mirror <= column_event.mirror;
    end
  end

  // Extract the new columns
  logic [47:0] leftover [8];
  logic [59:0] column_word;
  logic [47:0] column_data;

  assign column_word = read_data[column_event.sram];
  assign column_data = next_columns(column_event.mode, column_word[47:0], leftover[column_event.row]);

  for (genvar y = 0; y < 8; y++) begin : g_leftover
    logic leftover_clk;

    sliven_clock_gate u_leftover_gate (
      .clk(clk),
      .enable(leftover_load[y]),
      .test_enable(scan_en),
      .gated_clk(leftover_clk)
    );

    logic [47:0] value;

    always_ff @(posedge leftover_clk)
      value <= column_word[59:12];

    assign leftover[y] = value;
  end

  // Start the former one clock ahead of step 0
  logic                block_start;
  logic                block_flush;
  logic [TAG_BITS-1:0] block_tag;
  logic                former_busy;

  assign block_flush = slot_index > 9'd320;

  always_comb begin
    block_tag = '0;
    block_tag[TAG_FLUSH] = block_flush;
    block_tag[TAG_FIRST] = slot_index == 9'd0;
    block_tag[TAG_LAST] = slot_index == 9'd320;
    block_tag[TAG_TOP_PAD] = top_pad;
    block_tag[TAG_BOTTOM_PAD] = bottom_pad;
    block_tag[TAG_BANK] = tag_bank;
    block_tag[TAG_BYPASS] = band_bypass;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      block_start <= 1'b0;
    else
      block_start <= band_active && slot_clock == 4'(FORMER_START - 2);
  end

  sliven_block_former u_block_former (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .column_valid(column_valid),
    .column_data(column_data),
    .column_load(column_load),
    .column_mirror(column_mirror),
    .block_start(block_start),
    .block_tag(block_tag),
    .block_column(slot_index - 9'd1),
    .block_rows(!band_bypass),
    .block_tile(band_bypass && !top_pad && slot_index != 9'd0 && !block_flush),
    .bf_valid(bf_valid),
    .bf_row(bf_row),
    .bf_data(bf_data),
    .bf_tag(bf_tag),
    .bt_valid(bt_valid),
    .bt_row(bt_row),
    .bt_column(bt_column),
    .bt_data(bt_data),
    .bt_tag(bt_tag),
    .busy(former_busy)
  );

  assign busy = band_active || event_pending || access_event.valid || settle_event.valid || capture_event.valid ||
                column_event.valid || (|column_load) || former_busy;

  // Check the slot and the pixel writer
  // Every event must issue before the slot's word index moves on, and a held write must be alone.
  events_in_slot: assert property (@(posedge clk) disable iff (!rst_n)
    band_active && slot_clock == 4'd15 && event_pending |-> event_go && event_position == 3'd7);
  hold_alone: assert property (@(posedge clk) disable iff (!rst_n) !(write_held && word_complete));

  // Track released words for the assertion
  // Clear the tracking at every frame start too, because a partial last quad is written but never read.
  logic [2047:0] word_held;
  logic [10:0]   write_index;
  logic [10:0]   read_index;
  logic          read_releases;

  assign write_index = {write_sram, write_location[8:0]};
  assign read_index = {read_sram, read_location[8:0]};
  assign read_releases = event_upper ? !top_pad : bottom_pad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_held <= '0;
    end else if (frame_begins) begin
      word_held <= '0;
    end else begin
      if (event_go && event_read && read_releases)
        word_held[read_index] <= 1'b0;
      if (word_complete)
        word_held[write_index] <= 1'b1;
    end
  end

  write_after_release: assert property (@(posedge clk) disable iff (!rst_n) !(word_complete && word_held[write_index]));

endmodule
