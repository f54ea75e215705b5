// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_shift_chains::*;

  localparam realtime SCAN_PERIOD = 10.0;
  localparam realtime OTHER_PERIOD = 1.25;
  localparam int SHOWN = 5;

  logic                 clk_scan = 1'b0;
  logic                 clk_other = 1'b0;
  logic [SCAN_BITS-1:0] scan_in = '0;
  wire  [SCAN_BITS-1:0] scan_out;

  scan_shift_dut dut (.*);

  // Run the stack clocks apart from the scan clock, so that a test mux that
  // lets them through shows as mismatches
  always #(OTHER_PERIOD / 2) clk_other = ~clk_other;

  bit [30:0] prbs [CHAINS];
  bit        sent [CHAINS][$];
  int        compared [CHAINS];
  int        mismatches [CHAINS];
  int        unknown [CHAINS];

  // Pad a name to a column's width
  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  // Step a chain's PRBS31 sequence
  function automatic bit next_bit(input int chain);
    bit value;
    value = prbs[chain][30] ^ prbs[chain][27];
    prbs[chain] = {prbs[chain][29:0], value};
    return value;
  endfunction

  // Compare one output against the bit sent a chain length earlier
  function automatic void compare(input int chain, input int cycle, input logic value);
    logic expected;
    expected = sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
    compared[chain]++;
    if (value === expected) begin
      return;
    end
    mismatches[chain]++;
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown[chain]++;
    end
    if (mismatches[chain] <= SHOWN) begin
      $display("ERROR %0t: chain %s, scan_out[%0d] before edge %0d is %b, expected %b (bit %0d sent)",
               $realtime, CHAIN_NAME[chain], CHAIN_OUT[chain], cycle, value, expected,
               cycle - CHAIN_LENGTH[chain]);
    end
  endfunction

  initial begin
    int extra;
    int longest;
    int cycles;
    int failed;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("extra_cycles=%d", extra)) begin
      extra = 512;
    end

    // Seed every chain differently, so that swapped chains differ too
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      prbs[c] = 31'h1357_9BDF ^ 31'(c * 32'h0F1E_2D3C + 1);
      longest = (CHAIN_LENGTH[c] > longest) ? CHAIN_LENGTH[c] : longest;
    end
    cycles = longest + extra;
    $display("%s: %0d chains, %0d shift cycles of %0.1f ns", LEVEL, CHAINS, cycles, SCAN_PERIOD);

    // Sample each output and drive each input with the scan clock low, then pulse it
    for (int t = 0; t < cycles; t++) begin
      #(SCAN_PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= CHAIN_LENGTH[c]) begin
          compare(c, t, scan_out[CHAIN_OUT[c]]);
        end
        sent[c].push_back(next_bit(c));
        scan_in[CHAIN_IN[c]] = sent[c][t];
      end
      #(SCAN_PERIOD / 4) clk_scan = 1'b1;
      #(SCAN_PERIOD / 2) clk_scan = 1'b0;
      if ((t + 1) % 1000 == 0) begin
        $display("%0t: %0d cycles shifted", $realtime, t + 1);
      end
    end

    // Report each chain
    failed = 0;
    $display("");
    $display("Chain             Scan in  Scan out  Length  Inverted  Cycles  Compared  Mismatches  Unknown  Result");
    for (int c = 0; c < CHAINS; c++) begin
      bit pass;
      pass = compared[c] > 0 && mismatches[c] == 0;
      failed += !pass;
      $display("%s  %7d  %8d  %6d  %8d  %6d  %8d  %10d  %7d  %s", padded(CHAIN_NAME[c], 16), CHAIN_IN[c], CHAIN_OUT[c],
               CHAIN_LENGTH[c], CHAIN_INVERTED[c], cycles, compared[c], mismatches[c], unknown[c],
               pass ? "pass" : "FAIL");
    end
    $display("");
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
