// Array scan shift test

`timescale 1ns / 1ps

module ce_array_scan_tb;

  localparam int Chains = 20;
  localparam int ShiftPeriod = 10;
  localparam int HalfPattern = 2048;
  localparam int PatternLength = 2 * HalfPattern;
  localparam int Clocks = 2;

  logic              clk = 1'b0;
  logic              hclk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  string clock_names [Clocks] = '{"clk", "hclk"};
  int    chain_length [Chains];
  int    chain_clock [Chains];
  int    compared [Chains];
  int    failures [Chains];
  int    total_failures;
  int    shortest;
  int    longest;

  // Routed array with every functional input held low and both resets asserted
  ce_array u_array (
    .clk           (clk),
    .rst_n         (1'b0),
    .hclk          (hclk),
    .hresetn       (1'b0),
    .pilot_valid   (1'b0),
    .pilot_ready   (),
    .pilot_sof     (1'b0),
    .pilot_data    (256'd0),
    .basis_valid   (),
    .basis_ready   (1'b0),
    .basis_antenna (),
    .basis_subband (),
    .basis_data    (),
    .ahb_sel       (1'b0),
    .ahb_addr      (12'd0),
    .ahb_trans     (2'd0),
    .ahb_write     (1'b0),
    .ahb_size      (3'd0),
    .ahb_burst     (3'd0),
    .ahb_prot      (4'd0),
    .ahb_ready     (1'b0),
    .ahb_wdata     (32'd0),
    .ahb_readyout  (),
    .ahb_resp      (),
    .ahb_rdata     (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Stop a run that hangs
  initial begin
    #(ShiftPeriod * Clocks * (PatternLength + 4000) * 1ns);
    $fatal(1, "FAIL: no result after %0d shift cycles", Clocks * (PatternLength + 4000));
  end

  // Walking one with a growing gap, then its complement
  // Each chain starts the walk at its own offset, so that two chains crossed
  // over show up as well.
  function automatic logic pattern_bit(int chain, int index);
    int position;
    int gap;
    position = index % HalfPattern + 7 * chain;
    gap = 1;
    while (position > 0) begin
      position -= gap;
      gap++;
    end
    return (position == 0) ^ (index >= HalfPattern);
  endfunction

  // Give one period to the clock of the chains being shifted
  task automatic pulse(int clock);
    #(ShiftPeriod / 2.0 * 1ns);
    if (clock == 0)
      clk = 1'b1;
    else
      hclk = 1'b1;
    #(ShiftPeriod / 2.0 * 1ns);
    if (clock == 0)
      clk = 1'b0;
    else
      hclk = 1'b0;
  endtask

  initial begin
    string clock_name;
    int    clock_longest [Clocks];

    // Read each chain's length and clock
    shortest = 0;
    longest = 0;
    clock_longest = '{0, 0};
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain]))
        $fatal(1, "FAIL: no +chain_length_%0d given", chain);
      if (chain_length[chain] < 1)
        $fatal(1, "FAIL: chain %0d has no flops", chain);
      if (!$value$plusargs($sformatf("chain_clock_%0d=%%s", chain), clock_name))
        $fatal(1, "FAIL: no +chain_clock_%0d given", chain);
      chain_clock[chain] = -1;
      for (int clock = 0; clock < Clocks; clock++)
        if (clock_name == clock_names[clock])
          chain_clock[chain] = clock;
      if (chain_clock[chain] < 0)
        $fatal(1, "FAIL: chain %0d is on clock '%s', which the array has not", chain, clock_name);
      if (chain_length[chain] > clock_longest[chain_clock[chain]])
        clock_longest[chain_clock[chain]] = chain_length[chain];
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
      if (shortest == 0 || chain_length[chain] < shortest)
        shortest = chain_length[chain];
      compared[chain] = 0;
      failures[chain] = 0;
      $display("Scan shift: chain %0d of %0d flops on %s", chain, chain_length[chain], clock_name);
    end
    if (PatternLength <= longest)
      $fatal(1, "FAIL: pattern of %0d bits is not longer than the longest chain", PatternLength);

    // Shift the chains of one clock at a time with the other clock stopped
    // Both clocks share the 10 ns shift period, so a flop on the wrong clock
    // would still shift in step if both ran. Stopping the other clock makes
    // such a flop hold its bit and corrupt its chain.
    for (int clock = 0; clock < Clocks; clock++) begin
      int cycles;
      cycles = PatternLength + clock_longest[clock];
      if (clock_longest[clock] == 0)
        $fatal(1, "FAIL: no chain on %s", clock_names[clock]);
      $display("Scan shift: %s chains for %0d cycles, %s stopped", clock_names[clock], cycles,
               clock_names[1 - clock]);
      scan_in = '0;

      // Compare before each rising edge, then drive the next bit
      // After m edges, scan_out holds the bit that entered m - length edges
      // before, with the tail cell undoing an odd chain's inversion.
      for (int edges = 0; edges < cycles; edges++) begin
        for (int chain = 0; chain < Chains; chain++) begin
          int   index;
          logic expected;
          if (chain_clock[chain] != clock)
            continue;
          index = edges - chain_length[chain];
          if (index >= 0 && index < PatternLength) begin
            expected = pattern_bit(chain, index);
            compared[chain]++;
            if (scan_out[chain] !== expected) begin
              failures[chain]++;
              if (failures[chain] <= 5)
                $display("FAIL: chain %0d bit %0d: scan_out is %b, expected %b", chain, index, scan_out[chain],
                         expected);
            end
          end
          scan_in[chain] = edges < PatternLength ? pattern_bit(chain, edges) : 1'b0;
        end
        if (edges % 1000 == 0)
          $display("Scan shift: %s cycle %0d of %0d", clock_names[clock], edges, cycles);
        pulse(clock);
      end
    end

    // Report every chain
    total_failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      $display("Scan shift: chain %0d on %s, %0d flops, compared %0d bits, %0d wrong", chain,
               clock_names[chain_clock[chain]], chain_length[chain], compared[chain], failures[chain]);
      if (compared[chain] != PatternLength)
        failures[chain]++;
      total_failures += failures[chain];
    end
    if (total_failures != 0)
      $fatal(1, "FAIL: scan shift through %0d chains with %0d wrong bits", Chains, total_failures);
    $display("PASS: scan shift through %0d chains of %0d to %0d flops", Chains, shortest, longest);
    $finish;
  end

endmodule
