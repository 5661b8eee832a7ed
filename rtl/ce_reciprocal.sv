// Gain reciprocal

module ce_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] divisor,
  output logic [26:0] quotient
);

  localparam logic [31:0] S_MIN = 32'h0040_0000;

  logic [31:0] denominator;
  logic [33:0] denominator_three;
  logic [31:0] remainder;
  logic [4:0]  count;
  logic [33:0] quadrupled;
  logic [34:0] trial_one;
  logic [34:0] trial_two;
  logic [34:0] trial_three;
  logic [1:0]  digit;

  // Try 4r less d, 2d and 3d at once, two quotient bits a cycle
  assign quadrupled = {remainder, 2'b00};
  assign trial_one = {1'b0, quadrupled} - {3'b000, denominator};
  assign trial_two = {1'b0, quadrupled} - {2'b00, denominator, 1'b0};
  assign trial_three = {1'b0, quadrupled} - {1'b0, denominator_three};

  // Take the largest trial that is not negative, which then fits in 32 bits
  always_comb begin
    if (trial_three[34:32] == 3'b000) begin
      digit = 2'd3;
    end else if (trial_two[34:32] == 3'b000) begin
      digit = 2'd2;
    end else if (trial_one[34:32] == 3'b000) begin
      digit = 2'd1;
    end else begin
      digit = 2'd0;
    end
  end

  // Clamp the divisor, triple it, then divide 2^48 by it in 14 steps. The first of the 28 quotient bits is
  // always 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 5'd0;
    end else if (start) begin
      count <= 5'd15;
    end else if (count != 5'd0) begin
      count <= count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      denominator <= (divisor < S_MIN) ? S_MIN : divisor;
      remainder <= 32'h0010_0000;
      quotient <= 27'd0;
    end else if (count == 5'd15) begin
      denominator_three <= {2'b00, denominator} + {1'b0, denominator, 1'b0};
    end else if (count != 5'd0) begin
      quotient <= {quotient[24:0], digit};
      case (digit)
        2'd3: remainder <= trial_three[31:0];
        2'd2: remainder <= trial_two[31:0];
        2'd1: remainder <= trial_one[31:0];
        default: remainder <= quadrupled[31:0];
      endcase
    end
  end

endmodule
