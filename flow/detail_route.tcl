# Detailed route

source flow/common.tcl
source flow/corners.tcl
load_corners 5_1_grt
estimate_parasitics -global_routing
read_tree_constraints
set_routing_layers -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route in detail along the guides
detailed_route -output_drc $reports/detail_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1

# Save before extraction, which drops the router's patches
save_checkpoint 5_2_route

# Time the extracted wires at both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_2_route.spef
read_spef $results/5_2_route.spef
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
