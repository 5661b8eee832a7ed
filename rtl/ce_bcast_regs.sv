// Broadcast registers

module ce_bcast_regs
  import ce_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  bcast_valid,
  input  logic [BCAST_BITS-1:0] bcast_data,
  input  logic                  clear,
  input  logic                  read_set,
  input  logic [2:0]            read_word,
  output logic [63:0]           broadcast_word
);

  logic                  write_set;
  logic                  set_zero_clk;
  logic                  set_one_clk;
  logic [BCAST_BITS-1:0] set_zero;
  logic [BCAST_BITS-1:0] set_one;
  logic [BCAST_BITS-1:0] read_data;

  // Fill the sets in order of arrival
  always_ff @(posedge clk) begin
    if (reset || clear)
      write_set <= 1'b0;
    else if (bcast_valid)
      write_set <= !write_set;
  end

  // Capture each broadcast behind its own clock gate
  ce_clock_gate u_gate_zero (
    .clk         (clk),
    .enable      (reset || (bcast_valid && !write_set)),
    .test_enable (scan_en),
    .gated_clk   (set_zero_clk)
  );

  ce_clock_gate u_gate_one (
    .clk         (clk),
    .enable      (reset || (bcast_valid && write_set)),
    .test_enable (scan_en),
    .gated_clk   (set_one_clk)
  );

  always_ff @(posedge set_zero_clk) begin
    set_zero <= bcast_data;
  end

  always_ff @(posedge set_one_clk) begin
    set_one <= bcast_data;
  end

  // Read y and g of one word
  assign read_data = read_set ? set_one : set_zero;

  always_ff @(posedge clk) begin
    broadcast_word[31:0] <= read_data[32*read_word +: 32];
    broadcast_word[63:32] <= read_data[ROW_BITS+32*read_word +: 32];
  end

endmodule
