# Clock tree

source flow/common.tcl
source flow/corners.tcl
load_corners 3_4_place
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]

# Price clock wires on M5
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Build the tree
# The SRAMs stay on the clock net. The builder gives each its own leaf buffer
# on a branch of the register tree and balances it with the registers, which
# gave earlier SRAM arrivals and less skew than taking their pins off and
# hanging them on the register tree afterwards.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$::env(CTS_TOOL_OPTIONS)

# Order the scan chains by clock leaf
if {$::env(SCAN_ORDER_BY_LEAF)} {
  source flow/scan_order.tcl
}

# List the buffer and branch before each SRAM
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "Clock tree: [$net getName] has no driver"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set leaf [[$inst findITerm $::env(SRAM_CLOCK_PIN)] getNet]
    set branch [[[driver_of $leaf] findITerm A] getNet]
    set parent [[[driver_of $branch] findITerm A] getNet]
    puts "Clock tree: [$inst getName] on [$leaf getName] < [$branch getName] < [$parent getName]"
  }
}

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
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
save_checkpoint 4_1_cts
