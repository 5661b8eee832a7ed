# Node ECO route

source flow/common.tcl
source flow/corners.tcl
source flow/eco_node.tcl
load_corners 7_1_eco_netlist
set_routing_layers -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route the unrouted nets in detail along their new guides
route_eco $reports/eco_route_drc.rpt

# Save before extraction, which drops the router's patches
save_checkpoint 7_2_eco_route

# Time the extracted wires at both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/7_2_eco_route.spef
read_spef $results/7_2_eco_route.spef
read_tree_constraints
report_eco_paths "new cones routed" $reports/eco_paths.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
