# Paths behind the view correlation, for the run record
#
# Loads the array as scripts/view_correlation.tcl does, flat or with
# FLAT_NODE_VIEW, and reports the paths that runs/ reads side by side: the
# worst setup path into the basis merge from the basis_ready port, the
# broadcast slot input into the northeast node, and the worst crossing paths
# each way through the nodes' basis and broadcast pins. At slow with the view
# it also times the basis_valid pin once more with the node cell's derate at
# 1.0, which shows whether the top derates the view's arcs.

if {[catch {source scripts/flat_load.tcl} message]} {
  puts "FAIL: $message"
  exit 1
}
set fields {slew cap}
if {$corner eq "slow"} {
  report_checks -path_delay max -from [get_ports basis_ready] -to {u_spine.u_basis.basis_subband[2]$_DFFE_PP_/D} \
    -fields $fields -digits 1
  report_checks -path_delay max -through [get_pins u_node_*/basis_valid] -fields $fields -digits 1
  report_checks -path_delay max -through [get_pins u_node_*/bcast_data*] -fields $fields -digits 1
  report_checks -path_delay max -through [get_pins {u_node_sw/slot_subband[4]}] -fields $fields -digits 1
} else {
  report_checks -path_delay min -through [get_pins {u_node_ne/slot_subband[0]}] -fields $fields -digits 1
  report_checks -path_delay min -through [get_pins u_node_*/basis_data*] -fields $fields -digits 1
  report_checks -path_delay min -through [get_pins u_node_*/pilot_data*] -fields $fields -digits 1
}
if {$views && $corner eq "slow"} {
  set pin [get_pins u_node_se/basis_valid]
  set before [get_property $pin slack_max]
  set cell [get_lib_cells */ce_node]
  set_timing_derate -late -cell_delay 1.0 $cell
  set_timing_derate -early -cell_delay 1.0 $cell
  set after [get_property $pin slack_max]
  puts [format "Paths: u_node_se/basis_valid setup slack %.1f ps with the top's derate on the node cell, %.1f ps without" \
    $before $after]
}
puts "PASS: paths reported"
