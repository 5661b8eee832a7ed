# Repair and detailed placement

source flow/common.tcl
load_checkpoint 3_3_spares

# Repair slew, load and fan-out
# This also builds the trees of scan_en and of the chain ends.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Legalize
detailed_placement
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
save_checkpoint 3_4_place
write_verilog $results/3_4_place.v
