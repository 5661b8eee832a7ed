// Chain adder

module ce_chain_adder
  import ce_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       chain_in_valid,
  input  logic [CHAIN_DATA_BITS-1:0] chain_in_data,
  input  logic [CHAIN_DATA_BITS-1:0] partial,
  output logic                       chain_out_valid,
  output logic [CHAIN_DATA_BITS-1:0] chain_out_data
);

  // Pass the valid on
  always_ff @(posedge clk) begin
    if (reset)
      chain_out_valid <= 1'b0;
    else
      chain_out_valid <= chain_in_valid;
  end

  // Add each component with wrap-around
  for (genvar field = 0; field < 2 * RANK; field++) begin : g_field
    logic [CHAIN_BITS-1:0] chain_word;
    logic [CHAIN_BITS-1:0] partial_word;

    assign chain_word = chain_in_data[CHAIN_BITS*field +: CHAIN_BITS];
    assign partial_word = partial[CHAIN_BITS*field +: CHAIN_BITS];

    always_ff @(posedge clk) begin
      chain_out_data[CHAIN_BITS*field +: CHAIN_BITS] <= chain_word + partial_word;
    end
  end

endmodule
