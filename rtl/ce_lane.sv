// Complex MAC lane

module ce_lane
  import ce_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      scan_en,
  input  logic                                      enable,
  input  logic                                      fetch_load,
  input  logic                                      fetch_odd,
  input  logic                                      fetch_bank,
  input  logic                                      fetch_buffer,
  input  logic [1:0][ROW_BITS-1:0]                  bank_read_data,
  input  logic [1:0][63:0]                          pilot_read_data,
  input  logic                                      issue_valid,
  input  logic [1:0]                                issue_kind,
  input  logic [2:0]                                issue_word,
  input  logic                                      issue_odd,
  input  logic                                      issue_first,
  input  logic [63:0]                               broadcast_word,
  output logic [RANK-1:0][1:0][PROJECTION_BITS-1:0] projection,
  output logic [ROW_BITS-1:0]                       update_row
);

  logic                     lane_clk;
  logic                     row_even_clk;
  logic                     row_odd_clk;
  logic [ROW_BITS-1:0]      row_even;
  logic [ROW_BITS-1:0]      row_odd;
  logic [31:0]              pilot_even;
  logic [31:0]              pilot_odd;
  logic [ROW_BITS-1:0]      row;
  logic [31:0]              pilot;
  logic [1:0][31:0]         residual;

  logic [31:0]        row_word;
  logic [31:0]        a_word;
  logic [31:0]        b_word;
  logic signed [16:0] a_im_signed;

  logic               operand_valid;
  logic [1:0]         operand_kind;
  logic [2:0]         operand_word;
  logic               operand_odd;
  logic               operand_first;
  logic signed [15:0] operand_a_re;
  logic signed [16:0] operand_a_im;
  logic signed [15:0] operand_b_re;
  logic signed [15:0] operand_b_im;
  logic [31:0]        operand_weight;

  logic               split_valid;
  logic [1:0]         split_kind;
  logic [2:0]         split_word;
  logic               split_odd;
  logic               split_first;
  logic [31:0]        split_weight;

  logic               product_valid;
  logic [1:0]         product_kind;
  logic [2:0]         product_word;
  logic               product_odd;
  logic               product_first;
  logic [31:0]        product_weight;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  logic                              projecting;
  logic [PROJECTION_BITS-1:0]        projection_base_re;
  logic [PROJECTION_BITS-1:0]        projection_base_im;
  logic [PROJECTION_BITS-1:0]        projection_step_re;
  logic [PROJECTION_BITS-1:0]        projection_step_im;
  logic [PROJECTION_BITS-1:0]        projection_re;
  logic [PROJECTION_BITS-1:0]        projection_im;
  logic signed [RESIDUAL_BITS-1:0]   error_re;
  logic signed [RESIDUAL_BITS-1:0]   error_im;
  logic signed [RESIDUAL_BITS-1:0]   error_base_re;
  logic signed [RESIDUAL_BITS-1:0]   error_base_im;
  logic signed [15:0]                pilot_re;
  logic signed [15:0]                pilot_im;
  logic [31:0]                       residual_next;
  logic                              residual_ready;
  logic                              residual_odd;
  logic [31:0]                       updated_word;

  // Gate the pipeline and each row register
  ce_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable || reset),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  ce_clock_gate u_row_even_gate (
    .clk         (clk),
    .enable      ((fetch_load && !fetch_odd) || reset),
    .test_enable (scan_en),
    .gated_clk   (row_even_clk)
  );

  ce_clock_gate u_row_odd_gate (
    .clk         (clk),
    .enable      ((fetch_load && fetch_odd) || reset),
    .test_enable (scan_en),
    .gated_clk   (row_odd_clk)
  );

  // Load the row and pilot of the next antenna
  always_ff @(posedge row_even_clk) begin
    row_even <= bank_read_data[fetch_bank];
    pilot_even <= pilot_read_data[fetch_buffer][31:0];
  end

  always_ff @(posedge row_odd_clk) begin
    row_odd <= bank_read_data[fetch_bank];
    pilot_odd <= pilot_read_data[fetch_buffer][63:32];
  end

  // Select the operands
  assign row = issue_odd ? row_odd : row_even;
  assign pilot = issue_odd ? pilot_odd : pilot_even;
  assign row_word = row[32*issue_word +: 32];
  assign a_word = (issue_kind == LANE_UPDATE) ? broadcast_word[63:32] : row_word;

  always_comb begin
    case (issue_kind)
      LANE_PROJECT: b_word = pilot;
      LANE_RESIDUAL: b_word = broadcast_word[31:0];
      default: b_word = residual[issue_odd];
    endcase
  end

  // Negate the imaginary part of a for conj(a) b
  assign a_im_signed = (issue_kind == LANE_RESIDUAL) ? 17'($signed(a_word[31:16])) : -17'($signed(a_word[31:16]));

  // Register the operands
  always_ff @(posedge lane_clk) begin
    operand_valid <= issue_valid;
    operand_kind <= issue_kind;
    operand_word <= issue_word;
    operand_odd <= issue_odd;
    operand_first <= issue_first;
    operand_a_re <= a_word[15:0];
    operand_a_im <= a_im_signed;
    operand_b_re <= b_word[15:0];
    operand_b_im <= b_word[31:16];
    operand_weight <= row_word;
  end

  // Multiply
  ce_complex_mult u_mult (
    .clk        (lane_clk),
    .a_re       (operand_a_re),
    .a_im       (operand_a_im),
    .b_re       (operand_b_re),
    .b_im       (operand_b_im),
    .product_re (product_re),
    .product_im (product_im)
  );

  // Carry the control beside the multiplier
  always_ff @(posedge lane_clk) begin
    split_valid <= operand_valid;
    split_kind <= operand_kind;
    split_word <= operand_word;
    split_odd <= operand_odd;
    split_first <= operand_first;
    split_weight <= operand_weight;
    product_valid <= split_valid;
    product_kind <= split_kind;
    product_word <= split_word;
    product_odd <= split_odd;
    product_first <= split_first;
    product_weight <= split_weight;
  end

  // Accumulate the projection in a ring of eight words
  // The ring turns every cycle, so word k meets its next product at position 0. A lane's last product leaves word k
  // at position k, and each further cycle turns it one place down.
  assign projecting = product_valid && product_kind == LANE_PROJECT;
  assign projection_base_re = (projecting && product_first) ? '0 : projection[0][0];
  assign projection_base_im = (projecting && product_first) ? '0 : projection[0][1];
  assign projection_step_re = projecting ? PROJECTION_BITS'(product_re) : '0;
  assign projection_step_im = projecting ? PROJECTION_BITS'(product_im) : '0;
  assign projection_re = projection_base_re + projection_step_re;
  assign projection_im = projection_base_im + projection_step_im;

  always_ff @(posedge lane_clk) begin
    projection[RANK-2:0] <= projection[RANK-1:1];
    projection[RANK-1][0] <= projection_re;
    projection[RANK-1][1] <= projection_im;
  end

  // Start the residual from the pilot
  assign pilot_re = product_odd ? pilot_odd[15:0] : pilot_even[15:0];
  assign pilot_im = product_odd ? pilot_odd[31:16] : pilot_even[31:16];
  assign error_base_re = (product_word == 3'd0) ? (RESIDUAL_BITS'(pilot_re) <<< 13) : error_re;
  assign error_base_im = (product_word == 3'd0) ? (RESIDUAL_BITS'(pilot_im) <<< 13) : error_im;

  // Accumulate the residual
  // The sum runs in every cycle, and is read only in the cycle after the last product of a residual.
  always_ff @(posedge lane_clk) begin
    error_re <= error_base_re - RESIDUAL_BITS'(product_re);
    error_im <= error_base_im - RESIDUAL_BITS'(product_im);
  end

  // Scale the finished residual
  ce_residual_scale u_scale (
    .error_re (error_re),
    .error_im (error_im),
    .residual (residual_next)
  );

  always_ff @(posedge lane_clk) begin
    residual_ready <= product_valid && product_kind == LANE_RESIDUAL && product_word == 3'd7;
    residual_odd <= product_odd;
    if (residual_ready)
      residual[residual_odd] <= residual_next;
  end

  // Update the row
  assign updated_word[15:0] = update_component(product_weight[15:0], product_re);
  assign updated_word[31:16] = update_component(product_weight[31:16], product_im);

  // Shift the updated words in, so the row is whole in the cycle of its write
  always_ff @(posedge lane_clk) begin
    update_row <= {updated_word, update_row[ROW_BITS-1:32]};
  end

  function automatic logic [15:0] update_component(input logic signed [15:0] weight, input logic signed [32:0] step);
    logic signed [20:0] sum;
    sum = 21'(weight) + 21'(step >>> 13);
    if (sum > 32767)
      return 16'h7FFF;
    if (sum < -32768)
      return 16'h8000;
    return sum[15:0];
  endfunction

endmodule
