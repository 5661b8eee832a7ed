# Top's share of the clock insertion
#
# The clock-tree section of the specification gives the top 230 ps from the
# clock pin to each node's clock pin and the node 290 ps behind it, both
# before the 5% late derate, which it applies to their sum. The report holds
# each node's late arrival, without the derate, at the first clock pin inside
# the node. It counts from the clock's edge at the port's driver, so it holds
# that driver's delay, which the specification counts apart, and the node's
# own wire from its pin: the check is stricter than the budget by both.

foreach name {CLOCK_SHARE_REPORT CLOCK_CHECK_CORNER CLOCK_TOP_SHARE_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set share_report $::env(CLOCK_SHARE_REPORT)
set share_corner $::env(CLOCK_CHECK_CORNER)
set share_limit $::env(CLOCK_TOP_SHARE_PS)
if {![file exists $share_report]} {
  puts "FAIL: no report $share_report"
  exit 1
}
set input [open $share_report r]
set share_failures 0
set share_rows 0
set share_worst -1e9
set line_number 0
while {[gets $input line] >= 0} {
  incr line_number
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 3 || [lindex $fields 0] ne $share_corner
      || ![string is double -strict [lindex $fields 2]]} {
    puts "FAIL: line $line_number of $share_report is not understood: $line"
    incr share_failures
    continue
  }
  lassign $fields row_corner node_pin share_ps
  incr share_rows
  puts [format "  top share %.1f ps to %s (limit %.1f)" $share_ps $node_pin $share_limit]
  if {$share_ps > $share_worst} {
    set share_worst $share_ps
  }
  if {$share_ps > $share_limit} {
    puts [format "FAIL: the top's share to %s, %.1f ps, is over %.1f ps" $node_pin $share_ps $share_limit]
    incr share_failures
  }
}
close $input
if {[info exists ::env(FLAT_NODE_INSTANCES)]} {
  set share_expected [llength $::env(FLAT_NODE_INSTANCES)]
} else {
  set share_expected 4
}
if {$share_rows != $share_expected} {
  puts "FAIL: the report holds $share_rows node clock pins, not $share_expected"
  incr share_failures
}
if {$share_failures > 0} {
  exit 1
}
puts [format "PASS: the top's share of the insertion at %s, at most %.1f ps" $share_corner $share_worst]
