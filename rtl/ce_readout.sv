// Basis readout

module ce_readout
  import ce_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     clear,
  input  logic                     push,
  input  logic [4:0]               push_subband,
  output logic                     read_request,
  output logic                     read_bank,
  output logic [7:0]               read_address,
  input  logic                     read_grant,
  input  logic [1:0][ROW_BITS-1:0] bank_read_data,
  input  logic                     basis_ready,
  output logic                     basis_valid,
  output logic [8:0]               basis_index,
  output logic [ROW_BITS-1:0]      basis_data
);

  logic [SUBBANDS-1:0][4:0] queue;
  logic [4:0]               queue_head;
  logic [4:0]               queue_tail;
  logic [5:0]               queue_count;
  logic                     queue_pop;

  logic       active;
  logic [4:0] subband;
  logic [3:0] row;

  logic       read_valid;
  logic [8:0] read_index;
  logic       capture_valid;
  logic [8:0] capture_index;

  logic [ROW_BITS-1:0]      buffer_data_zero;
  logic [ROW_BITS-1:0]      buffer_data_one;
  logic [8:0]               buffer_index_zero;
  logic [8:0]               buffer_index_one;
  logic                     buffer_zero_clk;
  logic                     buffer_one_clk;
  logic                     output_clk;
  logic                     buffer_head;
  logic                     buffer_tail;
  logic [1:0]               buffer_count;
  logic [1:0]               outstanding;

  logic ready_seen;
  logic offered;
  logic taken;
  logic advance;

  // Queue the updated subbands
  assign queue_pop = !active && queue_count != 6'd0;

  always_ff @(posedge clk) begin
    if (push)
      queue[queue_tail] <= push_subband;
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      queue_head <= 5'd0;
      queue_tail <= 5'd0;
      queue_count <= 6'd0;
    end else begin
      if (push)
        queue_tail <= queue_tail + 5'd1;
      if (queue_pop)
        queue_head <= queue_head + 5'd1;
      queue_count <= queue_count + 6'(push) - 6'(queue_pop);
    end
  end

  // Step through the 16 rows of one subband
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      active <= 1'b0;
    end else if (queue_pop) begin
      active <= 1'b1;
    end else if (read_grant && row == 4'd15) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      subband <= queue[queue_head];
      row <= 4'd0;
    end else if (read_grant) begin
      row <= row + 4'd1;
    end
  end

  // Ask for a bank only while the buffer has room
  assign outstanding = buffer_count + 2'(read_valid) + 2'(capture_valid);
  assign read_request = active && outstanding < 2'd2;
  assign read_bank = row[3];
  assign read_address = {subband, row[2:0]};

  // Follow the read through the macro
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_valid <= read_grant;
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_index <= {subband, row};
    capture_index <= read_index;
  end

  // Buffer the rows read, each entry behind its own clock gate
  ce_clock_gate u_buffer_zero_gate (
    .clk         (clk),
    .enable      ((capture_valid && !buffer_tail) || reset),
    .test_enable (scan_en),
    .gated_clk   (buffer_zero_clk)
  );

  ce_clock_gate u_buffer_one_gate (
    .clk         (clk),
    .enable      ((capture_valid && buffer_tail) || reset),
    .test_enable (scan_en),
    .gated_clk   (buffer_one_clk)
  );

  always_ff @(posedge buffer_zero_clk) begin
    buffer_data_zero <= bank_read_data[capture_index[3]];
    buffer_index_zero <= capture_index;
  end

  always_ff @(posedge buffer_one_clk) begin
    buffer_data_one <= bank_read_data[capture_index[3]];
    buffer_index_one <= capture_index;
  end

  // Offer a row and see whether the spine took it
  // The spine's ready reaches the node one cycle late, so a row offered in the previous cycle is taken when the
  // registered ready is high.
  assign taken = ready_seen && offered;
  assign advance = (!basis_valid || taken) && buffer_count != 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_seen <= 1'b0;
      offered <= 1'b0;
      basis_valid <= 1'b0;
      buffer_head <= 1'b0;
      buffer_tail <= 1'b0;
      buffer_count <= 2'd0;
    end else begin
      ready_seen <= basis_ready;
      offered <= basis_valid;
      if (advance)
        basis_valid <= 1'b1;
      else if (taken)
        basis_valid <= 1'b0;
      if (advance)
        buffer_head <= !buffer_head;
      if (capture_valid)
        buffer_tail <= !buffer_tail;
      buffer_count <= buffer_count + 2'(capture_valid) - 2'(advance);
    end
  end

  ce_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (advance || reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    basis_data <= buffer_head ? buffer_data_one : buffer_data_zero;
    basis_index <= buffer_head ? buffer_index_one : buffer_index_zero;
  end

  // Check the queue and the ready spacing once a reset has acted
  // Before the first reset every register may hold anything, those that bring the reset here too, so the
  // checks wait for eight cycles of reset in a row, half the reset's minimum length. The count and flag are
  // two-state, so they start at 0 in simulation, and only the checks read them.
  bit [2:0] reset_run;
  bit       checking;

  always_ff @(posedge clk) begin
    if (!reset)
      reset_run <= 3'd0;
    else if (reset_run != 3'd7)
      reset_run <= reset_run + 3'd1;
    if (reset_run == 3'd7)
      checking <= 1'b1;
    if (checking && !reset && push)
      assert (queue_count != 6'd32);
    if (checking && !reset)
      assert (!(ready_seen && basis_ready));
  end

endmodule
