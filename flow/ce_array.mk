# Array settings by stage

export DESIGN_NAME := ce_array
NODE_RESULTS := $(FLOW_BUILD)/ce_node/results
NODE_DIR := $(NODE_RESULTS)/views

# Synthesis
# The nodes come in as the routed node's abstract and timing views, so the
# node's own RTL stays out of the file list. Each corner reads the node's view
# of that corner, so the node's Liberty goes with the cells' of its corner.
SPINE_MODULES := ce_array ce_spine ce_ahb_regs ce_core_ctrl ce_pilot_in ce_scheduler ce_gain_engine \
  ce_multiplier ce_reciprocal ce_basis_merge ce_clock_gate ce_sync ce_reset_sync \
  ce_sram_256x256
export VERILOG_FILES := rtl/ce_pkg.sv $(foreach module,$(SPINE_MODULES),rtl/$(module).sv)
export SDC_FILE := constraints/ce_array.flow.sdc
export SDC_DIRS := /opt/signoff
export SYNTH_DERATE_MARGIN := 0.05
export SYNTH_EFFORT := high
# Build the operators as release 1.3's synthesis did, where the text is the same
# A fresh synthesis of the spine's later mend drew the whole top anew, with
# 1,670 more cells, most of them in the unchanged gain engine, and kept the
# medium-effort build by 0.6% of its estimate; its routed top missed the cell
# area goal by 66 um2. Synthesis now follows the choices of the release's own
# run, which is made again from that commit's sources in LIKE_BUILD, so
# unchanged logic keeps its released structure.
SYNTH_LIKE_COMMIT := d540aac
LIKE_BUILD := build/like
export SYNTH_LIKE := $(LIKE_BUILD)/flow/ce_array/results/1_synth_choices.txt
NODE_VIEWS := $(NODE_DIR)/ce_node.lef $(foreach corner,slow fast typical,$(NODE_DIR)/ce_node_$(corner).lib)
# The node's mean register clock arrival at FF, which the layout constraints read
export NODE_CLOCK_FILE := $(NODE_DIR)/ce_node_fast_clock.tcl
export ADDITIONAL_LEFS := $(ASAP7_LEF_DIR)/fakeram7_256x256.lef $(NODE_DIR)/ce_node.lef
export ADDITIONAL_LIBS := $(ASAP7_LIB_DIR)/fakeram7_256x256.lib
export SLOW_LIB_FILES := $(SLOW_LIB_FILES) $(NODE_DIR)/ce_node_slow.lib
export FAST_LIB_FILES := $(FAST_LIB_FILES) $(NODE_DIR)/ce_node_fast.lib
export TYPICAL_LIB_FILES := $(TYPICAL_LIB_FILES) $(NODE_DIR)/ce_node_typical.lib
# The reset synchronizer needs a flop with an asynchronous clear. Only
# synthesis may use it, where nothing else has an asynchronous reset, and the
# layout steps keep the platform's bar so that no repair brings it elsewhere.
$(FLOW_BUILD)/ce_array/results/1_synth.v: export DONT_USE_CELLS := $(filter-out DFFASRHQN*,$(DONT_USE_CELLS))
# Let the top's layout take the kit's delay cells
# The platform bars every cell of a fractional drive (*xp*), and the delay
# cells HB1xp67 to HB4xp67 are among them. Hold repair otherwise pads with
# BUFx2 and BUFx4, which give less delay for their area: the pilot input
# registers, whose ports have no minimum input delay, took 568 such buffers
# in the mended top. Every other cell of a fractional drive stays barred, and
# synthesis keeps the platform's bar, as the rule above is read first.
TOP_XP_BAR := A*xp*_ASAP7* F*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*
export DONT_USE_CELLS := $(subst *xp*_ASAP7*,$(TOP_XP_BAR),$(DONT_USE_CELLS))

# Floorplan
# Node origins lie on a 2.16 um grid, a common multiple of the 0.27 um rows
# and the 0.048 um M4 pitch, so the rows line up and, with the node's height
# at 0.024 (mod 0.048), every node pin of all four copies is on a track.
export FLOORPLAN_TCL := flow/top_floorplan.tcl
export NODE_MACRO := ce_node
export NODE_PLACEMENT := u_node_nw west north R0 u_node_ne east north MY u_node_se east south R180 u_node_sw west south MX
export NODE_ORIGIN_GRID := 2.16
export NODE_CHANNEL := 6.0
export NODE_CHANNEL_LIMIT := 10.0
export SPINE_WIDTH := 64.0
export CORE_MARGIN_ROWS := 8
export CORE_MARGIN_X := 1.08
export P_MACRO := fakeram7_256x256
export MACRO_HALO := 1.0
export TAPCELL_DISTANCE := 25
export MIN_ROUTING_LAYER := M2
export FLOORPLAN_CHECK := top
export PIN_LAYER := M4
export MAX_ROUTING_LAYER := M7
export LEVEL_TOP_LAYER := M7
export TOP_PIN_LAYER_HORIZONTAL := M4
export TOP_PIN_LAYER_VERTICAL := M5
# The 95 AHB-Lite and hclk pins at every second M4 track take 9.1 um, so an
# 11 um span puts them at the 7.56 um channel's mouth. Spread over 120 um, the
# pins facing the nodes had to reach the channel through the 1.08 um strip
# west of the nodes, which left routing violations at its mouth.
export TOP_AHB_PIN_SPAN := 11.0

# Scan
# Node chains run through the nodes' own ports; the spine's clk flops take
# chains 16 to 18 and its hclk flops chain 19. Synchronizer flops stay off.
export SCAN_CHAIN_PLAN := clk 16 3 hclk 19 1
export SCAN_ENABLE_PORT := scan_en
export SCAN_IN_PORT := scan_in
export SCAN_OUT_PORT := scan_out
export SCAN_EXCLUDE := *u_sync_*.stage* *u_reset_sync.stage*
export SCAN_BAND_ROWS := 10
export SCAN_INVERTER_CELL := INVx2_ASAP7_75t_L

# Power grid
# M7 straps run over nodes and spine and take the nodes' M6 supply pins.
export PDN_TCL := flow/top_pdn.tcl
export PDN_M5_WIDTH := 0.12
export PDN_M5_SPACING := 0.072
export PDN_M5_PITCH := 5.376
export PDN_M5_OFFSET := 0.312
export PDN_M6_WIDTH := 0.288
export PDN_M6_SPACING := 0.096
export PDN_M6_PITCH := 5.376
export PDN_M6_OFFSET := 0.52
export PDN_M7_WIDTH := 0.544
export PDN_M7_SPACING := 0.192
export PDN_M7_PITCH := 10.752
export PDN_M7_OFFSET := 1.0
export PDN_M7_CUT_PITCH := 0.078
# No chip-level grid is defined for the array yet, so its horizontal straps
# above M7 are taken at four M7 pitches, from half a pitch above the die's
# lower edge. Each via where one of them lands on an M7 strap is a feed point
# of the drop analysis, which scripts/power_sources.py writes into the top's
# sign-off configuration.
export CHIP_GRID_PITCH := 43.008
export CHIP_GRID_OFFSET := 21.504

# Placement
export PLACE_DENSITY := 0.60
export PLACE_SEED := 1
# Leave the timing-driven placer's trial buffers out of the netlist
# Kept, they were 9,709 of the top's 10,268 repair buffers in release 1.0 (15%
# of the movable area), sized on placement estimates before the nets settled;
# repair after placement buffers what the final places need.
export PLACE_KEEP_RESIZE_OVERFLOW := 0
export PORT_BUFFER_CELL := BUFx2_ASAP7_75t_L

# Spare cells
export SPARE_SHARE := 0
export SPARE_ANCHORS :=
export SPARE_CELLS := NAND2x1_ASAP7_75t_R
export TIELO_CELL_AND_PORT := TIELOx1_ASAP7_75t_L L

# Repair and legalization
# The top repairs setup at placement as well, on its own script.
export DETAIL_PLACE_TCL := flow/top_detail_place.tcl
export SLEW_MARGIN := 20
export CAP_MARGIN := 20
export SETUP_MARGIN := 0
export SCAN_ENABLE_LAYERS := M6-M7

# Clock tree
# A trunk of LVT buffers runs from the clock pin at the southwest corner to
# the spine's centre, where equal branches reach the four node clock pins and
# the root of the spine's own tree. The trunk's three long runs are 0.16 um
# wide, the next width that the M6 and M7 rules allow, with the wide-metal
# spacing.
# The offset between the spine's registers and the nodes' is set from the
# paths that cross between them (plan, Clock tree): delay stages at the
# centre, before the spine's root or before both node branches, balance the
# worst hold slack of the crossing paths into the nodes and out of them at
# placement, within CTS_BALANCE_TOLERANCE ps of each other. Each stage tries
# the delay cells in turn and keeps the one that balances best, and none goes
# in that leaves the crossing setup slack the stage takes from under the
# floor. The chain pins join two nodes, so the offset does not move their
# paths; the scan pins, the clock and the node index are left out as well.
export CTS_BALANCE_TOLERANCE := 10
export CTS_DELAY_CELLS := BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
export CTS_CROSSING_EXCLUDED := clk scan_* chain_* node_index*
export CTS_CROSSING_SETUP_FLOOR := 50
export CTS_TCL := flow/top_cts.tcl
CTS_MORE_SCRIPTS = $(LAYOUT_TOOL_SETTINGS) $(LAYOUT_TOOL_HOOKS) flow/macro_clock.tcl
DETAIL_PLACE_MORE_SCRIPTS = $(LAYOUT_TOOL_HOOKS)
export CTS_WIRE_LAYER := M5
export CTS_BUFFERS := BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE := 30
export CTS_CLUSTER_DIAMETER := 40
export CTS_MAX_SKEW := 30
export CTS_TRUNK_BUFFER := BUFx16f_ASAP7_75t_L
export CTS_DELAY_BUFFER := BUFx4_ASAP7_75t_L
export CTS_TRUNK_LAYERS := M6-M7
export CTS_TRUNK_WIDTH := M6:M7 0.16
export CTS_TRUNK_SPACING := M6:M7 0.072
export CTS_TRUNK_CLEARANCE := 10
export SRAM_CLOCK_PIN := clk
# The P memory is clocked ahead of the spine's registers that launch into it,
# like the node's SRAMs (plan, "Clock tree").
export MACRO_CLOCK_OFFSETS := fakeram7_256x256 -55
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
# The placement's timing buffers on paths with more than UNBUFFER_SLACK_PS
# of setup slack after the tree come out before repair. Of the 5,020 that the
# first layout of release 1.2 kept, 4,813 had more than 100 ps. At 150 ps
# (4,478 out) the top's detailed route left three shorts between the spine's
# centre and the trunk repeater, on M6 and M7, that the router could not clear.
export CTS_REPAIR_TCL := flow/top_cts_repair.tcl
export UNBUFFER_SLACK_PS := 100
export HOLD_MARGIN := 5

# Global route
# Holding back a quarter of the tracks, as the node does, overflowed the
# spine between the southwest node and the P memory. A tenth leaves a few
# crowded gcell edges, which the detailed router clears.
export CLOCK_MIN_ROUTING_LAYER := M4
export ROUTING_ADJUSTMENT := 0.1

# Detailed route
export DETAIL_ROUTE_ITERATIONS := 64

# Timing ECO on the routed wires, before fill, in two rounds (5_3_eco and
# 5_4_eco): the second repairs what the first round's reroute made late. A
# slew ECO (5_5_eco) then swaps the driver of each pin that the second round's
# reroute left over its slew limit to its low-threshold cell, moving no cell
# or wire, and the final stage fails on any pin over its slew or capacitance
# limit
export ECO_TCL := flow/top_eco.tcl
export ECO_SLEW_TCL := flow/top_eco_slew.tcl
# A node input that arrives less than 2 ps after the node's minimum input
# delay gets a buffer before its pin
export NODE_INPUT_DELAY_MARGIN_PS := 2
export NODE_INPUT_DELAY_CELL := BUFx2_ASAP7_75t_R
export ECO_SETUP_MARGIN := 15
export ECO_TEST_CONTROLS := scan_en test_mode
export ECO_REROUTE_ROUNDS := 3
export FINAL_TCL := flow/top_final.tcl
FINAL_SCRIPTS := flow/corners.tcl flow/electrical_check.tcl
export FINAL_INPUT := 5_5_eco

# GDS merge
# The routed node's GDS brings the node's cell and the cells inside it.
export GDS_CELL_FILES := $(GDS_CELL_FILES) $(NODE_RESULTS)/6_final.gds

# Targets held by the project's own checks
# Insertion and skew are measured flat over the spine and all four nodes.
export CLOCK_CHECK_SDC := constraints/ce_array.func.sdc
export CLOCK_MAX_INSERTION_PS := 595
export CLOCK_MAX_SKEW_PS := 100
# The top's share, clock pin to node clock pin, before derate (Clock tree)
export CLOCK_TOP_SHARE_PS := 230
export SLVT_MAX_SHARE := 28
SLVT_BLOCKS := ce_node=$(NODE_RESULTS)/6_final.def
COUNT_BLOCKS := $(SLVT_BLOCKS)

# Flat timing and the flat clock check
# Both read the top's final netlist and SPEF with the routed node's netlist
# and SPEF for each copy, and the SRAMs of both levels by their Liberty.
export FLAT_NODE_INSTANCES := u_node_nw u_node_ne u_node_se u_node_sw
# The node's minimum input delay, which the flat arrival at every node input
# must meet, but at the scan ports, whose budget is a share of the period
export NODE_MIN_INPUT_DELAY_PS := 30
export FLAT_INPUT_BUDGET_PS := $(NODE_MIN_INPUT_DELAY_PS)
export FLAT_INPUT_UNBUDGETED := scan_in* scan_en
export FLAT_NODE_SRAMS := fakeram_256x128 fakeram_256x64
FLAT_NODE_NETLIST := $(NODE_RESULTS)/6_final.v
FLAT_NODE_SPEF := $(NODE_RESULTS)/6_final.spef
FLAT_MACROS := fakeram7_256x256 $(FLAT_NODE_SRAMS)
FLAT_MODES := func shift
# Goal of releases 1.2 and 1.3 held by flat timing: setup slack at slow in
# the functional mode, in both assemblies
export FLAT_SETUP_GOAL_PS := 10

# Goals of release 1.3 held by the cell count: cells of the array as placed,
# the four nodes included, taps and fill apart (158,076 in release 1.2), and
# the top's own hold buffers and those of them before the P memory's inputs
# (1,900 and 771 in release 1.2)
export COUNT_MAX_PLACED := 155000
export COUNT_MAX_HOLD := 1250
export COUNT_MAX_HOLD_SRAM := 100
