// Residual scaling

module ce_residual_scale
  import ce_pkg::*;
(
  input  logic signed [RESIDUAL_BITS-1:0] error_re,
  input  logic signed [RESIDUAL_BITS-1:0] error_im,
  output logic [31:0]                     residual
);

  logic signed [RESIDUAL_BITS-14:0] scaled_re;
  logic signed [RESIDUAL_BITS-14:0] scaled_im;

  // Truncate to the sample LSB
  assign scaled_re = error_re[RESIDUAL_BITS-1:13];
  assign scaled_im = error_im[RESIDUAL_BITS-1:13];

  // Saturate to 16 bits
  assign residual[15:0] = saturate(scaled_re);
  assign residual[31:16] = saturate(scaled_im);

  function automatic logic [15:0] saturate(input logic signed [RESIDUAL_BITS-14:0] value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

endmodule
