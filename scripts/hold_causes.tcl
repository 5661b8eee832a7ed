# Hold paths behind the hold repair, before it runs
#
# Loads a level's checkpoint (PROBE_CHECKPOINT, 4_1_cts by default: the clock
# tree built, no hold repair yet) at both corners with the flow's constraints,
# and writes every endpoint whose hold slack at the fast corner is below the
# repair's margin (HOLD_MARGIN) to reports/hold_causes_CHECKPOINT.tsv: start
# and end pin, slack, the launch and capture clock arrivals and the data
# arrival. scripts/hold_causes.py sorts them into classes.

source flow/common.tcl
source flow/corners.tcl
set checkpoint [expr {[info exists ::env(PROBE_CHECKPOINT)] ? $::env(PROBE_CHECKPOINT) : "4_1_cts"}]
load_corners $checkpoint
if {[file exists $::results/$checkpoint.spef] && [info exists ::env(PROBE_EXTRACTED)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::results/$checkpoint.spef
  }
} else {
  estimate_parasitics -placement
}
read_tree_constraints

# Clock arrival at the launching register's clock pin, 0 at a port
proc launch_arrival {end} {
  set first [lindex [get_property $end points] 0]
  set pin [get_property $first pin]
  if {[get_property $pin is_port]} {
    return 0.0
  }
  return [expr {[get_property $first arrival]}]
}

set margin $::env(HOLD_MARGIN)
set ends [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $margin]
set out [open $::reports/hold_causes_$checkpoint.tsv w]
puts $out "# start\tend\tslack_ps\tlaunch_clock_ps\tcapture_clock_ps\tarrival_ps\trequired_ps\tcheck_ps"
set count 0
foreach end $ends {
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  puts $out [join [list [get_full_name $start_pin] [get_full_name $end_pin] \
    [format %.2f [get_property $end slack]] \
    [format %.2f [launch_arrival $end]] \
    [format %.2f [expr {[$end target_clk_arrival] * 1e12}]] \
    [format %.2f [expr {[$end data_arrival_time] * 1e12}]] \
    [format %.2f [expr {[$end data_required_time] * 1e12}]] \
    [format %.2f [expr {[$end margin] * 1e12}]]] "\t"]
  incr count
}
close $out
puts "Hold causes: $count endpoints below $margin ps at the fast corner in $checkpoint"
if {$count == 0} {
  puts "FAIL: no endpoint found"
} else {
  puts "PASS: written to $::reports/hold_causes_$checkpoint.tsv"
}
