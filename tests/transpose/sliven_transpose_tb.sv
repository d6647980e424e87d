// Transpose unit test

`timescale 1ns/1ps

module sliven_transpose_tb;

  import sliven_pkg::*;

  localparam real CLK_PERIOD = 7.692;
  localparam int MAX_REPORTS = 10;

  int clocks = 40000;
  int seed = 1;
  int forward_seed;
  int inverse_seed;
  int reset_seed;
  int errors = 0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  int clock_count = 0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  always @(posedge clk) begin
    clock_count <= clock_count + 1;
  end

  // Count what the run covered
  int resets = 0;
  int forward_blocks_sent = 0;
  int forward_flush_sent = 0;
  int forward_first_clock = 0;
  int forward_compared = 0;
  int forward_compared_across = 0;
  int inverse_blocks_sent = 0;
  int inverse_flush_sent = 0;
  int inverse_first_clock = 0;
  int inverse_compared = 0;
  int inverse_compared_vertical = 0;
  int inverse_skipped_after_flush = 0;

  // Report a mismatch, the first few in full
  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("transpose_test: ERROR in clock %0d: %s", clock_count, message);
    end
  endfunction

  // Forward transform under test
  logic                  bf_valid = 1'b0;
  logic [2:0]            bf_row = 3'd0;
  logic [127:0]          bf_data = '0;
  logic [TAG_BITS-1:0]   bf_tag = '0;
  logic                  cf_valid;
  logic [3:0]            cf_phase;
  logic [16*LANES-1:0]   cf_data;
  logic [TAG_BITS-1:0]   cf_tag;
  logic                  fdct_busy;

  sliven_fdct u_fdct (
    .clk(clk),
    .rst_n(rst_n),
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

  // Inverse transform under test
  logic                  gl_valid = 1'b0;
  logic [3:0]            gl_phase = 4'd0;
  logic [16*LANES-1:0]   gl_data = '0;
  logic [TAG_BITS-1:0]   gl_tag = '0;
  logic                  ix_valid;
  logic [2:0]            ix_row;
  logic [127:0]          ix_data;
  logic [TAG_BITS-1:0]   ix_tag;
  logic                  idct_busy;

  sliven_idct u_idct (
    .clk(clk),
    .rst_n(rst_n),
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

  // Gather the write enables of both arrays, value [i][j] in bit 8i+j
  logic [63:0] forward_enables;
  logic [63:0] inverse_enables;

  for (genvar i = 0; i < 8; i++) begin : g_row
    for (genvar j = 0; j < 8; j++) begin : g_column
      assign forward_enables[8*i+j] = u_fdct.g_cell_row[i].g_cell[j].write_enable;
      assign inverse_enables[8*i+j] = u_idct.u_transpose.g_line[i].g_element[j].write_enable;
    end
  end

  // Pick a gap before the next block: mostly none, sometimes an idle stretch
  function automatic int draw_gap(inout int state);
    int pick;
    pick = $unsigned($random(state)) % 16;
    if (pick < 9) begin
      return 0;
    end
    if (pick < 14) begin
      return 1 + $unsigned($random(state)) % 6;
    end
    return 20 + $unsigned($random(state)) % 300;
  endfunction

  // Pick a block tag, flush in about one block of six
  function automatic logic [TAG_BITS-1:0] draw_tag(inout int state);
    logic [TAG_BITS-1:0] tag;
    tag = TAG_BITS'($random(state));
    tag[TAG_FLUSH] = ($unsigned($random(state)) % 6 == 0);
    return tag;
  endfunction

  // Drive the forward transform: whole blocks of 8 rows, a row every 2 clocks or slower
  int forward_gap = 0;
  int forward_wait = 0;
  int forward_spacing = 2;
  logic forward_in_block = 1'b0;
  logic [2:0] forward_next_row = 3'd0;
  logic [TAG_BITS-1:0] forward_tag = '0;
  logic forward_after_reset = 1'b0;

  always @(negedge clk) begin
    bf_valid <= 1'b0;
    if (!rst_n) begin
      forward_in_block <= 1'b0;
      forward_gap <= $unsigned($random(forward_seed)) % 4;
      forward_after_reset <= 1'b1;
    end else if (forward_gap > 0) begin
      forward_gap <= forward_gap - 1;
      forward_after_reset <= 1'b0;
    end else if (forward_in_block && forward_wait > 0) begin
      forward_wait <= forward_wait - 1;
    end else begin
      logic [TAG_BITS-1:0] tag;
      logic [2:0] row;
      int spacing;
      tag = forward_in_block ? forward_tag : draw_tag(forward_seed);
      row = forward_in_block ? forward_next_row : 3'd0;
      spacing = forward_spacing;
      if (!forward_in_block) begin
        spacing = ($unsigned($random(forward_seed)) % 4 == 0) ? 2 + $unsigned($random(forward_seed)) % 4 : 2;
        forward_tag <= tag;
        forward_spacing <= spacing;
        forward_blocks_sent++;
        if (tag[TAG_FLUSH]) begin
          forward_flush_sent++;
        end
        if (forward_after_reset) begin
          forward_first_clock++;
        end
      end
      bf_valid <= 1'b1;
      bf_row <= row;
      bf_data <= {$random(forward_seed), $random(forward_seed), $random(forward_seed), $random(forward_seed)};
      bf_tag <= tag;
      forward_after_reset <= 1'b0;
      if (row == 3'd7) begin
        forward_in_block <= 1'b0;
        forward_gap <= draw_gap(forward_seed);
      end else begin
        forward_in_block <= 1'b1;
        forward_next_row <= row + 3'd1;
        forward_wait <= spacing - 1;
      end
    end
  end

  // Drive the inverse transform: whole blocks of 16 beats, phases 0 to 15, some with gaps
  int inverse_gap = 0;
  int inverse_wait = 0;
  logic inverse_gapped = 1'b0;
  logic inverse_in_block = 1'b0;
  logic [3:0] inverse_next_phase = 4'd0;
  logic [TAG_BITS-1:0] inverse_tag = '0;
  logic inverse_after_reset = 1'b0;

  always @(negedge clk) begin
    gl_valid <= 1'b0;
    if (!rst_n) begin
      inverse_in_block <= 1'b0;
      inverse_gap <= $unsigned($random(inverse_seed)) % 4;
      inverse_after_reset <= 1'b1;
    end else if (inverse_gap > 0) begin
      inverse_gap <= inverse_gap - 1;
      inverse_after_reset <= 1'b0;
    end else if (inverse_in_block && inverse_wait > 0) begin
      inverse_wait <= inverse_wait - 1;
    end else begin
      logic [TAG_BITS-1:0] tag;
      logic [3:0] phase;
      logic gapped;
      tag = inverse_in_block ? inverse_tag : draw_tag(inverse_seed);
      phase = inverse_in_block ? inverse_next_phase : 4'd0;
      gapped = inverse_in_block ? inverse_gapped : ($unsigned($random(inverse_seed)) % 5 == 0);
      if (!inverse_in_block) begin
        inverse_tag <= tag;
        inverse_gapped <= gapped;
        inverse_blocks_sent++;
        if (tag[TAG_FLUSH]) begin
          inverse_flush_sent++;
        end
        if (inverse_after_reset) begin
          inverse_first_clock++;
        end
      end
      gl_valid <= 1'b1;
      gl_phase <= phase;
      gl_data <= {$random(inverse_seed), $random(inverse_seed)};
      gl_tag <= tag;
      inverse_after_reset <= 1'b0;
      if (phase == 4'd15) begin
        inverse_in_block <= 1'b0;
        inverse_gap <= draw_gap(inverse_seed);
      end else begin
        inverse_in_block <= 1'b1;
        inverse_next_phase <= phase + 4'd1;
        inverse_wait <= gapped ? $unsigned($random(inverse_seed)) % 4 : 0;
      end
    end
  end

  // Model today's forward transpose, which shifts across or up by turns
  // Rows reach the array three clocks after they enter, and a block's first row turns the
  // direction. Every row of a block reads out a column of the block before, if there is one.
  logic        forward_stage_valid [3];
  logic [2:0]  forward_stage_row [3];
  logic [15:0] forward_model [8][8];
  logic        forward_across;
  int          forward_held;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        forward_stage_valid[s] <= 1'b0;
        forward_stage_row[s] <= 3'd0;
      end
      forward_across <= 1'b0;
      forward_held <= 0;
    end else begin
      logic        across;
      logic        expected_valid;
      logic [2:0]  row;
      logic [127:0] expected;
      logic [63:0] expected_enables;
      row = forward_stage_row[2];
      expected_enables = '0;

      if (forward_stage_valid[2]) begin
        across = (row == 3'd0) ? !forward_across : forward_across;
        expected_valid = (row == 3'd0) ? forward_held >= 1 : forward_held >= 2;
        for (int i = 0; i < 8; i++) begin
          expected[16*i +: 16] = across ? forward_model[i][0] : forward_model[0][i];
          expected_enables[across ? 8*i+row : 8*row+i] = 1'b1;
        end

        // Compare the column that leaves
        if (u_fdct.column_load.valid !== expected_valid) begin
          fail($sformatf("forward transpose: column valid %b, model %b (row %0d)", u_fdct.column_load.valid,
            expected_valid, row));
        end else if (expected_valid) begin
          if ($isunknown(expected)) begin
            fail($sformatf("forward transpose: model column unknown (row %0d)", row));
          end else if (u_fdct.column_values !== expected) begin
            fail($sformatf("forward transpose: beat mismatch in column %0d, %h, model %h", row, u_fdct.column_values,
              expected));
          end
          forward_compared++;
          if (across) begin
            forward_compared_across++;
          end
        end

        // Shift the entering row in
        for (int i = 0; i < 8; i++) begin
          for (int j = 0; j < 8; j++) begin
            if (across) begin
              forward_model[i][j] <= (j == 7) ? u_fdct.row_values[i] : forward_model[i][j+1];
            end else begin
              forward_model[i][j] <= (i == 7) ? u_fdct.row_values[j] : forward_model[i+1][j];
            end
          end
        end
        forward_across <= across;
        if (row == 3'd0 && forward_held < 2) begin
          forward_held <= forward_held + 1;
        end
      end else if (u_fdct.column_load.valid !== 1'b0) begin
        fail($sformatf("forward transpose: column valid %b with no row entering", u_fdct.column_load.valid));
      end

      // Check that only the entering line is clocked
      if (forward_enables !== expected_enables) begin
        fail($sformatf("forward transpose: write enables %h, expected %h", forward_enables, expected_enables));
      end

      forward_stage_valid[0] <= bf_valid;
      forward_stage_row[0] <= bf_row;
      for (int s = 1; s < 3; s++) begin
        forward_stage_valid[s] <= forward_stage_valid[s-1];
        forward_stage_row[s] <= forward_stage_row[s-1];
      end
    end
  end

  // Model today's inverse transpose, which shifts right or down by turns
  // Column results reach the array three clocks after the beat, and each odd beat shifts one
  // column in. A block's last beat turns the direction. Both beats of a column read out a row
  // of the block before, unless that block was a flush block.
  logic                inverse_stage_valid [3];
  logic [3:0]          inverse_stage_phase [3];
  logic [TAG_BITS-1:0] inverse_stage_tag [3];
  logic [15:0]         inverse_model [8][8];
  logic                inverse_vertical;
  logic                inverse_held_real;
  logic [TAG_BITS-1:0] inverse_block_tag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        inverse_stage_valid[s] <= 1'b0;
        inverse_stage_phase[s] <= 4'd0;
        inverse_stage_tag[s] <= '0;
      end
      inverse_vertical <= 1'b0;
      inverse_held_real <= 1'b0;
      inverse_block_tag <= '0;
    end else begin
      logic [3:0]          phase;
      logic [2:0]          line;
      logic [TAG_BITS-1:0] block_tag;
      logic [127:0]        column;
      logic [127:0]        expected;
      logic [63:0]         expected_enables;
      phase = inverse_stage_phase[2];
      line = phase[3:1];
      block_tag = (phase == 4'd0) ? inverse_stage_tag[2] : inverse_block_tag;
      column = u_idct.column_results;
      expected_enables = '0;

      if (inverse_stage_valid[2]) begin
        for (int x = 0; x < 8; x++) begin
          expected[16*x +: 16] = inverse_vertical ? inverse_model[7][7-x] : inverse_model[7-x][7];
        end

        // Compare the row that leaves
        if (u_idct.row_load !== inverse_held_real) begin
          fail($sformatf("inverse transpose: row valid %b, model %b (phase %0d)", u_idct.row_load,
            inverse_held_real, phase));
        end else if (inverse_held_real) begin
          if ($isunknown(expected)) begin
            fail($sformatf("inverse transpose: model row unknown (phase %0d)", phase));
          end else if (u_idct.exit_row !== expected) begin
            fail($sformatf("inverse transpose: beat mismatch in row %0d, %h, model %h", line, u_idct.exit_row,
              expected));
          end
          inverse_compared++;
          if (inverse_vertical) begin
            inverse_compared_vertical++;
          end
        end else if (phase == 4'd0) begin
          inverse_skipped_after_flush++;
        end

        // Shift the column in on its odd beat
        if (phase[0]) begin
          for (int i = 0; i < 8; i++) begin
            for (int j = 0; j < 8; j++) begin
              if (inverse_vertical) begin
                inverse_model[i][j] <= (i == 0) ? column[16*(7-j) +: 16] : inverse_model[i-1][j];
              end else begin
                inverse_model[i][j] <= (j == 0) ? column[16*(7-i) +: 16] : inverse_model[i][j-1];
              end
              if (inverse_vertical ? i == 7 - line : j == 7 - line) begin
                expected_enables[8*(7-i)+(7-j)] = 1'b1;
              end
            end
          end
        end

        inverse_block_tag <= block_tag;
        if (phase == 4'd15) begin
          inverse_vertical <= !inverse_vertical;
          inverse_held_real <= !block_tag[TAG_FLUSH];
        end
      end else if (u_idct.row_load !== 1'b0) begin
        fail($sformatf("inverse transpose: row valid %b with no beat", u_idct.row_load));
      end

      // Check that only the entering line is clocked, in the array's own order
      if (inverse_enables !== expected_enables) begin
        fail($sformatf("inverse transpose: write enables %h, expected %h", inverse_enables, expected_enables));
      end

      inverse_stage_valid[0] <= gl_valid;
      inverse_stage_phase[0] <= gl_phase;
      inverse_stage_tag[0] <= gl_tag;
      for (int s = 1; s < 3; s++) begin
        inverse_stage_valid[s] <= inverse_stage_valid[s-1];
        inverse_stage_phase[s] <= inverse_stage_phase[s-1];
        inverse_stage_tag[s] <= inverse_stage_tag[s-1];
      end
    end
  end

  // Reset both units now and then, at any point of the clock and for 2 to 5 clocks
  initial begin
    int unsigned wait_clocks;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("clocks=%d", clocks)) begin
      clocks = 40000;
    end
    forward_seed = seed * 3 + 11;
    inverse_seed = seed * 5 + 17;
    reset_seed = seed * 7 + 23;
    $display("transpose_test: seed %0d, %0d clocks", seed, clocks);

    repeat (3) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b1;
    forever begin
      wait_clocks = 200 + $unsigned($random(reset_seed)) % 3000;
      repeat (wait_clocks) @(posedge clk);
      #(CLK_PERIOD * ($unsigned($random(reset_seed)) % 100) / 100.0);
      rst_n = 1'b0;
      resets++;
      repeat (2 + $unsigned($random(reset_seed)) % 4) @(posedge clk);
      #(CLK_PERIOD / 4.0);
      rst_n = 1'b1;
    end
  end

  // Report progress, then the verdict
  initial begin
    int step;
    step = clocks / 4;
    for (int quarter = 1; quarter <= 4; quarter++) begin
      repeat (step) @(posedge clk);
      $display("transpose_test: %0d clocks, %0d forward and %0d inverse beats compared, %0d resets, %0d errors",
        quarter * step, forward_compared, inverse_compared, resets, errors);
    end

    $display("transpose_test: forward %0d blocks (%0d flush, %0d in the first clock after a reset), %0d beats compared (%0d across)",
      forward_blocks_sent, forward_flush_sent, forward_first_clock, forward_compared, forward_compared_across);
    $display("transpose_test: inverse %0d blocks (%0d flush, %0d in the first clock after a reset), %0d beats compared (%0d vertical), %0d blocks not read after a flush block",
      inverse_blocks_sent, inverse_flush_sent, inverse_first_clock, inverse_compared, inverse_compared_vertical,
      inverse_skipped_after_flush);

    // Fail a run that covered too little to mean anything
    if (resets < 3 || forward_flush_sent < 10 || inverse_flush_sent < 10 || forward_first_clock < 1
      || inverse_first_clock < 1 || forward_compared_across < 1000 || forward_compared - forward_compared_across < 1000
      || inverse_compared_vertical < 1000 || inverse_compared - inverse_compared_vertical < 1000
      || inverse_skipped_after_flush < 10) begin
      fail("the run covered too little");
    end

    if (errors == 0) begin
      $display("TRANSPOSE TEST PASS");
    end else begin
      $display("TRANSPOSE TEST FAIL, %0d errors", errors);
      $error("transpose test failed");
    end
    $finish;
  end

endmodule
