// Scan shift testbench

module scan_shift;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  sliven_wts dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_data(8'd0),
    .ring_in_frame(1'b0),
    .ring_out_data(),
    .ring_out_frame(),
    .pix_in_tdata(16'd0),
    .pix_in_tvalid(1'b0),
    .pix_in_tuser(1'b0),
    .pix_in_tlast(1'b0),
    .pix_out_tdata(),
    .pix_out_tvalid(),
    .pix_out_tuser(),
    .pix_out_tlast(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks at 25 MHz with ring_clk 10 ns behind clk, so that a chain
  // that mixes the two domains loses a bit and shows as a wrong length.
  always #20 clk = ~clk;
  initial begin
    #10;
    forever #20 ring_clk = ~ring_clk;
  end

  int lengths[CHAINS];
  bit sent[CHAINS][MAX_CYCLES];
  // kept in four states, so that an unknown output counts as a wrong bit
  logic seen[CHAINS][MAX_CYCLES];
  logic [31:0] patterns[CHAINS];

  // count the bits where the output differs from the input sent a given number of shifts before
  function automatic int mismatches(int chain, int delay, int cycles);
    int count = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== logic'(sent[chain][cycle - delay])) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    string length_file;
    int file;
    int longest = 0;
    int cycles;
    int failures = 0;

    // read the chain lengths
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $fatal(1, "scan_shift: no +lengths=FILE given");
    end
    file = $fopen(length_file, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot open %s", length_file);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d", lengths[chain]) != 1 || lengths[chain] < 1) begin
        $fatal(1, "scan_shift: no length for chain %0d in %s", chain, length_file);
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    end
    $fclose(file);

    // Shift two lengths of the longest chain, so that every chain passes a full
    // load of known bits to its output after its unknown start state.
    cycles = 2 * longest + 16;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift: %0d cycles exceed the record of %0d", cycles, MAX_CYCLES);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      patterns[chain] = 32'h9e37_79b9 * (chain + 1);
    end
    $display("scan_shift: shifting %0d cycles through %0d chains, longest %0d", cycles, CHAINS, longest);

    // Sample between the edges, then drive the next bit of each chain's xorshift sequence.
    #5;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        patterns[chain] ^= patterns[chain] << 13;
        patterns[chain] ^= patterns[chain] >> 17;
        patterns[chain] ^= patterns[chain] << 5;
        sent[chain][cycle] = patterns[chain][0];
        scan_in[chain] = patterns[chain][0];
      end
      #40;
    end

    // compare every chain at its own length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors = mismatches(chain, lengths[chain], cycles);
      if (errors == 0) begin
        $display("scan_shift: chain %2d  length %4d  %4d bits compared  pass", chain, lengths[chain],
                 cycles - lengths[chain]);
      end else begin
        int found = -1;
        failures++;
        for (int delay = 0; delay < cycles - 16 && found < 0; delay++) begin
          if (mismatches(chain, delay, cycles) == 0) begin
            found = delay;
          end
        end
        if (found >= 0) begin
          $display("scan_shift: chain %2d  length %4d  %4d of %4d bits wrong  FAIL, the pattern comes out after %0d shifts",
                   chain, lengths[chain], errors, cycles - lengths[chain], found);
        end else begin
          $display("scan_shift: chain %2d  length %4d  %4d of %4d bits wrong  FAIL, the pattern never comes out",
                   chain, lengths[chain], errors, cycles - lengths[chain]);
        end
      end
    end

    if (failures > 0) begin
      $fatal(1, "scan_shift: %0d of %0d chains failed", failures, CHAINS);
    end
    $display("scan_shift: all %0d chains pass", CHAINS);
    $finish;
  end

endmodule
