// Raster reorder

module sliven_reorder
  import sliven_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                ot_valid,
  input  logic [1:0]          ot_row,
  input  logic [8:0]          ot_column,
  input  logic [47:0]         ot_data,
  input  logic [TAG_BITS-1:0] ot_tag,
  input  logic                bt_valid,
  input  logic [1:0]          bt_row,
  input  logic [8:0]          bt_column,
  input  logic [47:0]         bt_data,
  input  logic [TAG_BITS-1:0] bt_tag,
  input  logic                ol_start,
  input  logic                ol_bank,
  input  logic [1:0]          ol_line,
  input  logic                ol_first,
  input  logic                ol_half,
  output logic [15:0]         pix_out_tdata,
  output logic                pix_out_tvalid,
  output logic                pix_out_tuser,
  output logic                pix_out_tlast,
  output logic                busy
);

  localparam int PREFETCH_DEPTH = 3;

  // tile placement
  // Tiles arrive in column order from column 0, so the start of tile t (word floor(4t/5),
  // pixel 4t mod 5) is stepped on from the previous tile rather than divided out.
  function automatic logic [10:0] next_tile(input logic [10:0] placement);
    if (placement[2:0] == 3'd0) begin
      return {placement[10:3], 3'd4};
    end
    return {placement[10:3] + 8'd1, placement[2:0] - 3'd1};
  endfunction

  logic [11:0] filtered_tile;
  logic [11:0] bypass_tile;
  logic [11:0] filtered_start;
  logic [11:0] bypass_start;

  assign filtered_start = ot_row != 2'd0 ? filtered_tile
      : {ot_tag[TAG_BANK], ot_column == 9'd0 ? 11'd0 : next_tile(filtered_tile[10:0])};
  assign bypass_start = bt_row != 2'd0 ? bypass_tile
      : {bt_tag[TAG_BANK], bt_column == 9'd0 ? 11'd0 : next_tile(bypass_tile[10:0])};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filtered_tile <= '0;
      bypass_tile <= '0;
    end else begin
      if (ot_valid && ot_row == 2'd0) begin
        filtered_tile <= filtered_start;
      end
      if (bt_valid && bt_row == 2'd0) begin
        bypass_tile <= bypass_start;
      end
    end
  end

  // tile row capture, one register a stream
  // Each stream's own valid, driven from a flop in its source unit, gates its capture register,
  // because a tile row cannot be predicted a cycle ahead.
  logic        filtered_clk;
  logic        bypass_clk;
  logic [61:0] filtered_row;
  logic [61:0] bypass_row;

  sliven_clock_gate u_filtered_gate (
    .clk(clk),
    .enable(ot_valid),
    .test_enable(scan_en),
    .gated_clk(filtered_clk)
  );

  sliven_clock_gate u_bypass_gate (
    .clk(clk),
    .enable(bt_valid),
    .test_enable(scan_en),
    .gated_clk(bypass_clk)
  );

  always_ff @(posedge filtered_clk) begin
    filtered_row <= {filtered_start[11], ot_row, filtered_start[10:0], ot_data};
  end

  always_ff @(posedge bypass_clk) begin
    bypass_row <= {bypass_start[11], bt_row, bypass_start[10:0], bt_data};
  end

  // write queue slots
  logic       arriving;
  logic [1:0] entry_load;
  logic       pushing;
  logic       push_slot;
  logic       from_bypass;

  assign arriving = ot_valid || bt_valid;
  assign pushing = |entry_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_load <= '0;
      push_slot <= 1'b0;
      from_bypass <= 1'b0;
    end else begin
      entry_load[0] <= arriving && (push_slot ^ pushing) == 1'b0;
      entry_load[1] <= arriving && (push_slot ^ pushing) == 1'b1;
      if (pushing) begin
        push_slot <= !push_slot;
      end
      if (arriving) begin
        from_bypass <= bt_valid;
      end
    end
  end

  logic [61:0] queued_row;

  assign queued_row = from_bypass ? bypass_row : filtered_row;

  // write queue, two tile rows
  logic [61:0] entry [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    logic        entry_clk;
    logic [61:0] queued;

    sliven_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load[slot]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queued <= queued_row;
    end

    assign entry[slot] = queued;
  end

  // tile writer
  // A row that spans two words is written in two cycles from one rotated data word, with the
  // second word's address one above the first.
  logic        pop_slot;
  logic [1:0]  queue_count;
  logic        write_issue;
  logic        write_hold;
  logic        write_go;
  logic        second_pending;
  logic [1:0]  second_sram;
  logic [2:0]  second_pixel;
  logic [61:0] head;
  logic [1:0]  head_sram;
  logic [8:0]  head_address;
  logic [2:0]  head_pixel;
  logic        head_splits;
  logic [1:0]  next_count;
  logic        next_second;
  logic [3:0]  rb_reading;

  assign head = entry[pop_slot];
  assign head_sram = {head[61], head[60]};
  assign head_address = {head[59], head[58:51]};
  assign head_pixel = head[50:48];
  assign head_splits = head_pixel >= 3'd2;

  // Hold the head one clock when its SRAM reads in this clock, because the two-clock read
  // leaves the SRAM idle in the clock after a read.
  assign write_hold = rb_reading[head_sram];
  assign write_go = write_issue && !write_hold;
  assign next_count = queue_count + 2'(pushing) - 2'(write_go);
  assign next_second = write_go && head_splits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_slot <= 1'b0;
      queue_count <= '0;
      write_issue <= 1'b0;
      second_pending <= 1'b0;
      second_sram <= '0;
      second_pixel <= '0;
    end else begin
      queue_count <= next_count;
      write_issue <= next_count != 2'd0 && !next_second;
      second_pending <= next_second;
      if (write_go) begin
        pop_slot <= !pop_slot;
        second_sram <= head_sram;
        second_pixel <= head_pixel;
      end
    end
  end

  // rotated write data and pixel masks
  logic        write_data_clk;
  logic [59:0] write_pixels;
  logic [4:0]  pixel_mask;
  logic [4:0]  first_mask;
  logic [4:0]  second_mask;

  sliven_clock_gate u_write_data_gate (
    .clk(clk),
    .enable(write_issue),
    .test_enable(scan_en),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_pixels <= 60'({2{12'd0, head[47:0]}} >> (12 * (5 - head_pixel)));
  end

  always_comb begin
    case (head_pixel)
      3'd0: first_mask = 5'b01111;
      3'd1: first_mask = 5'b11110;
      3'd2: first_mask = 5'b11100;
      3'd3: first_mask = 5'b11000;
      default: first_mask = 5'b10000;
    endcase
    case (second_pixel)
      3'd2: second_mask = 5'b00001;
      3'd3: second_mask = 5'b00011;
      default: second_mask = 5'b00111;
    endcase
  end

  // raster fetch
  // The next line starts fetching while the last pixels of the previous line still leave,
  // because the 17-clock lead is longer than the gap between lines at the shortest line period.
  logic                      fetching;
  logic [1:0]                read_sram;
  logic                      read_line;
  logic [7:0]                fetch_word;
  logic                      read_access;
  logic                      read_settling;
  logic [3:0]                read_capture;
  logic [PREFETCH_DEPTH-1:0] prefetch_load;
  logic [1:0]                prefetch_count;
  logic                      read_request;
  logic                      read_blocked;
  logic                      read_go;

  // Keep at most three words fetched or in flight, leave each cycle a write claims to the writer,
  // and leave the clock after a read idle.
  assign read_request = fetching
      && 3'(prefetch_count) + 3'(read_access) + 3'(read_settling) + 3'(|read_capture) + 3'(|prefetch_load)
      < 3'(PREFETCH_DEPTH);
  assign read_blocked = (write_go && head_sram == read_sram) || (second_pending && second_sram == read_sram)
      || read_access;
  assign read_go = read_request && !read_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      read_sram <= '0;
      read_line <= 1'b0;
      fetch_word <= '0;
    end else if (ol_start) begin
      fetching <= 1'b1;
      read_sram <= {ol_bank, ol_line[1]};
      read_line <= ol_line[0];
      fetch_word <= '0;
    end else if (read_go) begin
      fetch_word <= fetch_word + 8'd1;
      if (fetch_word == 8'(LINE_WORDS - 1)) begin
        fetching <= 1'b0;
      end
    end
  end

  // SRAM controls
  logic [3:0] rb_enable;
  logic [3:0] rb_write;
  logic [8:0] rb_address [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_enable <= '0;
      rb_write <= '0;
      for (int sram = 0; sram < 4; sram++) begin
        rb_address[sram] <= '0;
      end
      pixel_mask <= '0;
    end else begin
      for (int sram = 0; sram < 4; sram++) begin
        if (write_go && head_sram == 2'(sram)) begin
          rb_enable[sram] <= 1'b1;
          rb_write[sram] <= 1'b1;
          rb_address[sram] <= head_address;
        end else if (second_pending && second_sram == 2'(sram)) begin
          rb_enable[sram] <= 1'b1;
          rb_write[sram] <= 1'b1;
          rb_address[sram] <= rb_address[sram] + 9'd1;
        end else if (read_go && read_sram == 2'(sram)) begin
          rb_enable[sram] <= 1'b1;
          rb_write[sram] <= 1'b0;
          rb_address[sram] <= {read_line, fetch_word[7:0]};
        end else begin
          rb_enable[sram] <= 1'b0;
        end
      end
      if (write_go) begin
        pixel_mask <= first_mask;
      end else if (second_pending) begin
        pixel_mask <= second_mask;
      end
    end
  end

  // reorder banks
  logic [63:0] rb_write_data;
  logic [63:0] rb_write_mask;
  logic [63:0] rb_read_data [4];

  assign rb_write_data = {4'd0, write_pixels};
  assign rb_reading = rb_enable & ~rb_write;
  assign rb_write_mask = {4'd0, {12{pixel_mask[4]}}, {12{pixel_mask[3]}}, {12{pixel_mask[2]}},
      {12{pixel_mask[1]}}, {12{pixel_mask[0]}}};

  sliven_sram u_rb0 (
    .clk(clk),
    .enable(rb_enable[0]),
    .write(rb_write[0]),
    .address(rb_address[0]),
    .write_data(rb_write_data),
    .write_mask(rb_write_mask),
    .capture(read_capture[0]),
    .read_data(rb_read_data[0])
  );

  sliven_sram u_rb1 (
    .clk(clk),
    .enable(rb_enable[1]),
    .write(rb_write[1]),
    .address(rb_address[1]),
    .write_data(rb_write_data),
    .write_mask(rb_write_mask),
    .capture(read_capture[1]),
    .read_data(rb_read_data[1])
  );

  sliven_sram u_rb2 (
    .clk(clk),
    .enable(rb_enable[2]),
    .write(rb_write[2]),
    .address(rb_address[2]),
    .write_data(rb_write_data),
    .write_mask(rb_write_mask),
    .capture(read_capture[2]),
    .read_data(rb_read_data[2])
  );

  sliven_sram u_rb3 (
    .clk(clk),
    .enable(rb_enable[3]),
    .write(rb_write[3]),
    .address(rb_address[3]),
    .write_data(rb_write_data),
    .write_mask(rb_write_mask),
    .capture(read_capture[3]),
    .read_data(rb_read_data[3])
  );

  // read registers
  logic [59:0] read_word [4];

  for (genvar sram = 0; sram < 4; sram++) begin : g_read
    logic        read_clk;
    logic [59:0] captured;

    sliven_clock_gate u_read_gate (
      .clk(clk),
      .enable(read_capture[sram]),
      .test_enable(scan_en),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      captured <= rb_read_data[sram][59:0];
    end

    assign read_word[sram] = captured;
  end

  // prefetch buffer
  logic [59:0] prefetch [PREFETCH_DEPTH];
  logic [1:0]  prefetch_push_slot;
  logic [1:0]  prefetch_pop_slot;
  logic [1:0]  next_push_slot;
  logic        prefetch_pushing;

  assign prefetch_pushing = |prefetch_load;
  assign next_push_slot = prefetch_pushing ? (prefetch_push_slot == 2'(PREFETCH_DEPTH - 1) ? 2'd0 : prefetch_push_slot + 2'd1)
      : prefetch_push_slot;

  for (genvar slot = 0; slot < PREFETCH_DEPTH; slot++) begin : g_prefetch
    logic        prefetch_clk;
    logic [59:0] fetched;

    sliven_clock_gate u_prefetch_gate (
      .clk(clk),
      .enable(prefetch_load[slot]),
      .test_enable(scan_en),
      .gated_clk(prefetch_clk)
    );

    always_ff @(posedge prefetch_clk) begin
      fetched <= read_word[read_sram];
    end

    assign prefetch[slot] = fetched;
  end

  // line lead
  logic       lead_active;
  logic [3:0] lead_count;
  logic       lead_first;
  logic       lead_half;
  logic       line_begin;

  assign line_begin = lead_active && lead_count == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_active <= 1'b0;
      lead_count <= '0;
      lead_first <= 1'b0;
      lead_half <= 1'b0;
    end else if (ol_start) begin
      lead_active <= 1'b1;
      lead_count <= 4'(OUTPUT_LEAD - 2);
      lead_first <= ol_first;
      lead_half <= ol_half;
    end else if (lead_active) begin
      lead_count <= lead_count - 4'd1;
      if (line_begin) begin
        lead_active <= 1'b0;
      end
    end
  end

  // pixel timer
  logic        emitting;
  logic        line_half;
  logic        pixel_wait;
  logic [10:0] pixel_count;
  logic [2:0]  word_pixel;
  logic        emit;
  logic        word_done;
  logic        line_done;

  assign emit = line_begin || (emitting && !pixel_wait);
  assign word_done = emit && word_pixel == 3'd4;
  assign line_done = emit && pixel_count == 11'(LINE_PIXELS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emitting <= 1'b0;
      line_half <= 1'b0;
      pixel_wait <= 1'b0;
      pixel_count <= '0;
      word_pixel <= '0;
    end else begin
      if (line_begin) begin
        emitting <= 1'b1;
        line_half <= lead_half;
      end else if (line_done) begin
        emitting <= 1'b0;
      end
      if (emit) begin
        pixel_wait <= line_begin ? lead_half : line_half;
        pixel_count <= line_done ? 11'd0 : pixel_count + 11'd1;
        word_pixel <= word_done ? 3'd0 : word_pixel + 3'd1;
      end else begin
        pixel_wait <= 1'b0;
      end
    end
  end

  // read tokens
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_access <= 1'b0;
      read_settling <= 1'b0;
      read_capture <= '0;
      prefetch_load <= '0;
      prefetch_push_slot <= '0;
      prefetch_pop_slot <= '0;
      prefetch_count <= '0;
    end else begin
      read_access <= read_go;
      read_settling <= read_access;
      for (int sram = 0; sram < 4; sram++) begin
        read_capture[sram] <= read_settling && read_sram == 2'(sram);
      end
      for (int slot = 0; slot < PREFETCH_DEPTH; slot++) begin
        prefetch_load[slot] <= (|read_capture) && next_push_slot == 2'(slot);
      end
      prefetch_push_slot <= next_push_slot;
      if (word_done) begin
        prefetch_pop_slot <= prefetch_pop_slot == 2'(PREFETCH_DEPTH - 1) ? 2'd0 : prefetch_pop_slot + 2'd1;
      end
      prefetch_count <= prefetch_count + 2'(prefetch_pushing) - 2'(word_done);
    end
  end

  // pixel output
  logic        output_gate;
  logic        output_clk;
  logic [59:0] current_word;
  logic [11:0] current_pixel;
  logic [11:0] output_pixel;

  // Pick the slot and pixel due, and read the codes past the buffer or the word as zero, because
  // synthesis would otherwise leave their value free.
  always_comb begin
    current_word = '0;
    for (int slot = 0; slot < PREFETCH_DEPTH; slot++) begin
      if (prefetch_pop_slot == 2'(slot)) begin
        current_word = prefetch[slot];
      end
    end
    current_pixel = '0;
    for (int pixel = 0; pixel < WORD_PIXELS; pixel++) begin
      if (word_pixel == 3'(pixel)) begin
        current_pixel = current_word[PIXEL_BITS*pixel +: PIXEL_BITS];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_gate <= 1'b0;
    end else begin
      output_gate <= emitting || lead_active || ol_start;
    end
  end

  sliven_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_gate),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_pixel <= '0;
      pix_out_tvalid <= 1'b0;
      pix_out_tuser <= 1'b0;
      pix_out_tlast <= 1'b0;
    end else begin
      output_pixel <= emit ? current_pixel : 12'd0;
      pix_out_tvalid <= emit;
      pix_out_tuser <= line_begin && lead_first;
      pix_out_tlast <= line_done;
    end
  end

  assign pix_out_tdata = {4'd0, output_pixel};

  assign busy = pushing || queue_count != 2'd0 || write_issue || second_pending || (|rb_enable)
      || fetching || lead_active || emitting || read_access || read_settling || (|read_capture) || prefetch_pushing
      || output_gate;

  // queue and reader rules
  streams_apart: assert property (@(posedge clk) disable iff (!rst_n) !(ot_valid && bt_valid));
  queue_room: assert property (@(posedge clk) disable iff (!rst_n) queue_count == 2'd2 |-> !pushing || write_go);
  filtered_in_order: assert property (@(posedge clk) disable iff (!rst_n)
      ot_valid |-> {2'd0, ot_column, 2'd0} == 13'(filtered_start[10:3]) * 13'd5 + 13'(filtered_start[2:0]));
  bypass_in_order: assert property (@(posedge clk) disable iff (!rst_n)
      bt_valid |-> {2'd0, bt_column, 2'd0} == 13'(bypass_start[10:3]) * 13'd5 + 13'(bypass_start[2:0]));
  lines_apart: assert property (@(posedge clk) disable iff (!rst_n)
      ol_start |-> !fetching && !lead_active && !read_access && !read_settling && !(|read_capture) && !(|prefetch_load));
  lines_in_order: assert property (@(posedge clk) disable iff (!rst_n) line_begin |-> !emitting);
  prefetch_fed: assert property (@(posedge clk) disable iff (!rst_n) emit |-> prefetch_count != 2'd0);

endmodule
