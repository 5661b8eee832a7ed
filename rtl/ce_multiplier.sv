// Pipelined 32 x 17 multiplier

module ce_multiplier (
  input  logic               clk,
  input  logic signed [31:0] multiplicand,
  input  logic signed [16:0] multiplier,
  output logic signed [48:0] product
);

  logic signed [31:0] multiplicand_held;
  logic signed [16:0] multiplier_low;
  logic signed [16:0] multiplier_middle;
  logic signed [16:0] multiplier_high;
  logic signed [27:0] low_product;
  logic signed [27:0] middle_product;
  logic signed [26:0] high_product;

  // Register the operands, with a copy of the multiplier for each partial product to cut its load
  always_ff @(posedge clk) begin
    multiplicand_held <= multiplicand;
    multiplier_low <= multiplier;
    multiplier_middle <= multiplier;
    multiplier_high <= multiplier;
  end

  // Form three partial products, short enough for one cycle
  always_ff @(posedge clk) begin
    low_product <= $signed({1'b0, multiplicand_held[10:0]}) * multiplier_low;
    middle_product <= $signed({1'b0, multiplicand_held[21:11]}) * multiplier_middle;
    high_product <= $signed(multiplicand_held[31:22]) * multiplier_high;
  end

  // Join them in the next stage's adder
  assign product = (49'(high_product) <<< 22) + (49'(middle_product) <<< 11) + 49'(low_product);

endmodule
