# Flat timing of the array

# Load the flat array, stopping on anything that can't be read
if {[catch {source scripts/flat_load.tcl} message]} {
  puts "FAIL: $message"
  exit 1
}
set mode $::env(FLAT_MODE)

# Goal for the setup slack in the functional mode at slow, in ps
# A run with FLAT_SETUP_GOAL_PS set fails below it, as below zero.
set setup_goal 0
if {$mode eq "func" && $corner eq "slow" && [info exists ::env(FLAT_SETUP_GOAL_PS)]} {
  set setup_goal $::env(FLAT_SETUP_GOAL_PS)
}

# Report the worst path of each check
# A check without a single constrained path fails, as does a negative slack.
set failures 0
foreach {check kind} {setup max hold min} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "FAIL: no $check path at $corner in $mode"
    incr failures
    continue
  }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  puts [format "Flat timing: %s %s %s worst slack %.1f ps at %s" $mode $corner $check $slack \
    [get_full_name [get_property $worst endpoint]]]
  report_checks -path_delay $kind -group_path_count 5 -format end
  if {$slack < 0} {
    report_checks -path_delay $kind -fields {slew cap fanout} -digits 1
    puts [format "FAIL: %s slack %.1f ps at %s in %s" $check $slack $corner $mode]
    incr failures
  } elseif {$check eq "setup" && $slack < $setup_goal} {
    report_checks -path_delay $kind -fields {slew cap fanout} -digits 1
    puts [format "FAIL: setup slack %.1f ps at %s in %s, under the goal of %s ps" $slack $corner $mode $setup_goal]
    incr failures
  } elseif {$check eq "setup" && $setup_goal > 0} {
    puts [format "Flat timing: setup slack %.1f ps meets the goal of %s ps" $slack $setup_goal]
  }
}
if {$failures > 0} {
  exit 1
}
puts "PASS: flat setup and hold at $corner in $mode"
