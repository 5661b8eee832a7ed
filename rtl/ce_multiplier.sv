// Pipelined 32 x 17 multiplier

module ce_multiplier (
  input  logic               clk,
  input  logic signed [31:0] multiplicand,
  input  logic signed [16:0] multiplier,
  output logic signed [48:0] product
);

  logic signed [31:0] multiplicand_held;
  logic signed [16:0] multiplier_copy [4];
  logic signed [21:0] partial [8];

  // Register the operands, with a copy of the multiplier for each pair of partial products to cut its load
  always_ff @(posedge clk) begin
    multiplicand_held <= multiplicand;
    for (int copy = 0; copy < 4; copy++) begin
      multiplier_copy[copy] <= multiplier;
    end
  end

  // Form one partial product for each nibble of the multiplicand, the top nibble signed
  // Nibbles keep each product to a few rows, so its adder fits the cycle with room, and the join of the eight
  // takes the next cycle.
  always_ff @(posedge clk) begin
    for (int part = 0; part < 7; part++) begin
      partial[part] <= $signed({1'b0, multiplicand_held[4*part +: 4]}) * multiplier_copy[part / 2];
    end
    partial[7] <= $signed(multiplicand_held[31:28]) * multiplier_copy[3];
  end

  // Join them in a cycle of their own
  always_ff @(posedge clk) begin
    product <= (49'(partial[7]) <<< 28) + (49'(partial[6]) <<< 24) + (49'(partial[5]) <<< 20)
               + (49'(partial[4]) <<< 16) + (49'(partial[3]) <<< 12) + (49'(partial[2]) <<< 8)
               + (49'(partial[1]) <<< 4) + 49'(partial[0]);
  end

endmodule
