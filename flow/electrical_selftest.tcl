# The ECO's electrical check on the final layout with every slew limit
# lowered to ELECTRICAL_SELFTEST_SLEW (ns), where it must fail

source flow/common.tcl
source flow/corners.tcl
source flow/electrical_check.tcl
load_corners 6_final
read_spef $results/6_final.spef
read_tree_constraints
set_max_transition $::env(ELECTRICAL_SELFTEST_SLEW) [current_design]
check_electrical 1
