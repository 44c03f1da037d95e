// Scan shift bench that flushes a random pattern through every chain of a level's netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  parameter bit TOP_LEVEL = 1'b0;             // window_engine, else window_bank
  parameter int CHAINS = 4;
  parameter int PATTERN_BITS = 96;          // bits checked at each scan output
  parameter int MAX_CYCLES = 4000;

  localparam real PERIOD = 5.0;             // shift clock, 200 MHz
  localparam real DRIVE = 1.0;              // scan inputs change and outputs are sampled after each edge

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // DEVICE UNDER TEST
  // Functional inputs stay low, and resets stay released. The tester drives tck with the clk
  // waveform in shift.
  if (TOP_LEVEL) begin : top
    window_engine dut (
      .clk        (clk),
      .rst_n      (1'b1),
      .hdr0_valid (1'b0),
      .hdr0_data  (96'd0),
      .hdr1_valid (1'b0),
      .hdr1_data  (96'd0),
      .cpl_ready  (1'b0),
      .tck        (clk),
      .tms        (1'b1),
      .tdi        (1'b0),
      .trst_n     (1'b1),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
    );
  end
  else begin : bank
    window_bank dut (
      .clk           (clk),
      .rst_n         (1'b1),
      .lane0_valid   (1'b0),
      .lane1_valid   (1'b0),
      .lane0_group   (6'd0),
      .lane1_group   (6'd0),
      .lane0_slot    (3'd0),
      .lane1_slot    (3'd0),
      .lane0_rank    (6'd0),
      .lane1_rank    (6'd0),
      .lane0_mask    (64'd0),
      .lane1_mask    (64'd0),
      .adv_valid     (1'b0),
      .adv_group     (6'd0),
      .release_valid (1'b0),
      .release_group (6'd0),
      .release_slots (8'd0),
      .clear_valid   (1'b0),
      .clear_group   (6'd0),
      .clear_half    (1'b0),
      .bist_start    (1'b0),
      .bist_abort    (1'b0),
      .scan_en       (scan_en),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
    );
  end

  always #(PERIOD / 2) clk = ~clk;

  // EXPECTED CHAINS
  // One line per chain: index, shift cycles from scan_in to scan_out, and 1 where the chain
  // inverts (every scan flop drives its successor from QN).
  int cycles [CHAINS];
  bit inverts [CHAINS];
  bit known [CHAINS];
  int longest;

  initial begin
    string path;
    int file;
    int chain;
    int length;
    int invert;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", path);
    while ($fscanf(file, "%d %d %d\n", chain, length, invert) == 3) begin
      if (chain < 0 || chain >= CHAINS)
        $fatal(1, "chain %0d is not a chain of this level", chain);
      cycles[chain] = length;
      inverts[chain] = invert[0];
      known[chain] = 1'b1;
    end
    $fclose(file);
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (!known[index])
        $fatal(1, "chain %0d has no expected length", index);
      if (cycles[index] > longest)
        longest = cycles[index];
    end
    if (longest + PATTERN_BITS > MAX_CYCLES)
      $fatal(1, "chains of %0d cycles need a larger MAX_CYCLES", longest);
  end

  // SHIFT
  // The bit driven after edge k reaches scan_out after edge k + cycles.
  bit pattern [CHAINS][MAX_CYCLES];
  int matched [CHAINS];
  int mismatched [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    int seed;
    int failed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_mismatch[chain] = -1;
      for (int bit_index = 0; bit_index < MAX_CYCLES; bit_index++)
        pattern[chain][bit_index] = $urandom % 2;
    end

    #0;
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(posedge clk);
      #(DRIVE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= cycles[chain] && cycle < cycles[chain] + PATTERN_BITS) begin
          if (scan_out[chain] === (pattern[chain][cycle - cycles[chain]] ^ inverts[chain]))
            matched[chain]++;
          else begin
            mismatched[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = cycle;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // RESULT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatched[chain] == 0 && matched[chain] == PATTERN_BITS)
        $display("PASS chain %0d: %0d bits after %0d cycles", chain, matched[chain], cycles[chain]);
      else begin
        failed++;
        $display("FAIL chain %0d: %0d of %0d bits wrong after %0d cycles, first at cycle %0d",
                 chain, mismatched[chain], PATTERN_BITS, cycles[chain], first_mismatch[chain]);
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    $finish;
  end

endmodule
