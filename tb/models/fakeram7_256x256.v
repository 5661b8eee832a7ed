// Behavioural model of fakeram7_256x256

module fakeram7_256x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [255:0] rd_out;
  input      [255:0] wd_in;
  input      [7:0] addr_in;
  input            we_in;
  input            clk;
  input            ce_in;

  reg [255:0] words [0:255];

  // Write the new word or read with one cycle of latency
  always @(posedge clk) begin
    if (ce_in && we_in)
      words[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= words[addr_in];
  end

endmodule
