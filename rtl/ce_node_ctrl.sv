// Node slot control

module ce_node_ctrl
  import ce_pkg::*;
#(
  parameter int LANES = ce_pkg::LANES
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  slot_start,
  input  logic                  slot_project,
  input  logic                  slot_update,
  input  logic                  slot_init,
  input  logic                  slot_parity,
  input  logic [4:0]            slot_subband,
  output logic                  lane_enable,
  output logic [LANES-1:0]      fetch_load,
  output logic [LANES-1:0]      fetch_odd,
  output logic [LANES-1:0]      fetch_bank,
  output logic [LANES-1:0]      fetch_buffer,
  output logic [LANES-1:0]      issue_valid,
  output logic [LANES-1:0][1:0] issue_kind,
  output logic [LANES-1:0][2:0] issue_word,
  output logic [LANES-1:0]      issue_odd,
  output logic [LANES-1:0]      issue_first,
  output logic [LANES-1:0]      bank_read,
  output logic [LANES-1:0]      bank_write,
  output logic [LANES-1:0]      bank_select,
  output logic [LANES-1:0][7:0] bank_address,
  output logic [LANES-1:0]      pilot_read,
  output logic [LANES-1:0]      pilot_select,
  output logic [LANES-1:0][7:0] pilot_address,
  output logic                  init_write,
  output logic [7:0]            init_address,
  output logic                  broadcast_clear,
  output logic                  broadcast_set,
  output logic [2:0]            broadcast_word,
  output logic                  partial_load,
  output logic                  readout_clear,
  output logic                  readout_push,
  output logic [4:0]            readout_subband
);

  localparam int ANTENNAS = lane_antennas(LANES);
  localparam int FIRST_STEP = 12 - NODE_FIRST_ISSUE;
  localparam int PARTIAL_STEP = 8 * ANTENNAS + LANES + 10;
  localparam int LAST_STEP = 24 * ANTENNAS + LANES + 11;

  logic       busy;
  logic [8:0] step;
  logic       project;
  logic       update;
  logic [4:0] project_subband;
  logic       project_parity;
  logic [4:0] update_subband;
  logic       update_parity;
  logic [4:0] last_subband;
  logic       last_parity;
  logic       next_set;
  logic       init_active;

  // Latch the slot
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      project <= 1'b0;
      update <= 1'b0;
    end else if (slot_start) begin
      busy <= !slot_init;
      project <= slot_project && !slot_init;
      update <= slot_update && !slot_init;
    end else if (step == 9'(LAST_STEP)) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start)
      step <= 9'(FIRST_STEP);
    else if (busy)
      step <= step + 9'd1;
  end

  // Keep the projected subband for the update in the next slot
  always_ff @(posedge clk) begin
    if (slot_start) begin
      project_subband <= slot_subband;
      project_parity <= slot_parity;
    end
    if (slot_start && slot_update) begin
      update_subband <= last_subband;
      update_parity <= last_parity;
    end
    if (slot_start && slot_project) begin
      last_subband <= slot_subband;
      last_parity <= slot_parity;
    end
  end

  // Take the broadcast sets in order of arrival
  always_ff @(posedge clk) begin
    if (reset || (slot_start && slot_init)) begin
      next_set <= 1'b0;
    end else if (slot_start && slot_update) begin
      broadcast_set <= next_set;
      next_set <= !next_set;
    end
  end

  assign broadcast_clear = slot_start && slot_init;
  assign broadcast_word = step[2:0];
  assign lane_enable = busy;

  // Write the initial rows
  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b0;
    end else if (slot_start) begin
      init_active <= slot_init;
    end else if (init_address == 8'd255) begin
      init_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start)
      init_address <= 8'd0;
    else if (init_active)
      init_address <= init_address + 8'd1;
  end

  assign init_write = init_active;

  // Hand the projection and the updated subband on
  always_ff @(posedge clk) begin
    if (reset) begin
      partial_load <= 1'b0;
      readout_push <= 1'b0;
    end else begin
      partial_load <= busy && project && step == 9'(PARTIAL_STEP);
      readout_push <= busy && update && step == 9'(LAST_STEP);
    end
  end

  assign readout_subband = update_subband;
  assign readout_clear = slot_start && slot_init;

  // Run each lane's phases
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int FIRST_ANTENNA = lane * ANTENNAS;
    localparam bit SINGLE_BANK = lane_first_bank(LANES, lane) == lane_last_bank(LANES, lane);

    logic [8:0] position;
    logic [5:0] issue_plan;
    logic [5:0] read_plan;
    logic [5:0] write_plan;
    logic [4:0] issue_antenna;
    logic [4:0] read_antenna;
    logic [4:0] write_antenna;
    logic [3:0] bank_antenna;
    logic       issue_on;
    logic       read_on;
    logic       write_on;
    logic       read_projects;
    logic [4:0] read_subband;
    logic       fetch_pending;
    logic       fetch_pending_odd;
    logic       fetch_pending_buffer;

    // Trail lane 0 by one cycle a lane, so lanes never meet on a bank or pilot buffer
    always_ff @(posedge clk) begin
      if (slot_start)
        position <= 9'(FIRST_STEP - lane);
      else if (busy)
        position <= position + 9'd1;
    end

    // Decode the operand load, the fetch and the write-back
    assign issue_plan = plan(position[8:3] - 6'd1);
    assign read_plan = plan(position[8:3]);
    assign write_plan = plan(position[8:3] - 6'd2);
    assign issue_antenna = 5'(FIRST_ANTENNA) + 5'(issue_plan[3:0]);
    assign read_antenna = 5'(FIRST_ANTENNA) + 5'(read_plan[3:0]);
    assign write_antenna = 5'(FIRST_ANTENNA) + 5'(write_plan[3:0]);

    assign issue_on = busy && runs(issue_plan[5:4], project, update) && issue_antenna < 5'd16;
    assign read_on = busy && position[2:0] == 3'd6 && read_plan[5:4] != LANE_UPDATE
      && runs(read_plan[5:4], project, update) && read_antenna < 5'd16;
    assign write_on = busy && position[2:0] == 3'd3 && write_plan[5:4] == LANE_UPDATE && update
      && write_antenna < 5'd16;

    // Register the operand load
    always_ff @(posedge clk) begin
      if (reset)
        issue_valid[lane] <= 1'b0;
      else
        issue_valid[lane] <= issue_on;
      issue_kind[lane] <= issue_plan[5:4];
      issue_word[lane] <= position[2:0];
      issue_odd[lane] <= issue_antenna[0];
      issue_first[lane] <= issue_plan[5:4] == LANE_PROJECT && issue_plan[3:0] == 4'd0;
    end

    // Ask for the bank and pilot words
    assign read_projects = read_plan[5:4] == LANE_PROJECT;
    assign read_subband = read_projects ? project_subband : update_subband;
    assign bank_antenna = write_on ? write_antenna[3:0] : read_antenna[3:0];

    assign bank_read[lane] = read_on;
    assign bank_write[lane] = write_on;
    assign bank_select[lane] = SINGLE_BANK ? 1'(lane_first_bank(LANES, lane)) : bank_antenna[3];
    assign bank_address[lane] = {write_on ? update_subband : read_subband, bank_antenna[2:0]};
    assign pilot_read[lane] = read_on;
    assign pilot_select[lane] = read_projects ? project_parity : update_parity;
    assign pilot_address[lane] = {read_subband, read_antenna[3:1]};

    // Load the words the cycle after the macros give them
    always_ff @(posedge clk) begin
      if (reset) begin
        fetch_pending <= 1'b0;
        fetch_load[lane] <= 1'b0;
      end else begin
        fetch_pending <= read_on;
        fetch_load[lane] <= fetch_pending;
      end
      fetch_pending_odd <= read_antenna[0];
      fetch_pending_buffer <= pilot_select[lane];
      fetch_odd[lane] <= fetch_pending_odd;
      fetch_buffer[lane] <= fetch_pending_buffer;
    end

    // Carry the bank with the fetch only where the lane reaches both banks
    if (SINGLE_BANK) begin : g_own_bank
      assign fetch_bank[lane] = 1'(lane_first_bank(LANES, lane));
    end else begin : g_both_banks
      logic fetch_pending_bank;
      logic fetch_lane_bank;

      always_ff @(posedge clk) begin
        fetch_pending_bank <= bank_select[lane];
        fetch_lane_bank <= fetch_pending_bank;
      end

      assign fetch_bank[lane] = fetch_lane_bank;
    end
  end

  // Check the slot spacing once a reset has acted
  // Before the first reset every register may hold anything, those that bring the reset here too, so the
  // check waits for eight cycles of reset in a row, half the reset's minimum length. The count and flag are
  // two-state, so they start at 0 in simulation, and only the check reads them.
  bit [2:0] reset_run;
  bit       checking;

  always_ff @(posedge clk) begin
    if (!reset)
      reset_run <= 3'd0;
    else if (reset_run != 3'd7)
      reset_run <= reset_run + 3'd1;
    if (reset_run == 3'd7)
      checking <= 1'b1;
    if (checking && !reset && slot_start)
      assert (!busy && !init_active);
  end

  // Order of one lane's phases: projection of every antenna, then residual and update interleaved as
  // R0 R1 U0 R2 U1 ... R(n-1) U(n-2) U(n-1), returned as {kind, antenna slot}
  function automatic logic [5:0] plan(input logic [5:0] phase);
    logic [5:0] rest;
    rest = phase - 6'(ANTENNAS);
    if (phase < 6'(ANTENNAS))
      return {LANE_PROJECT, phase[3:0]};
    if (rest == 6'd0)
      return {LANE_RESIDUAL, 4'd0};
    if (rest >= 6'(2 * ANTENNAS))
      return {LANE_IDLE, 4'd0};
    if (rest == 6'(2 * ANTENNAS - 1))
      return {LANE_UPDATE, 4'(ANTENNAS - 1)};
    if (rest[0])
      return {LANE_RESIDUAL, 4'((rest + 6'd1) >> 1)};
    return {LANE_UPDATE, 4'((rest >> 1) - 6'd1)};
  endfunction

  function automatic logic runs(input logic [1:0] kind, input logic projects, input logic updates);
    if (kind == LANE_PROJECT)
      return projects;
    if (kind == LANE_RESIDUAL || kind == LANE_UPDATE)
      return updates;
    return 1'b0;
  endfunction

endmodule
