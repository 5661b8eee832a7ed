// Pipelined complex multiplier

module ce_complex_mult (
  input  logic               clk,
  input  logic signed [15:0] a_re,
  input  logic signed [16:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  output logic signed [32:0] product_re,
  output logic signed [32:0] product_im
);

  logic signed [7:0]  b_re_high;
  logic signed [8:0]  b_re_low;
  logic signed [7:0]  b_im_high;
  logic signed [8:0]  b_im_low;
  logic signed [23:0] re_re_high;
  logic signed [23:0] re_re_low;
  logic signed [24:0] im_im_high;
  logic signed [24:0] im_im_low;
  logic signed [23:0] re_im_high;
  logic signed [23:0] re_im_low;
  logic signed [24:0] im_re_high;
  logic signed [24:0] im_re_low;

  // Split b into a signed high byte and an unsigned low byte
  assign b_re_high = b_re[15:8];
  assign b_re_low = {1'b0, b_re[7:0]};
  assign b_im_high = b_im[15:8];
  assign b_im_low = {1'b0, b_im[7:0]};

  // Form the partial products
  always_ff @(posedge clk) begin
    re_re_high <= 24'(a_re) * 24'(b_re_high);
    re_re_low <= 24'(a_re) * 24'(b_re_low);
    im_im_high <= 25'(a_im) * 25'(b_im_high);
    im_im_low <= 25'(a_im) * 25'(b_im_low);
    re_im_high <= 24'(a_re) * 24'(b_im_high);
    re_im_low <= 24'(a_re) * 24'(b_im_low);
    im_re_high <= 25'(a_im) * 25'(b_re_high);
    im_re_low <= 25'(a_im) * 25'(b_re_low);
  end

  // Add the partial products
  always_ff @(posedge clk) begin
    product_re <= (33'(re_re_high) <<< 8) + 33'(re_re_low) - (33'(im_im_high) <<< 8) - 33'(im_im_low);
    product_im <= (33'(re_im_high) <<< 8) + 33'(re_im_low) + (33'(im_re_high) <<< 8) + 33'(im_re_low);
  end

endmodule
