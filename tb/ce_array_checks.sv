// Internal assertions of the array
`timescale 1ns/1ps

// Clock gate held open during its local reset
module ce_gate_reset_check (
  input logic clk,
  input logic reset,
  input logic enable
);

  longint reset_cycles = 0;
  longint failures = 0;

  // Sample at the falling edge, where the gate's latch takes its enable
  always @(negedge clk) begin
    if (reset === 1'b1) begin
      reset_cycles++;
      if (enable !== 1'b1) begin
        failures++;
        if (failures <= 3)
          $error("Gate check: %m closed during its local reset at %0.3f ns", $realtime);
      end
    end
  end

  final
    $display("Gate check: %m held open in %0d of %0d reset cycles", reset_cycles - failures, reset_cycles);

endmodule

// Configuration stable from the synchronized enable rise until the core copies it
module ce_copy_check (
  input logic        clk,
  input logic        enable_sync,
  input logic        copy,
  input logic [95:0] settings
);

  logic [95:0] held;
  bit window = 1'b0;
  bit copy_next = 1'b0;
  int copies = 0;
  int cut = 0;

  // Open the window on the synchronized rise
  always @(posedge enable_sync) begin
    window = 1'b1;
    held = settings;
  end

  // Report any change inside the window
  always @(settings) begin
    if (window) begin
      cut++;
      $error("Copy check: configuration changed from %h to %h at %0.3f ns, before its copy", held, settings, $realtime);
    end
  end

  // Look ahead to the next rising edge
  always @(negedge clk)
    copy_next = copy;

  // Close the window at the copy
  always @(posedge clk) begin
    if (window && copy_next) begin
      copies++;
      window = 1'b0;
    end else if (window && !enable_sync) begin
      window = 1'b0;
    end
  end

  final
    $display("Copy check: %0d copies taken, %0d windows cut", copies, cut);

endmodule

// Banks that a lane's row registers load from
module ce_lane_bank_count (
  input logic clk,
  input logic fetch_load,
  input logic fetch_bank
);

  longint loads[2] = '{0, 0};

  always @(negedge clk)
    if (fetch_load === 1'b1 && !$isunknown(fetch_bank))
      loads[fetch_bank]++;

  final
    $display("Lane banks: %m loaded %0d rows from bank 0 and %0d from bank 1", loads[0], loads[1]);

endmodule

bind ce_lane ce_lane_bank_count u_bank_count (.clk(clk), .fetch_load(fetch_load), .fetch_bank(fetch_bank));

// Every clock gate at the node and the spine
bind ce_lane ce_gate_reset_check u_lane_gate_check (.clk(clk), .reset(reset), .enable(u_gate.enable));
bind ce_lane ce_gate_reset_check u_row_even_gate_check (.clk(clk), .reset(reset), .enable(u_row_even_gate.enable));
bind ce_lane ce_gate_reset_check u_row_odd_gate_check (.clk(clk), .reset(reset), .enable(u_row_odd_gate.enable));
bind ce_bcast_regs ce_gate_reset_check u_gate_zero_check (.clk(clk), .reset(reset), .enable(u_gate_zero.enable));
bind ce_bcast_regs ce_gate_reset_check u_gate_one_check (.clk(clk), .reset(reset), .enable(u_gate_one.enable));
bind ce_node ce_gate_reset_check u_partial_gate_check (.clk(clk), .reset(reset), .enable(u_partial_gate.enable));
bind ce_pilot_writer ce_gate_reset_check u_entry_gate_check (.clk(clk), .reset(reset), .enable(u_entry_gate.enable));
bind ce_readout ce_gate_reset_check u_buffer_zero_gate_check (.clk(clk), .reset(reset), .enable(u_buffer_zero_gate.enable));
bind ce_readout ce_gate_reset_check u_buffer_one_gate_check (.clk(clk), .reset(reset), .enable(u_buffer_one_gate.enable));
bind ce_readout ce_gate_reset_check u_output_gate_check (.clk(clk), .reset(reset), .enable(u_output_gate.enable));
bind ce_gain_engine ce_gate_reset_check u_gate_check (.clk(clk), .reset(!rst_n), .enable(u_gate.enable));

// The core's copy of the configuration
bind ce_core_ctrl ce_copy_check u_copy_check (
  .clk         (clk),
  .enable_sync (enable_sync),
  .copy        (enable_rise && state == STATE_IDLE),
  .settings    ({beta_register, inv_beta_register, p_init_register, threshold_register})
);
