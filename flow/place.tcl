# Global placement

source flow/common.tcl
load_checkpoint 2_3_pdn

# Buffer the ports
# Every switching port gets a buffer of its own, which repair leaves in place.
# The clock port is left to the clock tree, and scan ports that drive nothing
# yet get theirs when the chains are stitched.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)

# Spread the cells
global_placement -timing_driven -routability_driven \
  -keep_resize_below_overflow $::env(PLACE_KEEP_RESIZE_OVERFLOW) \
  -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Report and save
estimate_parasitics -placement
report_design_area
report_worst_slack -max
save_checkpoint 3_1_place_gp
