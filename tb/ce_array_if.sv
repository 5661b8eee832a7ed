// Channel-estimation array testbench interface
`timescale 1ns/1ps

interface ce_array_if;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // Pilots
  logic pilot_valid = 1'b0;
  logic pilot_sof = 1'b0;
  logic [255:0] pilot_data = '0;
  logic pilot_ready;

  // Basis rows
  logic basis_valid;
  logic basis_ready = 1'b0;
  logic [5:0] basis_antenna;
  logic [4:0] basis_subband;
  logic [255:0] basis_data;

  // AHB-Lite
  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = 2'b00;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = 3'b010;
  logic [2:0] ahb_burst = 3'b000;
  logic [3:0] ahb_prot = 4'b0011;
  logic [31:0] ahb_wdata = '0;
  logic ahb_readyout;
  logic ahb_resp;
  logic [31:0] ahb_rdata;

endinterface
