// Channel-estimation array

module ce_array (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // Pilots from the FFT block
  input  logic         pilot_valid,
  output logic         pilot_ready,
  input  logic         pilot_sof,
  input  logic [255:0] pilot_data,

  // Basis rows to the beamforming-weight block
  output logic         basis_valid,
  input  logic         basis_ready,
  output logic [5:0]   basis_antenna,
  output logic [4:0]   basis_subband,
  output logic [255:0] basis_data,

  // AHB-Lite slave
  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [2:0]   ahb_burst,
  input  logic [3:0]   ahb_prot,
  input  logic         ahb_ready,
  input  logic [31:0]  ahb_wdata,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic [31:0]  ahb_rdata,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic         pmem_ce;
  logic         pmem_we;
  logic [7:0]   pmem_addr;
  logic [255:0] pmem_wdata;
  logic [255:0] pmem_rdata;

  logic [3:0]        node_rst_n;
  logic [3:0]        node_pilot_valid;
  logic [3:0]        node_pilot_sof;
  logic [255:0]      north_pilot_data;
  logic [255:0]      south_pilot_data;
  logic [3:0]        node_pilot_ready;
  logic              bcast_valid;
  logic [4:0]        bcast_subband;
  logic [511:0]      bcast_data;
  logic              slot_start;
  logic              slot_project;
  logic              slot_update;
  logic              slot_init;
  logic              slot_parity;
  logic [4:0]        slot_subband;
  logic [4:0]        chain_valid;
  logic [4:0][319:0] chain_data;
  logic [3:0]        node_basis_valid;
  logic [3:0]        node_basis_ready;
  logic [3:0][8:0]   node_basis_index;
  logic [3:0][255:0] node_basis_data;

  // Spine
  ce_spine u_spine (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .pilot_valid      (pilot_valid),
    .pilot_ready      (pilot_ready),
    .pilot_sof        (pilot_sof),
    .pilot_data       (pilot_data),
    .basis_valid      (basis_valid),
    .basis_ready      (basis_ready),
    .basis_antenna    (basis_antenna),
    .basis_subband    (basis_subband),
    .basis_data       (basis_data),
    .ahb_sel          (ahb_sel),
    .ahb_addr         (ahb_addr),
    .ahb_trans        (ahb_trans),
    .ahb_write        (ahb_write),
    .ahb_size         (ahb_size),
    .ahb_ready        (ahb_ready),
    .ahb_wdata        (ahb_wdata),
    .ahb_readyout     (ahb_readyout),
    .ahb_resp         (ahb_resp),
    .ahb_rdata        (ahb_rdata),
    .pmem_ce          (pmem_ce),
    .pmem_we          (pmem_we),
    .pmem_addr        (pmem_addr),
    .pmem_wdata       (pmem_wdata),
    .pmem_rdata       (pmem_rdata),
    .node_rst_n       (node_rst_n),
    .node_pilot_valid (node_pilot_valid),
    .node_pilot_sof   (node_pilot_sof),
    .north_pilot_data (north_pilot_data),
    .south_pilot_data (south_pilot_data),
    .node_pilot_ready (node_pilot_ready),
    .bcast_valid      (bcast_valid),
    .bcast_subband    (bcast_subband),
    .bcast_data       (bcast_data),
    .slot_start       (slot_start),
    .slot_project     (slot_project),
    .slot_update      (slot_update),
    .slot_init        (slot_init),
    .slot_parity      (slot_parity),
    .slot_subband     (slot_subband),
    .chain_start      (chain_valid[0]),
    .chain_end_valid  (chain_valid[4]),
    .chain_end_data   (chain_data[4]),
    .node_basis_valid (node_basis_valid),
    .node_basis_ready (node_basis_ready),
    .node_basis_index (node_basis_index),
    .node_basis_data  (node_basis_data)
  );

  // Inverse-correlation memory
  ce_sram_256x256 u_pmem (
    .clk     (clk),
    .ce_in   (pmem_ce),
    .we_in   (pmem_we),
    .addr_in (pmem_addr),
    .wd_in   (pmem_wdata),
    .rd_out  (pmem_rdata)
  );

  // Start the chain from zero
  assign chain_data[0] = 320'd0;

  // Nodes in chain order (NW, NE, SE, SW)
  ce_node u_node_nw (
    .clk             (clk),
    .rst_n           (node_rst_n[0]),
    .node_index      (2'd0),
    .pilot_valid     (node_pilot_valid[0]),
    .pilot_sof       (node_pilot_sof[0]),
    .pilot_data      (north_pilot_data),
    .pilot_ready     (node_pilot_ready[0]),
    .bcast_valid     (bcast_valid),
    .bcast_subband   (bcast_subband),
    .bcast_data      (bcast_data),
    .slot_start      (slot_start),
    .slot_project    (slot_project),
    .slot_update     (slot_update),
    .slot_init       (slot_init),
    .slot_parity     (slot_parity),
    .slot_subband    (slot_subband),
    .chain_in_valid  (chain_valid[0]),
    .chain_in_data   (chain_data[0]),
    .chain_out_valid (chain_valid[1]),
    .chain_out_data  (chain_data[1]),
    .basis_valid     (node_basis_valid[0]),
    .basis_ready     (node_basis_ready[0]),
    .basis_index     (node_basis_index[0]),
    .basis_data      (node_basis_data[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  ce_node u_node_ne (
    .clk             (clk),
    .rst_n           (node_rst_n[1]),
    .node_index      (2'd1),
    .pilot_valid     (node_pilot_valid[1]),
    .pilot_sof       (node_pilot_sof[1]),
    .pilot_data      (north_pilot_data),
    .pilot_ready     (node_pilot_ready[1]),
    .bcast_valid     (bcast_valid),
    .bcast_subband   (bcast_subband),
    .bcast_data      (bcast_data),
    .slot_start      (slot_start),
    .slot_project    (slot_project),
    .slot_update     (slot_update),
    .slot_init       (slot_init),
    .slot_parity     (slot_parity),
    .slot_subband    (slot_subband),
    .chain_in_valid  (chain_valid[1]),
    .chain_in_data   (chain_data[1]),
    .chain_out_valid (chain_valid[2]),
    .chain_out_data  (chain_data[2]),
    .basis_valid     (node_basis_valid[1]),
    .basis_ready     (node_basis_ready[1]),
    .basis_index     (node_basis_index[1]),
    .basis_data      (node_basis_data[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  ce_node u_node_se (
    .clk             (clk),
    .rst_n           (node_rst_n[2]),
    .node_index      (2'd2),
    .pilot_valid     (node_pilot_valid[2]),
    .pilot_sof       (node_pilot_sof[2]),
    .pilot_data      (south_pilot_data),
    .pilot_ready     (node_pilot_ready[2]),
    .bcast_valid     (bcast_valid),
    .bcast_subband   (bcast_subband),
    .bcast_data      (bcast_data),
    .slot_start      (slot_start),
    .slot_project    (slot_project),
    .slot_update     (slot_update),
    .slot_init       (slot_init),
    .slot_parity     (slot_parity),
    .slot_subband    (slot_subband),
    .chain_in_valid  (chain_valid[2]),
    .chain_in_data   (chain_data[2]),
    .chain_out_valid (chain_valid[3]),
    .chain_out_data  (chain_data[3]),
    .basis_valid     (node_basis_valid[2]),
    .basis_ready     (node_basis_ready[2]),
    .basis_index     (node_basis_index[2]),
    .basis_data      (node_basis_data[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  ce_node u_node_sw (
    .clk             (clk),
    .rst_n           (node_rst_n[3]),
    .node_index      (2'd3),
    .pilot_valid     (node_pilot_valid[3]),
    .pilot_sof       (node_pilot_sof[3]),
    .pilot_data      (south_pilot_data),
    .pilot_ready     (node_pilot_ready[3]),
    .bcast_valid     (bcast_valid),
    .bcast_subband   (bcast_subband),
    .bcast_data      (bcast_data),
    .slot_start      (slot_start),
    .slot_project    (slot_project),
    .slot_update     (slot_update),
    .slot_init       (slot_init),
    .slot_parity     (slot_parity),
    .slot_subband    (slot_subband),
    .chain_in_valid  (chain_valid[3]),
    .chain_in_data   (chain_data[3]),
    .chain_out_valid (chain_valid[4]),
    .chain_out_data  (chain_data[4]),
    .basis_valid     (node_basis_valid[3]),
    .basis_ready     (node_basis_ready[3]),
    .basis_index     (node_basis_index[3]),
    .basis_data      (node_basis_data[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // Leave the spine chains to scan insertion
  assign scan_out[19:16] = 4'd0;

endmodule
