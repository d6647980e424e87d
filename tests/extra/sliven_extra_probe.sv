// Probes for survivors that reach no port

// Largest dividend that a divider starts from, and how often bit 25 is set
module sliven_divider_probe (
  input logic        clk,
  input logic        in_valid,
  input logic [31:0] difference,
  input logic        positive
);

  longint loads = 0;
  longint bit_set = 0;
  longint largest = 0;
  logic [30:0] dividend;

  assign dividend = positive ? difference[30:0] : 31'd0;

  always @(posedge clk) begin
    if (in_valid) begin
      loads++;
      if (dividend[25]) bit_set++;
      if (longint'(dividend) > largest) largest = longint'(dividend);
    end
  end

  final $display("probe: %m: %0d dividends, largest %0d, bit 25 set in %0d", loads, largest, bit_set);

endmodule

// Active noise while the weights still hold the values that the core reset gave them
module sliven_param_copy_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        copy_go,
  input logic [15:0] noise_a,
  input logic [15:0] noise_b,
  input logic [7:0]  weight_five,
  input logic        pipeline_busy
);

  logic from_reset = 1'b0;
  logic landing = 1'b0;
  longint resets = 0;
  longint busy_clocks = 0;
  longint noise_clocks = 0;
  longint weight_clocks = 0;

  // The banks load on the second edge after the copy decision
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      from_reset <= 1'b1;
      landing <= 1'b0;
    end else begin
      landing <= copy_go;
      if (landing) from_reset <= 1'b0;
    end
  end

  always @(posedge rst_n) resets++;

  always @(negedge clk) begin
    if (rst_n && from_reset) begin
      if (pipeline_busy) busy_clocks++;
      if (noise_a != 16'd0 || noise_b != 16'd0) noise_clocks++;
      if (weight_five != 8'h10) weight_clocks++;
    end
  end

  final $display("probe: %m: %0d core resets, %0d busy clocks on reset weights, noise nonzero in %0d, weight 5 not 0x10 in %0d",
                 resets, busy_clocks, noise_clocks, weight_clocks);

endmodule

// Rows that reach the overlap-add after a core reset ahead of a first row
module sliven_overlap_add_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       ix_valid,
  input logic [2:0] ix_row
);

  logic first_seen = 1'b0;
  longint resets = 0;
  longint rows = 0;
  longint early_rows = 0;
  longint rows_ahead = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_seen <= 1'b0;
    end else if (ix_valid) begin
      rows++;
      if (ix_row == 3'd0) first_seen <= 1'b1;
      else if (!first_seen) early_rows++;
    end
  end

  always @(posedge rst_n) resets++;

  final $display("probe: %m: %0d core resets, %0d rows, %0d rows other than 0 ahead of a first row",
                 resets, rows, early_rows);

endmodule

// Write queue and raster reader of the reorder buffer
module sliven_reorder_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] entry_load,
  input logic       write_issue,
  input logic       pop_slot,
  input logic       read_request,
  input logic       read_blocked,
  input logic       emit,
  input logic [1:0] prefetch_count
);

  logic [1:0] loaded = '0;
  logic [1:0] written = '0;
  longint pushes = 0;
  longint issues = 0;
  longint lost = 0;
  longint blocked = 0;
  longint emitted = 0;
  int lowest = 3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= '0;
      written <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        // A write issued in the clock that reloads its entry still takes the old row
        if (entry_load[slot]) begin
          pushes++;
          if (loaded[slot] && !written[slot] && !(write_issue && pop_slot == 1'(slot))) lost++;
          loaded[slot] <= 1'b1;
          written[slot] <= 1'b0;
        end else if (write_issue && pop_slot == 1'(slot)) begin
          written[slot] <= 1'b1;
        end
      end
      if (write_issue) issues++;
      if (read_request && read_blocked) blocked++;
      if (emit) begin
        emitted++;
        if (int'(prefetch_count) < lowest) lowest = int'(prefetch_count);
      end
    end
  end

  final $display("probe: %m: %0d rows queued, %0d writes issued, %0d rows never written, %0d reads held, %0d pixels, prefetch at least %0d",
                 pushes, issues, lost, blocked, emitted, lowest);

endmodule

// Valid rows from the block former in the clock after a core reset, while the row index may still
// hold its value from before the reset
module sliven_block_former_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       bf_valid,
  input logic [2:0] product_row
);

  logic [2:0] last_row = '0;
  int clocks = 0;
  longint resets = 0;
  longint stale = 0;
  longint early = 0;
  longint rows = 0;

  always @(negedge rst_n) begin
    resets++;
    if (last_row != 3'd0) stale++;
  end

  // Count the clocks since the reset ended, and a valid row in the first two of them
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clocks <= 0;
    end else begin
      last_row <= product_row;
      if (clocks < 3) clocks <= clocks + 1;
      if (bf_valid) begin
        rows++;
        if (clocks < 2) early++;
      end
    end
  end

  final $display("probe: %m: %0d core resets, %0d with a row index other than 0, %0d rows, %0d rows in the first two clocks",
                 resets, stale, rows, early);

endmodule

// Row valid of the inverse transform around a core reset, as the overlap-add sees it
module sliven_row_valid_probe (
  input logic clk,
  input logic rst_n,
  input logic ix_valid,
  input logic operand_load
);

  logic released = 1'b0;
  logic captured = 1'b0;
  int edges = 0;
  int fewest_edges = -1;
  longint resets = 0;
  longint met_rows = 0;
  longint held_rows = 0;
  longint release_rows = 0;
  longint captures = 0;
  longint loads = 0;
  longint early_loads = 0;

  // Read the row valid before the reset clears it
  always @(negedge rst_n) begin
    if (ix_valid === 1'b1) met_rows++;
    captured = 1'b0;
  end

  always @(posedge rst_n) begin
    resets++;
    if (fewest_edges < 0 || edges < fewest_edges) fewest_edges = edges;
    edges = 0;
    released = 1'b1;
  end

  // Count the edges inside a reset, a row valid at one of them or at the first edge after it, and an
  // operand load that no row captured since the reset has fed
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      edges++;
      if (ix_valid === 1'b1) held_rows++;
    end else if (rst_n === 1'b1) begin
      if (released && ix_valid === 1'b1) release_rows++;
      released = 1'b0;
      if (operand_load === 1'b1) begin
        loads++;
        if (!captured) early_loads++;
      end
      if (ix_valid === 1'b1) begin
        captures++;
        captured = 1'b1;
      end
    end
  end

  final $display("probe: %m: %0d core resets, %0d met a row valid, fewest edges in a reset %0d, %0d rows valid in a reset, %0d rows valid at a release, %0d rows captured, %0d operand loads, %0d loads ahead of a capture",
                 resets, met_rows, fewest_edges, held_rows, release_rows, captures, loads, early_loads);

endmodule

bind sliven_divider sliven_divider_probe u_probe (
  .clk(clk),
  .in_valid(in_valid),
  .difference(difference),
  .positive(positive)
);

bind sliven_param_copy sliven_param_copy_probe u_probe (
  .clk(clk),
  .rst_n(rst_n),
  .copy_go(copy_go),
  .noise_a(noise_a),
  .noise_b(noise_b),
  .weight_five(weights[47:40]),
  .pipeline_busy(pipeline_busy)
);

bind sliven_overlap_add sliven_overlap_add_probe u_probe (
  .clk(clk),
  .rst_n(rst_n),
  .ix_valid(ix_valid),
  .ix_row(ix_row)
);

bind sliven_overlap_add sliven_row_valid_probe u_row_valid_probe (
  .clk(clk),
  .rst_n(rst_n),
  .ix_valid(ix_valid),
  .operand_load(operand_load)
);

bind sliven_reorder sliven_reorder_probe u_probe (
  .clk(clk),
  .rst_n(rst_n),
  .entry_load(entry_load),
  .write_issue(write_issue),
  .pop_slot(pop_slot),
  .read_request(read_request),
  .read_blocked(read_blocked),
  .emit(emit),
  .prefetch_count(prefetch_count)
);

bind sliven_block_former sliven_block_former_probe u_probe (
  .clk(clk),
  .rst_n(rst_n),
  .bf_valid(bf_valid),
  .product_row(product_row)
);
