# Array repair after the clock tree

source flow/common.tcl
source flow/corners.tcl
load_corners 4_1_cts
estimate_parasitics -placement
read_tree_constraints

# Take out the placement's timing buffers that the tree left with ample slack
# Setup repair at placement buffers nets on ideal clocks and estimated
# wires. With the tree built, most of those buffers sit on paths with far
# more setup slack than the global route takes away, and they cost area,
# power and cells. Each timing buffer whose output has more than
# UNBUFFER_SLACK_PS of setup slack is removed; repair then restores slew,
# capacitance and setup where its removal needs it.
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match rebuffer* $name] && ![string match split* $name]} {
    continue
  }
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set slack [get_property [get_pins $name/Y] slack_max]
  if {[string is double -strict $slack] && $slack > $::env(UNBUFFER_SLACK_PS)} {
    lappend names $name
  }
}
report_design_area
puts "Repair: [llength $names] timing buffers of the placement with more than $::env(UNBUFFER_SLACK_PS) ps of setup slack"
if {[llength $names] > 0} {
  remove_buffers {*}$names
}
report_design_area
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Repair setup at the slow corner
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
report_design_area

# Repair hold at both corners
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
