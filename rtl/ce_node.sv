// Channel-estimation node

module ce_node
  import ce_pkg::*;
#(
  parameter int LANES = ce_pkg::LANES
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0]                  node_index,
  input  logic                        pilot_valid,
  input  logic                        pilot_sof,
  output logic                        pilot_ready,
  input  logic [BEAT_BITS-1:0]        pilot_data,
  input  logic                        bcast_valid,
  input  logic [4:0]                  bcast_subband,
  input  logic [BCAST_BITS-1:0]       bcast_data,
  input  logic                        slot_start,
  input  logic                        slot_project,
  input  logic                        slot_update,
  input  logic                        slot_init,
  input  logic                        slot_parity,
  input  logic [4:0]                  slot_subband,
  input  logic                        chain_in_valid,
  input  logic [CHAIN_DATA_BITS-1:0]  chain_in_data,
  output logic                        chain_out_valid,
  output logic [CHAIN_DATA_BITS-1:0]  chain_out_data,
  output logic                        basis_valid,
  input  logic                        basis_ready,
  output logic [8:0]                  basis_index,
  output logic [ROW_BITS-1:0]         basis_data,
  input  logic                        scan_en,
  input  logic [NODE_SCAN_CHAINS-1:0] scan_in,
  output logic [NODE_SCAN_CHAINS-1:0] scan_out
);

  logic       rst_n_port;
  logic       reset;
  logic [1:0] node_index_port;
  logic       slot_start_port;
  logic       slot_project_port;
  logic       slot_update_port;
  logic       slot_init_port;
  logic       slot_parity_port;
  logic [4:0] slot_subband_port;

  logic                  lane_enable;
  logic [LANES-1:0]      fetch_load;
  logic [LANES-1:0]      fetch_odd;
  logic [LANES-1:0]      fetch_bank;
  logic [LANES-1:0]      fetch_buffer;
  logic [LANES-1:0]      issue_valid;
  logic [LANES-1:0][1:0] issue_kind;
  logic [LANES-1:0][2:0] issue_word;
  logic [LANES-1:0]      issue_odd;
  logic [LANES-1:0]      issue_first;
  logic [LANES-1:0]      bank_read;
  logic [LANES-1:0]      bank_write;
  logic [LANES-1:0]      bank_select;
  logic [LANES-1:0][7:0] bank_address;
  logic [LANES-1:0]      pilot_read;
  logic [LANES-1:0]      pilot_select;
  logic [LANES-1:0][7:0] pilot_address;
  logic                  init_write;
  logic [7:0]            init_address;
  logic                  broadcast_clear;
  logic                  broadcast_set;
  logic [2:0]            broadcast_word;
  logic                  partial_load;
  logic                  readout_clear;
  logic                  readout_push;
  logic [4:0]            readout_subband;

  logic [LANES-1:0][63:0]                                lane_broadcast;
  logic [LANES-1:0][RANK-1:0][1:0][PROJECTION_BITS-1:0] projection;
  logic [LANES-1:0][ROW_BITS-1:0]                        update_row;
  logic [CHAIN_DATA_BITS-1:0]                            partial_next;
  logic [CHAIN_DATA_BITS-1:0]                            partial;
  logic                                                  partial_clk;

  logic [1:0][ROW_BITS-1:0] bank_read_data;
  logic [1:0][63:0]         pilot_read_data;
  logic [1:0]               pilot_busy;
  logic                     writer_enable;
  logic                     writer_buffer;
  logic [7:0]               writer_address;
  logic [63:0]              writer_data;
  logic                     readout_request;
  logic                     readout_bank;
  logic [7:0]               readout_address;
  logic                     readout_grant;

  // Register the port inputs
  always_ff @(posedge clk) begin
    rst_n_port <= rst_n;
    node_index_port <= node_index;
    slot_project_port <= slot_project;
    slot_update_port <= slot_update;
    slot_init_port <= slot_init;
    slot_parity_port <= slot_parity;
    slot_subband_port <= slot_subband;
  end

  assign reset = !rst_n_port;

  always_ff @(posedge clk) begin
    if (reset)
      slot_start_port <= 1'b0;
    else
      slot_start_port <= slot_start;
  end

  // Schedule the slot
  ce_node_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk             (clk),
    .reset           (reset),
    .slot_start      (slot_start_port),
    .slot_project    (slot_project_port),
    .slot_update     (slot_update_port),
    .slot_init       (slot_init_port),
    .slot_parity     (slot_parity_port),
    .slot_subband    (slot_subband_port),
    .lane_enable     (lane_enable),
    .fetch_load      (fetch_load),
    .fetch_odd       (fetch_odd),
    .fetch_bank      (fetch_bank),
    .fetch_buffer    (fetch_buffer),
    .issue_valid     (issue_valid),
    .issue_kind      (issue_kind),
    .issue_word      (issue_word),
    .issue_odd       (issue_odd),
    .issue_first     (issue_first),
    .bank_read       (bank_read),
    .bank_write      (bank_write),
    .bank_select     (bank_select),
    .bank_address    (bank_address),
    .pilot_read      (pilot_read),
    .pilot_select    (pilot_select),
    .pilot_address   (pilot_address),
    .init_write      (init_write),
    .init_address    (init_address),
    .broadcast_clear (broadcast_clear),
    .broadcast_set   (broadcast_set),
    .broadcast_word  (broadcast_word),
    .partial_load    (partial_load),
    .readout_clear   (readout_clear),
    .readout_push    (readout_push),
    .readout_subband (readout_subband)
  );

  // Hold the broadcasts
  ce_bcast_regs u_bcast (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .bcast_valid    (bcast_valid),
    .bcast_data     (bcast_data),
    .clear          (broadcast_clear),
    .read_set       (broadcast_set),
    .read_word      (broadcast_word),
    .broadcast_word (lane_broadcast[0])
  );

  // Delay the broadcast word to each trailing lane
  for (genvar lane = 1; lane < LANES; lane++) begin : g_broadcast_delay
    always_ff @(posedge clk) begin
      lane_broadcast[lane] <= lane_broadcast[lane-1];
    end
  end

  // Run the lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ce_lane u_lane (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .enable          (lane_enable),
      .fetch_load      (fetch_load[lane]),
      .fetch_odd       (fetch_odd[lane]),
      .fetch_bank      (fetch_bank[lane]),
      .fetch_buffer    (fetch_buffer[lane]),
      .bank_read_data  (bank_read_data),
      .pilot_read_data (pilot_read_data),
      .issue_valid     (issue_valid[lane]),
      .issue_kind      (issue_kind[lane]),
      .issue_word      (issue_word[lane]),
      .issue_odd       (issue_odd[lane]),
      .issue_first     (issue_first[lane]),
      .broadcast_word  (lane_broadcast[lane]),
      .projection      (projection[lane]),
      .update_row      (update_row[lane])
    );
  end

  // Sum the lanes' projections and keep the partial for the chain
  // At the load, lane l has turned its ring LANES-1-l places past the last lane, so word k sits at position
  // k-(LANES-1-l) modulo 8.
  always_comb begin
    for (int word = 0; word < RANK; word++) begin
      for (int part = 0; part < 2; part++) begin
        logic [PROJECTION_BITS-1:0] sum;
        sum = '0;
        for (int lane = 0; lane < LANES; lane++)
          sum = sum + projection[lane][(word+RANK-(LANES-1-lane))%RANK][part];
        partial_next[CHAIN_BITS*(2*word+part) +: CHAIN_BITS] = sum[PROJECTION_BITS-1:15];
      end
    end
  end

  ce_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (partial_load || reset),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= partial_next;
  end

  ce_chain_adder u_chain (
    .clk             (clk),
    .reset           (reset),
    .chain_in_valid  (chain_in_valid),
    .chain_in_data   (chain_in_data),
    .partial         (partial),
    .chain_out_valid (chain_out_valid),
    .chain_out_data  (chain_out_data)
  );

  // Write the pilots
  ce_pilot_writer u_writer (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .pilot_valid   (pilot_valid),
    .pilot_sof     (pilot_sof),
    .pilot_data    (pilot_data),
    .pilot_ready   (pilot_ready),
    .buffer_busy   (pilot_busy),
    .write_enable  (writer_enable),
    .write_buffer  (writer_buffer),
    .write_address (writer_address),
    .write_data    (writer_data)
  );

  // Read the updated rows out
  ce_readout u_readout (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .clear          (readout_clear),
    .push           (readout_push),
    .push_subband   (readout_subband),
    .read_request   (readout_request),
    .read_bank      (readout_bank),
    .read_address   (readout_address),
    .read_grant     (readout_grant),
    .bank_read_data (bank_read_data),
    .basis_ready    (basis_ready),
    .basis_valid    (basis_valid),
    .basis_index    (basis_index),
    .basis_data     (basis_data)
  );

  // Drive the macros
  ce_node_memory #(
    .LANES (LANES)
  ) u_memory (
    .clk             (clk),
    .reset           (reset),
    .node_zero       (node_index_port == 2'd0),
    .bank_read       (bank_read),
    .bank_write      (bank_write),
    .bank_select     (bank_select),
    .bank_address    (bank_address),
    .update_row      (update_row),
    .pilot_read      (pilot_read),
    .pilot_select    (pilot_select),
    .pilot_address   (pilot_address),
    .init_write      (init_write),
    .init_address    (init_address),
    .readout_request (readout_request),
    .readout_bank    (readout_bank),
    .readout_address (readout_address),
    .readout_grant   (readout_grant),
    .pilot_busy      (pilot_busy),
    .writer_enable   (writer_enable),
    .writer_buffer   (writer_buffer),
    .writer_address  (writer_address),
    .writer_data     (writer_data),
    .bank_read_data  (bank_read_data),
    .pilot_read_data (pilot_read_data)
  );

  // Leave the scan chains to stitching
  assign scan_out = '0;

endmodule
