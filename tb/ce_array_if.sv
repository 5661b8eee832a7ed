// Channel-estimation array testbench interface
`timescale 1ns/1ps

interface ce_array_if;

  // Clocks (the bench package drives the inputs)
  logic clk = 1'b0;
  logic hclk = 1'b0;

  // Pilots
  logic pilot_ready;

  // Basis rows
  logic basis_valid;
  logic [5:0] basis_antenna;
  logic [4:0] basis_subband;
  logic [255:0] basis_data;

  // AHB-Lite
  logic ahb_readyout;
  logic ahb_resp;
  logic [31:0] ahb_rdata;

endinterface
