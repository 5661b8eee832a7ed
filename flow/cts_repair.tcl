# Repair after the clock tree

source flow/common.tcl
source flow/corners.tcl
load_corners 4_1_cts
estimate_parasitics -placement
read_tree_constraints

# Repair setup at the slow corner and hold at both
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_TOOL_OPTIONS)

# Legalize
detailed_placement
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
save_checkpoint 4_2_repair
