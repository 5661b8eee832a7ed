# Worst flat paths, for the run record
#
# Loads the array flat as scripts/flat_timing.tcl does (both netlists, the
# SPEF of every copy) and reports in full the worst setup path at slow or the
# worst hold path at fast in the loaded mode, with slew and load at each
# stage. It judges nothing: flat_timing.tcl holds the goals.

if {[catch {source scripts/flat_load.tcl} message]} {
  puts "FAIL: $message"
  exit 1
}
if {$views} {
  puts "FAIL: the worst flat paths are read on the node's netlist, not on FLAT_NODE_VIEW"
  exit 1
}
set delay [expr {$corner eq "slow" ? "max" : "min"}]
# The worst path over all path groups, which report_checks alone gives for
# each group
set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  puts "FAIL: no $delay path found at $corner"
  exit 1
}
set worst [lindex $paths 0]
set endpoint [get_property $worst endpoint]
report_checks -path_delay $delay -to $endpoint -fields {slew cap fanout} -digits 1
puts [format "PASS: worst %s path at %s reported, slack %.1f ps at %s" $delay $corner \
  [get_property $worst slack] [get_full_name $endpoint]]
