# Node settings by stage

export DESIGN_NAME := ce_node

# Synthesis
NODE_MODULES := ce_node ce_node_ctrl ce_node_memory ce_lane ce_complex_mult ce_residual_scale \
  ce_bcast_regs ce_chain_adder ce_pilot_writer ce_readout ce_clock_gate ce_sram_256x128 ce_sram_256x64
export VERILOG_FILES := rtl/ce_pkg.sv $(foreach module,$(NODE_MODULES),rtl/$(module).sv)
export SDC_FILE := constraints/ce_node.flow.sdc
export SDC_DIRS := /opt/signoff
export SYNTH_DERATE_MARGIN := 0.05
export SYNTH_EFFORT := high
export ABSTRACT_SDC_FILE := constraints/ce_node.views.sdc
export ADDITIONAL_LEFS := $(ASAP7_LEF_DIR)/fakeram_256x128.lef $(ASAP7_LEF_DIR)/fakeram_256x64.lef
export ADDITIONAL_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram_256x64.lib

# Floorplan
# The height is 804 rows of 0.27 um. An even count keeps the rail order in
# mirrored copies, and 804 = 4 (mod 8) puts the height at 0.024 (mod 0.048),
# which makes the M4 tracks symmetric about the node's centre line.
export CORE_UTILIZATION := 53
export UTILIZATION_TOLERANCE := 0.5
# The core keeps the width of release 1.0, 1,930 sites, which the utilization
# target gave for that netlist, so that the outline, the pins and the top's
# floorplan stay.
export CORE_SITES := 1930
export PLACE_GROWTH_SHARE := 0.028
export DIE_ROWS := 804
export CORE_MARGIN_ROWS := 4
export CORE_MARGIN_X := 1.08
export BASIS_MACRO := fakeram_256x128
export PILOT_MACRO := fakeram_256x64
export MACRO_HALO := 1.0
export MACRO_STACK_GAP := 0.48
# Each lane selects its row from both banks, so the placer pulls both lanes
# east of column 1. A gap of 12% of the logic width between the columns gave
# 19 ps more slack and less crowding than 32%, and still leaves room for
# column 0's pins and their hold buffers.
export MACRO_COLUMN_GAP_SHARE := 0.12
export MACRO_PIN_KEEPOUT := 3.0
export TAPCELL_DISTANCE := 25
export PIN_LAYER := M4
export PIN_TRACK_STEP := 2
export MIN_ROUTING_LAYER := M2
export FLOORPLAN_CHECK := node
export MAX_ROUTING_LAYER := M6
export LEVEL_TOP_LAYER := M6

# Scan
# One plan entry a clock: its port, its first chain and its chain count.
export SCAN_CHAIN_PLAN := clk 0 4
export SCAN_ENABLE_PORT := scan_en
export SCAN_IN_PORT := scan_in
export SCAN_OUT_PORT := scan_out
export SCAN_EXCLUDE :=
export SCAN_BAND_ROWS := 10
export SCAN_INVERTER_CELL := INVx2_ASAP7_75t_L
# Walk each chain again leaf by leaf once the clock tree is built, so that
# consecutive flops share a leaf and their links need no hold buffers.
export SCAN_ORDER_BY_LEAF := 1
CTS_MORE_SCRIPTS = flow/scan_order.tcl flow/macro_clock.tcl

# Power grid
# Strap pitch and offsets put every M5 and M6 strap on its layer's tracks:
# 5.376 um is 112 M5 pitches and 84 M6 pitches.
export PDN_M5_WIDTH := 0.12
export PDN_M5_SPACING := 0.072
export PDN_M5_PITCH := 5.376
export PDN_M5_OFFSET := 0.312
export PDN_M6_WIDTH := 0.288
export PDN_M6_SPACING := 0.096
export PDN_M6_PITCH := 5.376
export PDN_M6_OFFSET := 0.52

# Placement
export PLACE_DENSITY := 0.62
export PLACE_SEED := 1
export PLACE_KEEP_RESIZE_OVERFLOW := 1
export PORT_BUFFER_CELL := BUFx2_ASAP7_75t_L

# Spare cells
export SPARE_SHARE := 0.02
export SPARE_ANCHORS := u_chain.* *u_lane.residual* *u_lane.error_*
export SPARE_CELLS := NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_R AO22x1_ASAP7_75t_R \
  OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R MAJx2_ASAP7_75t_R BUFx2_ASAP7_75t_R

# Repair and legalization
export SLEW_MARGIN := 20
export CAP_MARGIN := 20

# Clock tree
# LVT buffers of the BUFx12 class with clock wires priced on M5 keep the
# insertion within the node's share of the clock budget.
export SRAM_CLOCK_PIN := clk
export CTS_WIRE_LAYER := M5
export CTS_BUFFERS := BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE := 30
export CTS_CLUSTER_DIAMETER := 40
export CTS_MAX_SKEW := 30

# SRAM clock taps
# Each SRAM is clocked ahead of the registers that launch into it, by the
# offset of its class at slow on the mean of early and late arrival, so that
# its inputs meet hold without buffers (plan, "Clock tree"). The tree stage
# fails when a tap misses its offset by more than the tolerance.
export MACRO_CLOCK_OFFSETS := fakeram_256x128 -40 fakeram_256x64 -10
export MACRO_CLOCK_TOLERANCE := 10
# The tap's last buffer drives the SRAM's 25 fF clock pin, so only sizes that
# keep its slew well within the sign-off's clock-pin limit are tried.
export MACRO_CLOCK_TAP_CELLS := BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export MACRO_CLOCK_MAX_SLEW := 60
# The tap's first buffer drives the long wire, and its size tunes the delay.
export MACRO_CLOCK_TAP_FIRST_CELLS := BUFx12_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L
export MACRO_CLOCK_TAP_CLEARANCE := 2.0
# Setup into an SRAM at slow and hold out of it at fast keep this much, as
# the views are typical only, and the sinks' late arrival at slow, SRAMs
# included, may spread this much, which leaves room for routing within the
# skew limit of 100 ps.
export MACRO_CLOCK_PATH_FLOOR := 20
export MACRO_CLOCK_MAX_SKEW := 85
# A tap, its wires and the SRAM's clock pin take 20 ps and more at slow, so
# the tree nets tried are those whose drivers lead the plan by 20 to 200 ps,
# up to a hundred of the nearest to the SRAM.
export MACRO_CLOCK_TAP_LEAD_MIN := 20
export MACRO_CLOCK_TAP_LEAD_MAX := 200
export MACRO_CLOCK_TAP_NETS := 100
# Repeaters stand at most this far apart on a tap, in um
export MACRO_CLOCK_TAP_SPAN := 150

# Repair after the clock tree
# Hold keeps a margin for the flat timing of the array, which read hold
# inside a block a few picoseconds worse than the block alone.
export SETUP_MARGIN := 10
export HOLD_MARGIN := 10

# Global route
export CLOCK_MIN_ROUTING_LAYER := M4
export ROUTING_ADJUSTMENT := 0.25

# Detailed route
export DETAIL_ROUTE_ITERATIONS := 64

# Targets held by the project's own checks
# The node's share of the clock insertion is 290 ps with the late derate, and
# skew is held to the specification's 100 ps across both levels.
export CLOCK_CHECK_SDC := constraints/ce_node.func.sdc
export CLOCK_MAX_INSERTION_PS := 290
export CLOCK_MAX_SKEW_PS := 100
export SLVT_MAX_SHARE := 28

# Goals of release 1.3 held by the cell count: hold buffers of each node, and
# those of them before SRAM inputs (888 and 844 in release 1.2)
export COUNT_MAX_HOLD := 200
export COUNT_MAX_HOLD_SRAM := 50
