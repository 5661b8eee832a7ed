# Global route

source flow/common.tcl
source flow/corners.tcl
load_corners 4_2_repair
estimate_parasitics -placement
read_tree_constraints

# Route on the gcell grid
# Clock nets keep to M4 and above, where the tree's wires were priced.
set_routing_layers -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose

# Repair on the routed wires
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(GRT_TOOL_OPTIONS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_TOOL_OPTIONS)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion.rpt

# Report and save
check_placement -verbose
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_checkpoint 5_1_grt
