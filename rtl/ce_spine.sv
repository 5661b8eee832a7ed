// Array spine

module ce_spine
  import ce_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              scan_en,
  input  logic              test_mode,

  // Pilots from the FFT block
  input  logic              pilot_valid,
  output logic              pilot_ready,
  input  logic              pilot_sof,
  input  logic [255:0]      pilot_data,

  // Basis rows to the beamforming-weight block
  output logic              basis_valid,
  input  logic              basis_ready,
  output logic [5:0]        basis_antenna,
  output logic [4:0]        basis_subband,
  output logic [255:0]      basis_data,

  // AHB-Lite slave
  input  logic              ahb_sel,
  input  logic [11:0]       ahb_addr,
  input  logic [1:0]        ahb_trans,
  input  logic              ahb_write,
  input  logic [2:0]        ahb_size,
  input  logic              ahb_ready,
  input  logic [31:0]       ahb_wdata,
  output logic              ahb_readyout,
  output logic              ahb_resp,
  output logic [31:0]       ahb_rdata,

  // Inverse-correlation memory
  output logic              pmem_ce,
  output logic              pmem_we,
  output logic [7:0]        pmem_addr,
  output logic [255:0]      pmem_wdata,
  input  logic [255:0]      pmem_rdata,

  // Nodes
  output logic [3:0]        node_rst_n,
  output logic [3:0]        node_pilot_valid,
  output logic [3:0]        node_pilot_sof,
  output logic [255:0]      north_pilot_data,
  output logic [255:0]      south_pilot_data,
  input  logic [3:0]        node_pilot_ready,
  output logic              bcast_valid,
  output logic [4:0]        bcast_subband,
  output logic [511:0]      bcast_data,
  output logic              slot_start,
  output logic              slot_project,
  output logic              slot_update,
  output logic              slot_init,
  output logic              slot_parity,
  output logic [4:0]        slot_subband,
  output logic              chain_start,
  input  logic              chain_end_valid,
  input  logic [319:0]      chain_end_data,
  input  logic [3:0]        node_basis_valid,
  output logic [3:0]        node_basis_ready,
  input  logic [3:0][8:0]   node_basis_index,
  input  logic [3:0][255:0] node_basis_data
);

  logic rst_sync_n;
  logic core_rst_n;

  logic        enable;
  logic        init_request;
  logic [15:0] beta_register;
  logic [15:0] inv_beta_register;
  logic [31:0] p_init_register;
  logic [31:0] threshold_register;

  logic        run;
  logic        init_start;
  logic        init_done;
  logic        running;
  logic        initializing;
  logic        init_pending;
  logic        framing_error;
  logic        framing_error_set;
  logic        ack;
  logic        core_in_reset;
  logic [15:0] beta;
  logic [15:0] inv_beta;
  logic [31:0] p_init;
  logic [31:0] threshold;

  logic        schedule_idle;
  logic        rows_clear;
  logic [63:0] region_held;
  logic [63:0] region_filling;
  logic [1:0]  frame_open;
  logic [1:0]  frame_ended;
  logic [5:0]  frame_end_0;
  logic [5:0]  frame_end_1;
  logic        next_parity;
  logic        frame_release;
  logic        frame_release_parity;
  logic        region_free;
  logic [5:0]  region_free_index;
  logic        flush;
  logic        row_left_valid;
  logic [4:0]  row_left_subband;

  logic         chain_valid;
  logic [319:0] chain_data;
  logic         gain_busy;
  logic [4:0]   gain_subband;
  logic         gain_init_start;

  // Release the core reset in step with clk
  ce_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sync_n)
  );

  // Register the reset for the spine and for each node
  always_ff @(posedge clk) begin
    core_rst_n <= rst_sync_n;
    node_rst_n <= {4{rst_sync_n}};
  end

  // Register file
  ce_ahb_regs u_regs (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .ahb_sel            (ahb_sel),
    .ahb_addr           (ahb_addr),
    .ahb_trans          (ahb_trans),
    .ahb_write          (ahb_write),
    .ahb_size           (ahb_size),
    .ahb_ready          (ahb_ready),
    .ahb_wdata          (ahb_wdata),
    .ahb_readyout       (ahb_readyout),
    .ahb_resp           (ahb_resp),
    .ahb_rdata          (ahb_rdata),
    .core_running       (running),
    .core_initializing  (initializing),
    .core_init_pending  (init_pending),
    .core_framing_error (framing_error),
    .core_in_reset      (core_in_reset),
    .core_ack           (ack),
    .enable             (enable),
    .init_request       (init_request),
    .beta               (beta_register),
    .inv_beta           (inv_beta_register),
    .p_init             (p_init_register),
    .threshold          (threshold_register)
  );

  // Run control
  ce_core_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .hresetn            (hresetn),
    .enable             (enable),
    .init_request       (init_request),
    .beta_register      (beta_register),
    .inv_beta_register  (inv_beta_register),
    .p_init_register    (p_init_register),
    .threshold_register (threshold_register),
    .framing_error_set  (framing_error_set),
    .schedule_idle      (schedule_idle),
    .rows_clear         (rows_clear),
    .init_done          (init_done),
    .run                (run),
    .init_start         (init_start),
    .running            (running),
    .initializing       (initializing),
    .init_pending       (init_pending),
    .framing_error      (framing_error),
    .ack                (ack),
    .in_reset           (core_in_reset),
    .beta               (beta),
    .inv_beta           (inv_beta),
    .p_init             (p_init),
    .threshold          (threshold)
  );

  // Pilot input at the south end
  ce_pilot_in u_pilot (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .run                  (run),
    .pilot_valid          (pilot_valid),
    .pilot_sof            (pilot_sof),
    .pilot_data           (pilot_data),
    .pilot_ready          (pilot_ready),
    .node_valid           (node_pilot_valid),
    .node_sof             (node_pilot_sof),
    .south_data           (south_pilot_data),
    .north_data           (north_pilot_data),
    .node_ready           (node_pilot_ready),
    .region_held          (region_held),
    .region_filling       (region_filling),
    .frame_open           (frame_open),
    .frame_ended          (frame_ended),
    .frame_end_0          (frame_end_0),
    .frame_end_1          (frame_end_1),
    .next_parity          (next_parity),
    .frame_release        (frame_release),
    .frame_release_parity (frame_release_parity),
    .region_free          (region_free),
    .region_free_index    (region_free_index),
    .flush                (flush),
    .framing_error_set    (framing_error_set)
  );

  // Slot scheduler
  ce_scheduler u_scheduler (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .run                  (run),
    .init_start           (init_start),
    .init_done            (init_done),
    .schedule_idle        (schedule_idle),
    .rows_clear           (rows_clear),
    .region_held          (region_held),
    .region_filling       (region_filling),
    .frame_open           (frame_open),
    .frame_ended          (frame_ended),
    .frame_end_0          (frame_end_0),
    .frame_end_1          (frame_end_1),
    .next_parity          (next_parity),
    .frame_release        (frame_release),
    .frame_release_parity (frame_release_parity),
    .region_free          (region_free),
    .region_free_index    (region_free_index),
    .flush                (flush),
    .gain_busy            (gain_busy),
    .gain_subband         (gain_subband),
    .gain_init_start      (gain_init_start),
    .row_left_valid       (row_left_valid),
    .row_left_subband     (row_left_subband),
    .slot_start           (slot_start),
    .slot_project         (slot_project),
    .slot_update          (slot_update),
    .slot_init            (slot_init),
    .slot_parity          (slot_parity),
    .slot_subband         (slot_subband),
    .chain_start          (chain_start)
  );

  // Take the chain sum at the center, from where the gain engine captures y
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      chain_valid <= 1'b0;
    end else begin
      chain_valid <= chain_end_valid;
    end
    if (chain_end_valid) begin
      chain_data <= chain_end_data;
    end
  end

  // Gain engine beside the memory in the south third. Its y and g registers sit at the center and drive the
  // broadcast to the nodes.
  ce_gain_engine u_gain (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .beta          (beta),
    .inv_beta      (inv_beta),
    .p_init        (p_init),
    .threshold     (threshold),
    .start         (chain_valid),
    .start_subband (gain_subband),
    .chain_sum     (chain_data),
    .init_start    (gain_init_start),
    .busy          (gain_busy),
    .bcast_valid   (bcast_valid),
    .bcast_subband (bcast_subband),
    .bcast_data    (bcast_data),
    .mem_ce        (pmem_ce),
    .mem_we        (pmem_we),
    .mem_addr      (pmem_addr),
    .mem_wdata     (pmem_wdata),
    .mem_rdata     (pmem_rdata)
  );

  // Merge the basis rows onto the north port
  ce_basis_merge u_basis (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .node_valid       (node_basis_valid),
    .node_ready       (node_basis_ready),
    .node_index       (node_basis_index),
    .node_data        (node_basis_data),
    .basis_valid      (basis_valid),
    .basis_ready      (basis_ready),
    .basis_antenna    (basis_antenna),
    .basis_subband    (basis_subband),
    .basis_data       (basis_data),
    .row_left_valid   (row_left_valid),
    .row_left_subband (row_left_subband)
  );

endmodule
