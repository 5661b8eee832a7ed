# Node ECO timing repair on the routed wires

source flow/common.tcl
source flow/corners.tcl
source flow/eco_node.tcl
load_corners 7_2_eco_route
set_routing_layers -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set block [ord::get_db_block]

# Time the extracted wires at both corners
# Extraction alone leaves the timer on estimates until its SPEF is read.
read_spef $results/7_2_eco_route.spef
read_tree_constraints
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Note every cell's master and place before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair setup in the functional mode, and hold in both
# Setup is repaired with scan_en held off, as the functional mode holds it,
# while hold also covers the shift paths. Hold is repaired to the frozen
# node's own worst hold slack on its extracted wires, so that the changed
# paths get its margin and the unchanged ones, which already meet it, are
# left alone.
# Keep the node's port buffers as they are
# They set the loads that the node's pins show to the top, and a larger one
# need not fit its place, which the late change keeps.
set_dont_touch [get_cells -quiet {input* output*}]

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set test_controls [get_ports $::env(ECO_TEST_CONTROLS)]
set_case_analysis 0 $test_controls
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_TOOL_OPTIONS) {*}$::env(ECO_KEEP_PLACE_OPTIONS)
unset_case_analysis $test_controls
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_KEEP_PLACE_OPTIONS) {*}$::env(HOLD_TOOL_OPTIONS)

# Legalize the new and resized cells with every other cell held in place
# Slew repair moves a neighbour now and then to make room for a buffer. A
# cell that keeps its master goes back to its place, and the new cells are
# legalized around it.
set changed {}
set held {}
set returned 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq $master} {
    lassign [dict get $before $name] master x y
    if {[list $x $y] ne [$inst getLocation]} {
      $inst setLocation $x $y
      incr returned
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "ECO: $returned cells moved by repair returned to their places"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO: repair changed [llength $changed] cells"

# Unroute the nets of the changed cells and route them again
set touched [unroute_cell_nets $changed]
puts "ECO: [llength $touched] nets of changed cells unrouted"
global_route -end_incremental -congestion_report_file $reports/eco_repair_congestion.rpt
route_eco $reports/eco_repair_drc.rpt

# Save before extraction, which drops the router's patches
save_checkpoint 7_3_eco_repair

# Time the extracted wires again
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/7_3_eco_repair.spef
read_spef $results/7_3_eco_repair.spef
read_tree_constraints
report_eco_paths "after repair" $reports/eco_paths.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
