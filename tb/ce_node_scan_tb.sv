// Node scan shift test

`timescale 1ns / 1ps

module ce_node_scan_tb;

  localparam int Chains = 4;
  localparam int ShiftPeriod = 10;
  localparam int HalfPattern = 2048;
  localparam int PatternLength = 2 * HalfPattern;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  int chain_length [Chains];
  int longest;
  int shortest;
  int compared [Chains];
  int failures [Chains];
  int total_failures;

  // Routed node with every functional input held low
  ce_node u_node (
    .clk             (clk),
    .rst_n           (1'b0),
    .node_index      (2'd0),
    .pilot_valid     (1'b0),
    .pilot_sof       (1'b0),
    .pilot_ready     (),
    .pilot_data      (256'd0),
    .bcast_valid     (1'b0),
    .bcast_subband   (5'd0),
    .bcast_data      (512'd0),
    .slot_start      (1'b0),
    .slot_project    (1'b0),
    .slot_update     (1'b0),
    .slot_init       (1'b0),
    .slot_parity     (1'b0),
    .slot_subband    (5'd0),
    .chain_in_valid  (1'b0),
    .chain_in_data   (320'd0),
    .chain_out_valid (),
    .chain_out_data  (),
    .basis_valid     (),
    .basis_ready     (1'b0),
    .basis_index     (),
    .basis_data      (),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(ShiftPeriod / 2.0) clk = ~clk;

  // Stop a run that hangs
  initial begin
    #(ShiftPeriod * (PatternLength + 4000) * 1ns);
    $fatal(1, "FAIL: no result after %0d shift cycles", PatternLength + 4000);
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

  initial begin
    // Read the chain lengths
    longest = 0;
    shortest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain]))
        $fatal(1, "FAIL: no +chain_length_%0d given", chain);
      if (chain_length[chain] < 1)
        $fatal(1, "FAIL: chain %0d has no flops", chain);
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
      if (shortest == 0 || chain_length[chain] < shortest)
        shortest = chain_length[chain];
      compared[chain] = 0;
      failures[chain] = 0;
      $display("Scan shift: chain %0d of %0d flops", chain, chain_length[chain]);
    end
    if (PatternLength <= longest)
      $fatal(1, "FAIL: pattern of %0d bits is not longer than the longest chain", PatternLength);

    // Shift on the falling edge and compare just before it
    // After m rising edges, scan_out holds the bit that entered m - length
    // edges before, with the tail cell undoing an odd chain's inversion.
    for (int edges = 0; edges < PatternLength + longest; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        int index;
        logic expected;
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
        $display("Scan shift: %0d of %0d cycles", edges, PatternLength + longest);
    end

    // Report every chain
    total_failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      $display("Scan shift: chain %0d compared %0d bits, %0d wrong", chain, compared[chain], failures[chain]);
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
