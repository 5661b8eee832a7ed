# Clock tree

source flow/common.tcl
source flow/corners.tcl
load_corners 3_4_place
read_sdc $::env(SDC_FILE)

# Price clock wires on M5
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Build the tree on the registers
# The SRAMs come off the clock net first and are hung on the tree afterwards
# at their planned offset, since the builder would balance them with the
# registers and leave their inputs short of hold.
source flow/macro_clock.tcl
set sram_pins [detach_sram_clocks]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$::env(CTS_TOOL_OPTIONS)

# Order the scan chains by clock leaf
if {$::env(SCAN_ORDER_BY_LEAF)} {
  source flow/scan_order.tcl
}

# Hang the SRAMs on the tree ahead of their registers
estimate_parasitics -placement
read_tree_constraints
tap_sram_clocks $sram_pins [[[ord::get_db_block] findBTerm clk] getNet]

# Time the tree with the port delays against it
estimate_parasitics -placement
read_tree_constraints
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

# Legalize, report and save
detailed_placement
check_placement -verbose
estimate_parasitics -placement
check_sram_clocks "as placed"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
save_checkpoint 4_1_cts
