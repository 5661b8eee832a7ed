# Worst slack through every pin of every node copy, in one analysis
#
# Loads the array by scripts/flat_load.tcl, flat (the node's netlist and SPEF
# in each copy) or, with FLAT_NODE_VIEW, with the node's timing view, and
# writes one line a pin to CORR_REPORT: instance, pin, direction, the worst
# setup slack (CORR_CHECK = setup) or hold slack (hold) through the pin in ps,
# INF where no constrained path passes it, or NONE at a hierarchical pin that
# the timer gives no slack (an input that nothing inside the node reads), and
# the logic value that case
# analysis gives the pin (0, 1 or X). scripts/view_correlation.py compares
# the two analyses. A node copy without pins, or a slack that can't be read,
# fails.

if {[catch {source scripts/flat_load.tcl} message]} {
  puts "FAIL: $message"
  exit 1
}
foreach name {CORR_REPORT CORR_CHECK} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
switch -- $::env(CORR_CHECK) {
  setup { set property slack_max }
  hold { set property slack_min }
  default {
    puts "FAIL: CORR_CHECK is $::env(CORR_CHECK), not setup or hold"
    exit 1
  }
}
set kind [expr {$views ? "views" : "flat"}]

# Logic value of a pin under case analysis
# A hierarchical pin of the flat netlist takes the value of the leaf pins on
# its net.
proc logic_value {pin} {
  if {![get_property $pin is_hierarchical]} {
    return [sta::pin_sim_logic_value $pin]
  }
  set values {}
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach leaf [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"] {
      lappend values [sta::pin_sim_logic_value $leaf]
    }
  }
  set values [lsort -unique $values]
  if {[llength $values] == 1 && $values in {0 1}} {
    return $values
  }
  return X
}

set report [open $::env(CORR_REPORT) w]
puts $report "# Worst $::env(CORR_CHECK) slack through each node pin in $::env(FLAT_MODE) at $corner, $kind,\
  written by scripts/view_correlation.tcl"
set count 0
foreach instance $::env(FLAT_NODE_INSTANCES) {
  set pins [get_pins -quiet $instance/*]
  if {[llength $pins] == 0} {
    puts "FAIL: no pins on $instance"
    exit 1
  }
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "INF" || $slack eq "-INF"} {
      set slack INF
    } elseif {$slack eq "" && [get_property $pin is_hierarchical]} {
      # A node input that nothing inside the node reads has no timing
      # vertex on its inner side, and no path passes it
      set slack NONE
    } elseif {![string is double -strict $slack]} {
      puts "FAIL: $property of [get_full_name $pin] reads '$slack'"
      exit 1
    } else {
      set slack [format %.2f $slack]
    }
    set value [logic_value $pin]
    if {$value ni {0 1}} {
      set value X
    }
    set name [string range [get_full_name $pin] [string length $instance/] end]
    puts $report [join [list $instance $name [get_property $pin direction] $slack $value] "\t"]
    incr count
  }
}
close $report
puts "View correlation: $count node pins, $::env(CORR_CHECK) slack in $::env(FLAT_MODE) at $corner, $kind"
puts "PASS: $count node pins read"
