// SRAM access probes

`timescale 1ns/1ps

// Print a line for each access: clock, time in ns, SRAM, read or write, and the request source. Each
// probe reads its unit's registered SRAM controls at the edge where the macro takes them.

module sliven_study_line_buffer_probe (
  input logic       clk,
  input logic [3:0] sram_enable,
  input logic [3:0] sram_write,
  input logic       band_active,
  input logic [3:0] slot_clock
);

  longint clock = 0;

  initial $display("sram_probe: line buffer bound at %m");

  always @(posedge clk) begin
    clock++;

    // Mark the first clock of each slot of the block schedule
    if (band_active === 1'b1 && slot_clock === 4'd0)
      $display("sram_slot %0d %.3f", clock, $realtime);

    for (int x = 0; x < 4; x++) begin
      if (sram_enable[x] === 1'b1)
        $display("sram_access %0d %.3f LB%0d %s %s", clock, $realtime, x,
                 sram_write[x] ? "write" : "read", sram_write[x] ? "pixel_writer" : "block_former");
    end
  end

endmodule

module sliven_study_overlap_add_probe (
  input logic       clk,
  input logic [2:0] ps_enable,
  input logic       ps_write,
  input logic [1:0] access_column
);

  longint     clock = 0;
  logic [1:0] column;

  initial $display("sram_probe: overlap-add bound at %m");

  // Keep the column of the step beside the controls it sets
  always @(posedge clk)
    column <= access_column;

  always @(posedge clk) begin
    clock++;
    for (int x = 0; x < 3; x++) begin
      if (ps_enable[x] === 1'b1)
        $display("sram_access %0d %.3f PS%0d %s %s_column%0d", clock, $realtime, x,
                 ps_write ? "write" : "read", ps_write ? "write_back" : "prefetch", column);
    end
  end

endmodule

module sliven_study_reorder_probe (
  input logic       clk,
  input logic [3:0] rb_enable,
  input logic [3:0] rb_write,
  input logic [1:0] entry_load,
  input logic       from_bypass,
  input logic       pop_slot,
  input logic       write_issue,
  input logic [1:0] head_sram,
  input logic       second_pending,
  input logic [1:0] second_sram,
  input logic       read_go,
  input logic [1:0] read_sram
);

  longint clock = 0;
  logic   entry_bypass [2];
  logic   second_bypass;
  string  source [4];

  initial $display("sram_probe: reorder bound at %m");

  // Follow each queued tile row's stream through the queue and the writer
  always @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (entry_load[slot] === 1'b1)
        entry_bypass[slot] <= from_bypass;
    end
    if (write_issue === 1'b1)
      second_bypass <= entry_bypass[pop_slot];
  end

  // Name the source of each SRAM's next access in the order that the controls take it
  always @(posedge clk) begin
    for (int x = 0; x < 4; x++) begin
      if (write_issue === 1'b1 && head_sram == 2'(x))
        source[x] <= entry_bypass[pop_slot] ? "bypass_first_word" : "filtered_first_word";
      else if (second_pending === 1'b1 && second_sram == 2'(x))
        source[x] <= second_bypass ? "bypass_second_word" : "filtered_second_word";
      else if (read_go === 1'b1 && read_sram == 2'(x))
        source[x] <= "raster_fetch";
      else
        source[x] <= "none";
    end
  end

  always @(posedge clk) begin
    clock++;
    for (int x = 0; x < 4; x++) begin
      if (rb_enable[x] === 1'b1)
        $display("sram_access %0d %.3f RB%0d %s %s", clock, $realtime, x, rb_write[x] ? "write" : "read", source[x]);
    end
  end

endmodule

bind sliven_line_buffer sliven_study_line_buffer_probe u_study_probe (
  .clk(clk),
  .sram_enable(sram_enable),
  .sram_write(sram_write),
  .band_active(band_active),
  .slot_clock(slot_clock)
);

bind sliven_overlap_add sliven_study_overlap_add_probe u_study_probe (
  .clk(clk),
  .ps_enable(ps_enable),
  .ps_write(ps_write),
  .access_column(access_column)
);

bind sliven_reorder sliven_study_reorder_probe u_study_probe (
  .clk(clk),
  .rb_enable(rb_enable),
  .rb_write(rb_write),
  .entry_load(entry_load),
  .from_bypass(from_bypass),
  .pop_slot(pop_slot),
  .write_issue(write_issue),
  .head_sram(head_sram),
  .second_pending(second_pending),
  .second_sram(second_sram),
  .read_go(read_go),
  .read_sram(read_sram)
);
