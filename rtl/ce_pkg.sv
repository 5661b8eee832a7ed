// Channel-estimation array package

package ce_pkg;

  // Sizing
  parameter int LANES = 2;
  parameter int NODES = 4;
  parameter int ANTENNAS_PER_NODE = 16;
  parameter int SUBBANDS = 32;
  parameter int RANK = 8;
  parameter int NODE_SCAN_CHAINS = 4;
  parameter int TOP_SCAN_CHAINS = 20;

  // Word widths
  parameter int SAMPLE_BITS = 16;
  parameter int CHAIN_BITS = 20;
  parameter int P_BITS = 32;
  parameter int ROW_BITS = 2 * SAMPLE_BITS * RANK;
  parameter int CHAIN_DATA_BITS = 2 * CHAIN_BITS * RANK;
  parameter int BCAST_BITS = 2 * ROW_BITS;
  parameter int BEAT_BITS = 256;

  // Register offsets
  parameter logic [11:0] REG_ID = 12'h000;
  parameter logic [11:0] REG_CTRL = 12'h004;
  parameter logic [11:0] REG_CMD = 12'h008;
  parameter logic [11:0] REG_STATUS = 12'h00C;
  parameter logic [11:0] REG_BETA = 12'h010;
  parameter logic [11:0] REG_INV_BETA = 12'h014;
  parameter logic [11:0] REG_P_INIT = 12'h018;
  parameter logic [11:0] REG_THRESHOLD = 12'h01C;
  parameter logic [31:0] ID_VALUE = 32'h4345_4101;

  // Register defaults
  parameter logic [15:0] BETA_DEFAULT = 16'h7999;
  parameter logic [15:0] INV_BETA_DEFAULT = 16'h435E;
  parameter logic [31:0] P_INIT_DEFAULT = 32'h0100_0000;
  parameter logic [31:0] THRESHOLD_DEFAULT = 32'h0000_4000;

  // Antennas each lane serves
  function automatic int lane_antennas(input int lanes);
    return (ANTENNAS_PER_NODE + lanes - 1) / lanes;
  endfunction

  // Node share of the slot
  function automatic int node_slot_cycles(input int lanes);
    return 24 * lane_antennas(lanes) + 16;
  endfunction

  // Node schedule
  parameter int NODE_FIRST_ISSUE = 6;
  parameter int NODE_INIT_CYCLES = 259;
  parameter int PROJECTION_BITS = 35;
  parameter int RESIDUAL_BITS = 36;
  parameter logic [1:0] LANE_IDLE = 2'd0;
  parameter logic [1:0] LANE_PROJECT = 2'd1;
  parameter logic [1:0] LANE_RESIDUAL = 2'd2;
  parameter logic [1:0] LANE_UPDATE = 2'd3;

  // Slot cycle at which chain_in_valid reaches the first node
  function automatic int chain_start_cycle(input int lanes);
    return NODE_FIRST_ISSUE + 8 * lane_antennas(lanes) + lanes + 2;
  endfunction

  // Slot cycle at which the residual first reads the broadcast
  function automatic int residual_start_cycle(input int lanes);
    return NODE_FIRST_ISSUE + 8 * lane_antennas(lanes) - 2;
  endfunction

  // Slot cycles until the node has finished its slot work
  function automatic int node_busy_cycles(input int lanes);
    return NODE_FIRST_ISSUE + 24 * lane_antennas(lanes) + lanes + 3;
  endfunction

  // Banks that a lane reaches
  function automatic int lane_first_bank(input int lanes, input int lane);
    return lane * lane_antennas(lanes) / 8;
  endfunction

  function automatic int lane_last_bank(input int lanes, input int lane);
    int last_antenna;
    last_antenna = lane * lane_antennas(lanes) + lane_antennas(lanes) - 1;
    if (last_antenna > ANTENNAS_PER_NODE - 1)
      last_antenna = ANTENNAS_PER_NODE - 1;
    return last_antenna / 8;
  endfunction

  parameter int CHAIN_START_CYCLE = chain_start_cycle(LANES);
  parameter int RESIDUAL_START_CYCLE = residual_start_cycle(LANES);

  // Spine schedule

  // Gain engine steps, counted from its start
  parameter int RECIPROCAL_CYCLES = 16;
  parameter int GAIN_POST_DELAY = 4;
  parameter int GAIN_H_FIRST = 4;
  parameter int GAIN_H_LAST = GAIN_H_FIRST + 63;
  parameter int GAIN_H_SATURATE = GAIN_H_LAST + GAIN_POST_DELAY + 1;
  parameter int GAIN_Q_FIRST = GAIN_H_SATURATE + 1;
  parameter int GAIN_Q_LAST = GAIN_Q_FIRST + 3;
  parameter int GAIN_Q_SATURATE = GAIN_Q_LAST + GAIN_POST_DELAY + 1;
  parameter int GAIN_RECIPROCAL_START = GAIN_Q_SATURATE + 1;
  parameter int GAIN_G_FIRST = GAIN_RECIPROCAL_START + RECIPROCAL_CYCLES;
  parameter int GAIN_G_LAST = GAIN_G_FIRST + 7;
  parameter int GAIN_BCAST_STEP = GAIN_G_LAST + GAIN_POST_DELAY + 1;
  parameter int GAIN_D_FIRST = GAIN_BCAST_STEP;
  parameter int GAIN_D_LAST = GAIN_D_FIRST + 31;
  parameter int GAIN_B_FIRST = GAIN_D_LAST + GAIN_POST_DELAY + 4;
  parameter int GAIN_B_LAST = GAIN_B_FIRST + 29;
  parameter int GAIN_LAST_STEP = GAIN_B_LAST + 3;
  parameter int GAIN_BUSY_CYCLES = GAIN_LAST_STEP + 1;
  parameter int GAIN_INIT_CYCLES = 258;

  // Cycles from chain_in_valid at the first node to the gain start, and from bcast_valid at a node to its use
  parameter int CHAIN_TO_GAIN_CYCLES = 5;
  parameter int BCAST_MARGIN_CYCLES = 3;

  // Length of the init slot
  function automatic int init_slot_cycles();
    if (NODE_INIT_CYCLES > GAIN_INIT_CYCLES) return NODE_INIT_CYCLES + 1;
    return GAIN_INIT_CYCLES + 1;
  endfunction

  // Slot length
  function automatic int slot_cycles(input int lanes);
    int gain_bound;
    int length;
    gain_bound = chain_start_cycle(lanes) + CHAIN_TO_GAIN_CYCLES + GAIN_BCAST_STEP + BCAST_MARGIN_CYCLES
      - residual_start_cycle(lanes);
    length = node_slot_cycles(lanes);
    if (GAIN_BUSY_CYCLES > length) length = GAIN_BUSY_CYCLES;
    if (gain_bound > length) length = gain_bound;
    return length;
  endfunction

endpackage
