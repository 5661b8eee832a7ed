// Gain engine

module ce_gain_engine
  import ce_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  beta,
  input  logic [15:0]  inv_beta,
  input  logic [31:0]  p_init,
  input  logic [31:0]  threshold,
  input  logic         start,
  input  logic [4:0]   start_subband,
  input  logic [319:0] chain_sum,
  input  logic         init_start,
  output logic         busy,
  output logic         bcast_valid,
  output logic [4:0]   bcast_subband,
  output logic [511:0] bcast_data,
  output logic         mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic [255:0] mem_wdata,
  input  logic [255:0] mem_rdata
);

  typedef enum logic [2:0] {
    MODE_NONE,
    MODE_H,
    MODE_Q,
    MODE_G,
    MODE_D,
    MODE_B
  } mode_t;

  // Operand sources
  localparam logic [1:0] A_ROW = 2'd0;
  localparam logic [1:0] A_HRE = 2'd1;
  localparam logic [1:0] A_HIM = 2'd2;
  localparam logic [1:0] A_ZERO = 2'd3;
  localparam logic [2:0] B_YRE = 3'd0;
  localparam logic [2:0] B_YIM = 3'd1;
  localparam logic [2:0] B_GRE = 3'd2;
  localparam logic [2:0] B_GIM = 3'd3;
  localparam logic [2:0] B_SCALAR = 3'd4;
  localparam logic [2:0] SCALAR_R_LOW = 3'd0;
  localparam logic [2:0] SCALAR_R_HIGH = 3'd1;
  localparam logic [2:0] SCALAR_INV_BETA = 3'd2;
  localparam logic [2:0] SCALAR_ZERO = 3'd3;

  // Read each row three steps before its first use. The reads and writes of a pass fall on different steps
  // modulo four, so the single port never sees two requests in one step.
  localparam int H_READ = GAIN_H_FIRST - 3;
  localparam int D_READ = GAIN_D_FIRST + GAIN_POST_DELAY - 3;
  localparam int D_WRITE = GAIN_D_FIRST + GAIN_POST_DELAY + 3;
  localparam int B_READ = GAIN_B_FIRST - 3;
  localparam int B_WRITE = GAIN_B_FIRST + GAIN_POST_DELAY;

  // Upper-triangle entry m sits at (upper_row(m), upper_column(m)), row-major
  function automatic logic [2:0] upper_row(input logic [4:0] entry);
    logic [2:0] result;
    int count;
    result = 3'd0;
    count = 0;
    for (int j = 0; j < 8; j++) begin
      for (int k = j + 1; k < 8; k++) begin
        if (entry == 5'(count)) result = 3'(j);
        count++;
      end
    end
    return result;
  endfunction

  function automatic logic [2:0] upper_column(input logic [4:0] entry);
    logic [2:0] result;
    int count;
    result = 3'd0;
    count = 0;
    for (int j = 0; j < 8; j++) begin
      for (int k = j + 1; k < 8; k++) begin
        if (entry == 5'(count)) result = 3'(k);
        count++;
      end
    end
    return result;
  endfunction

  function automatic logic signed [31:0] saturate_32(input logic signed [63:0] value);
    if (value > 64'sh0000_0000_7FFF_FFFF) return 32'sh7FFF_FFFF;
    if (value < -64'sh0000_0000_8000_0000) return -32'sh8000_0000;
    return value[31:0];
  endfunction

  function automatic logic signed [15:0] saturate_16(input logic signed [63:0] value);
    if (value > 64'sh0000_0000_0000_7FFF) return 16'sh7FFF;
    if (value < -64'sh0000_0000_0000_8000) return -16'sh8000;
    return value[15:0];
  endfunction

  // Accumulator of h that an issue adds to
  function automatic logic [2:0] h_target(input logic [5:0] issue);
    logic [4:0] entry;
    entry = 5'((issue - 6'd8) >> 1);
    if (issue < 6'd8) return issue[2:0];
    if (issue[0]) return upper_column(entry);
    return upper_row(entry);
  endfunction

  // Pick the operand sources of one multiplier for one issue
  function automatic logic [10:0] operand_codes(input mode_t mode, input logic [5:0] issue, input int mult);
    logic [1:0] a_kind;
    logic [2:0] a_index;
    logic [2:0] b_kind;
    logic [2:0] b_index;
    logic [4:0] entry;
    logic [2:0] row_index;
    logic [2:0] column_index;
    logic [2:0] element;
    a_kind = A_ZERO;
    a_index = 3'd0;
    b_kind = B_SCALAR;
    b_index = SCALAR_ZERO;
    entry = 5'd0;
    row_index = 3'd0;
    column_index = 3'd0;
    element = 3'd0;
    case (mode)
      MODE_H: begin
        if (issue < 6'd8) begin
          if (mult % 2 == 0) begin
            a_kind = A_ROW;
            a_index = issue[2:0];
            b_kind = (mult == 0) ? B_YRE : B_YIM;
            b_index = issue[2:0];
          end
        end else begin
          entry = 5'((issue - 6'd8) >> 1);
          row_index = upper_row(entry);
          column_index = upper_column(entry);
          a_kind = A_ROW;
          a_index = {entry[1:0], 1'(mult % 2)};
          b_index = issue[0] ? row_index : column_index;
          b_kind = (mult == 0 || mult == 3) ? B_YRE : B_YIM;
        end
      end
      MODE_Q: begin
        element = {issue[1:0], 1'(mult / 2)};
        a_kind = (mult % 2 == 0) ? A_HRE : A_HIM;
        a_index = element;
        b_kind = (mult % 2 == 0) ? B_YRE : B_YIM;
        b_index = element;
      end
      MODE_G: begin
        a_kind = (mult < 2) ? A_HRE : A_HIM;
        a_index = issue[2:0];
        b_kind = B_SCALAR;
        b_index = (mult % 2 == 0) ? SCALAR_R_LOW : SCALAR_R_HIGH;
      end
      MODE_D: begin
        a_kind = (mult % 2 == 0) ? A_HRE : A_HIM;
        if (issue[4:2] == 3'd0) begin
          element = {issue[1:0], 1'(mult / 2)};
          a_index = element;
          b_kind = (mult % 2 == 0) ? B_GRE : B_GIM;
          b_index = element;
        end else begin
          entry = {issue[4:2] - 3'd1, issue[1:0]};
          a_index = upper_column(entry);
          b_index = upper_row(entry);
          b_kind = (mult == 0 || mult == 3) ? B_GRE : B_GIM;
        end
      end
      MODE_B: begin
        a_kind = A_ROW;
        a_index = {issue[0], 2'(mult)};
        b_kind = B_SCALAR;
        b_index = SCALAR_INV_BETA;
      end
      default: begin
        a_kind = A_ZERO;
      end
    endcase
    return {a_kind, a_index, b_kind, b_index};
  endfunction

  logic gated_clk;
  logic gate_enable;

  logic [7:0] step;
  logic       running;
  logic [4:0] subband;
  logic       init_active;
  logic [7:0] init_row;
  logic       init_done;

  logic signed [15:0] y_re [8];
  logic signed [15:0] y_im [8];
  logic signed [15:0] g_re [8];
  logic signed [15:0] g_im [8];
  logic signed [51:0] acc_re [8];
  logic signed [51:0] acc_im [8];
  logic [2:0]         h_index;
  logic signed [51:0] h_sum_re;
  logic signed [51:0] h_sum_im;

  logic signed [51:0] q_sum;
  logic               q_first;
  logic signed [31:0] q_value;
  logic        case_a;
  logic        no_div;
  logic [26:0] reciprocal;
  logic [31:0] energy;

  logic [255:0] row_data;
  logic [255:0] write_row;
  logic         read_stage1;
  logic         read_stage2;

  logic [7:0] next_step;
  mode_t      next_mode;
  logic [5:0] next_issue;
  mode_t      mode_pipe [5];
  logic [5:0] issue_pipe [5];
  logic [10:0] codes [4];

  logic signed [31:0] operand_a [4];
  logic signed [16:0] operand_b [4];
  logic signed [48:0] product [4];
  logic signed [49:0] pair [2];
  logic               pair_subtract [2];
  logic               pair_gain;

  logic signed [35:0] difference [2];
  logic               difference_in_range [2];

  logic        read_now;
  logic        write_now;
  logic [2:0]  access_row;
  logic        run_division;
  logic        write_pattern;

  // Keep the engine clocked while busy, when asked to start and during reset
  assign busy = running || init_active || init_done;
  assign gate_enable = busy || start || init_start || !rst_n;

  ce_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Count steps of one update
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      step <= 8'd0;
      running <= 1'b0;
    end else if (running) begin
      if (step == 8'(GAIN_LAST_STEP)) begin
        step <= 8'd0;
        running <= 1'b0;
      end else begin
        step <= step + 8'd1;
      end
    end else if (start && !init_active) begin
      step <= 8'd1;
      running <= 1'b1;
    end
  end

  // Capture the subband and y, which the nodes also take as the broadcast
  always_ff @(posedge gated_clk) begin
    if (start && !running && !init_active) begin
      subband <= start_subband;
      for (int k = 0; k < 8; k++) begin
        y_re[k] <= saturate_16(64'(signed'(chain_sum[40*k +: 20])) >>> 2);
        y_im[k] <= saturate_16(64'(signed'(chain_sum[40*k+20 +: 20])) >>> 2);
      end
    end
  end

  // Decode the issue of the next step
  assign next_step = running ? step + 8'd1 : 8'd0;

  always_comb begin
    next_mode = MODE_NONE;
    next_issue = 6'd0;
    if (next_step >= 8'(GAIN_H_FIRST) && next_step <= 8'(GAIN_H_LAST)) begin
      next_mode = MODE_H;
      next_issue = 6'(next_step - 8'(GAIN_H_FIRST));
    end else if (next_step >= 8'(GAIN_Q_FIRST) && next_step <= 8'(GAIN_Q_LAST)) begin
      next_mode = MODE_Q;
      next_issue = 6'(next_step - 8'(GAIN_Q_FIRST));
    end else if (next_step >= 8'(GAIN_G_FIRST) && next_step <= 8'(GAIN_G_LAST)) begin
      next_mode = MODE_G;
      next_issue = 6'(next_step - 8'(GAIN_G_FIRST));
    end else if (next_step >= 8'(GAIN_D_FIRST) && next_step <= 8'(GAIN_D_LAST)) begin
      next_mode = MODE_D;
      next_issue = 6'(next_step - 8'(GAIN_D_FIRST));
    end else if (run_division && next_step >= 8'(GAIN_B_FIRST) && next_step <= 8'(GAIN_B_LAST)
                 && ((next_step - 8'(GAIN_B_FIRST)) & 8'd2) == 8'd0) begin
      next_mode = MODE_B;
      next_issue = 6'({(next_step - 8'(GAIN_B_FIRST)) >> 2, next_step[0] ^ 1'(GAIN_B_FIRST % 2)});
    end
  end

  // Register the operand codes one step ahead of the issue, then carry the issue along the pipeline
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      for (int d = 0; d < 5; d++) begin
        mode_pipe[d] <= MODE_NONE;
      end
    end else begin
      mode_pipe[0] <= next_mode;
      for (int d = 1; d < 5; d++) begin
        mode_pipe[d] <= mode_pipe[d-1];
      end
    end
    issue_pipe[0] <= next_issue;
    for (int d = 1; d < 5; d++) begin
      issue_pipe[d] <= issue_pipe[d-1];
    end
    q_first <= issue_pipe[3] == 6'd0;
    for (int m = 0; m < 4; m++) begin
      codes[m] <= operand_codes(next_mode, next_issue, m);
    end
  end

  // Select the operands
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      case (codes[m][10:9])
        A_ROW: operand_a[m] = row_data[32*codes[m][8:6] +: 32];
        A_HRE: operand_a[m] = acc_re[codes[m][8:6]][31:0];
        A_HIM: operand_a[m] = acc_im[codes[m][8:6]][31:0];
        default: operand_a[m] = 32'sd0;
      endcase
      case (codes[m][5:3])
        B_YRE: operand_b[m] = 17'(y_re[codes[m][2:0]]);
        B_YIM: operand_b[m] = 17'(y_im[codes[m][2:0]]);
        B_GRE: operand_b[m] = 17'(g_re[codes[m][2:0]]);
        B_GIM: operand_b[m] = 17'(g_im[codes[m][2:0]]);
        default: begin
          case (codes[m][2:0])
            SCALAR_R_LOW: operand_b[m] = $signed({1'b0, reciprocal[15:0]});
            SCALAR_R_HIGH: operand_b[m] = $signed({6'd0, reciprocal[26:16]});
            SCALAR_INV_BETA: operand_b[m] = $signed({1'b0, inv_beta});
            default: operand_b[m] = 17'sd0;
          endcase
        end
      endcase
    end
  end

  // Multiply
  for (genvar m = 0; m < 4; m++) begin : g_mult
    ce_multiplier u_mult (
      .clk          (gated_clk),
      .multiplicand (operand_a[m]),
      .multiplier   (operand_b[m]),
      .product      (product[m])
    );
  end

  // Decode the sign or shift that each issue needs a step before the product pairs are added
  always_ff @(posedge gated_clk) begin
    pair_gain <= mode_pipe[2] == MODE_G;
    pair_subtract[0] <= mode_pipe[2] == MODE_H && (issue_pipe[2] < 6'd8 || !issue_pipe[2][0]);
    pair_subtract[1] <= (mode_pipe[2] == MODE_H && issue_pipe[2] >= 6'd8 && issue_pipe[2][0])
                        || (mode_pipe[2] == MODE_D && issue_pipe[2][4:2] != 3'd0);
  end

  // Add product pairs
  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (pair_gain) begin
        pair[p] <= 50'(product[2*p] >>> 16) + 50'(product[2*p+1]);
      end else if (pair_subtract[p]) begin
        pair[p] <= 50'(product[2*p]) - 50'(product[2*p+1]);
      end else begin
        pair[p] <= 50'(product[2*p]) + 50'(product[2*p+1]);
      end
    end
  end

  // Accumulate h, then hold it rounded in the same registers
  always_ff @(posedge gated_clk) begin
    h_index <= h_target(issue_pipe[3]);
  end

  assign h_sum_re = acc_re[h_index] + 52'(pair[0]);
  assign h_sum_im = acc_im[h_index] + 52'(pair[1]);

  always_ff @(posedge gated_clk) begin
    if (start && !running) begin
      for (int j = 0; j < 8; j++) begin
        acc_re[j] <= 52'sd0;
        acc_im[j] <= 52'sd0;
      end
    end else if (mode_pipe[4] == MODE_H) begin
      for (int j = 0; j < 8; j++) begin
        if (3'(j) == h_index) begin
          acc_re[j] <= h_sum_re;
          acc_im[j] <= h_sum_im;
        end
      end
    end else if (step == 8'(GAIN_H_SATURATE)) begin
      for (int j = 0; j < 8; j++) begin
        acc_re[j] <= 52'(saturate_32(64'(acc_re[j] >>> 13)));
        acc_im[j] <= 52'(saturate_32(64'(acc_im[j] >>> 13)));
      end
    end
  end

  // Form q, the reciprocal's input and the case flags
  assign energy = {7'd0, beta, 9'd0} + q_value;

  always_ff @(posedge gated_clk) begin
    if (mode_pipe[4] == MODE_Q && q_first) begin
      q_sum <= 52'(pair[0]) + 52'(pair[1]);
    end else if (mode_pipe[4] == MODE_Q) begin
      q_sum <= q_sum + 52'(pair[0]) + 52'(pair[1]);
    end
    if (step == 8'(GAIN_Q_SATURATE)) begin
      q_value <= saturate_32(64'(q_sum >>> 13));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      case_a <= 1'b0;
      no_div <= 1'b0;
    end else if (step == 8'(GAIN_RECIPROCAL_START)) begin
      case_a <= q_value[31];
      no_div <= $signed(q_value) < $signed(threshold);
    end else if (mode_pipe[4] == MODE_D) begin
      if (!difference_in_range[0] || !difference_in_range[1]) begin
        no_div <= 1'b1;
      end
    end
  end

  ce_reciprocal u_reciprocal (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .start    (step == 8'(GAIN_RECIPROCAL_START)),
    .divisor  (energy),
    .quotient (reciprocal)
  );

  // Scale h by the reciprocal into the gain
  always_ff @(posedge gated_clk) begin
    if (mode_pipe[4] == MODE_G) begin
      g_re[issue_pipe[4][2:0]] <= case_a ? 16'sd0 : saturate_16(64'(pair[0] >>> 19));
      g_im[issue_pipe[4][2:0]] <= case_a ? 16'sd0 : saturate_16(64'(pair[1] >>> 19));
    end
  end

  // Subtract each pair from its stored entry
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      difference[p] = 36'(signed'(row_data[32*{issue_pipe[4][1:0], 1'(p)} +: 32])) - 36'(pair[p] >>> 13);
      difference_in_range[p] = difference[p][35:30] == 6'b000000 || difference[p][35:30] == 6'b111111;
    end
  end

  // Collect the updated row
  always_ff @(posedge gated_clk) begin
    if (mode_pipe[4] == MODE_D) begin
      for (int word = 0; word < 8; word++) begin
        if (word / 2 == int'(issue_pipe[4][1:0]))
          write_row[32*word +: 32] <= saturate_32(64'(difference[word % 2]));
      end
    end else if (mode_pipe[3] == MODE_B) begin
      for (int word = 0; word < 8; word++) begin
        if (word / 4 == int'(issue_pipe[3][0]))
          write_row[32*word +: 32] <= saturate_32(64'(product[word % 4] >>> 14));
      end
    end
  end

  // Plan the memory access of each step
  assign run_division = !case_a && !no_div;

  always_comb begin
    read_now = 1'b0;
    write_now = 1'b0;
    access_row = 3'd0;
    if (running) begin
      if (step >= 8'(H_READ) && step <= 8'(H_READ + 56) && ((step - 8'(H_READ)) & 8'd7) == 8'd0) begin
        read_now = 1'b1;
        access_row = 3'((step - 8'(H_READ)) >> 3);
      end else if (step >= 8'(D_READ) && step <= 8'(D_READ + 28) && ((step - 8'(D_READ)) & 8'd3) == 8'd0) begin
        read_now = 1'b1;
        access_row = 3'((step - 8'(D_READ)) >> 2);
      end else if (step >= 8'(D_WRITE) && step <= 8'(D_WRITE + 28) && ((step - 8'(D_WRITE)) & 8'd3) == 8'd0) begin
        write_now = 1'b1;
        access_row = 3'((step - 8'(D_WRITE)) >> 2);
      end else if (run_division && step >= 8'(B_READ) && step <= 8'(B_READ + 28)
                   && ((step - 8'(B_READ)) & 8'd3) == 8'd0) begin
        read_now = 1'b1;
        access_row = 3'((step - 8'(B_READ)) >> 2);
      end else if (run_division && step >= 8'(B_WRITE) && step <= 8'(B_WRITE + 28)
                   && ((step - 8'(B_WRITE)) & 8'd3) == 8'd0) begin
        write_now = 1'b1;
        access_row = 3'((step - 8'(B_WRITE)) >> 2);
      end
    end
  end

  // Drive the memory controls
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      write_pattern <= 1'b0;
    end else begin
      mem_ce <= init_active || read_now || write_now;
      mem_we <= init_active || write_now;
      write_pattern <= init_active || (case_a && write_now);
    end
    if (init_active) begin
      mem_addr <= init_row;
    end else begin
      mem_addr <= {subband, access_row};
    end
  end

  // Write the initial matrix for init and case A, else the updated row straight from its register
  always_comb begin
    if (write_pattern) begin
      mem_wdata = (mem_addr[2:0] == 3'd0) ? {8{p_init}} : 256'd0;
    end else begin
      mem_wdata = write_row;
    end
  end

  // Capture the row the cycle after its read
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      read_stage1 <= read_now;
      read_stage2 <= read_stage1;
    end
    if (read_stage2) begin
      row_data <= mem_rdata;
    end
  end

  // Write the initial matrix of every subband
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      init_active <= 1'b0;
      init_row <= 8'd0;
      init_done <= 1'b0;
    end else begin
      init_done <= 1'b0;
      if (init_active) begin
        init_row <= init_row + 8'd1;
        if (init_row == 8'd255) begin
          init_active <= 1'b0;
          init_done <= 1'b1;
        end
      end else if (init_start && !running) begin
        init_active <= 1'b1;
        init_row <= 8'd0;
      end
    end
  end

  // Broadcast y and g from their own registers
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      bcast_valid <= 1'b0;
    end else begin
      bcast_valid <= running && step == 8'(GAIN_BCAST_STEP - 1);
    end
  end

  assign bcast_subband = subband;

  for (genvar k = 0; k < 8; k++) begin : g_bcast
    assign bcast_data[32*k +: 32] = {y_im[k], y_re[k]};
    assign bcast_data[256+32*k +: 32] = {g_im[k], g_re[k]};
  end

endmodule
