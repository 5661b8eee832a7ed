# Earliest arrival at each node input, flat, against the node's clock
#
# Loads the flat array (scripts/flat_load.tcl) and, for every input pin of
# every node copy but the clock, takes the earliest data arrival at the pins
# that the node's input net drives. It subtracts the mean clock arrival at the
# node's rising-edge registers, as the node's constraints count port delays
# from it, and writes one line a pin to FLAT_PROBE_REPORT: node, pin, earliest
# arrival, the node's mean clock arrival and the difference, which is the
# minimum input delay that the top gives that pin. It fails where that is
# below the node's budget (FLAT_INPUT_BUDGET_PS), on every pin but those of
# FLAT_INPUT_UNBUDGETED.

if {[catch {source scripts/flat_load.tcl} message]} {
  puts "FAIL: $message"
  exit 1
}
foreach name {FLAT_PROBE_REPORT FLAT_INPUT_BUDGET_PS FLAT_INPUT_UNBUDGETED} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set budget $::env(FLAT_INPUT_BUDGET_PS)

# Earliest rise or fall arrival of the clock's rising edge at a pin, in ps
proc earliest_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set times {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\(clk \^\) r (\S+):\S+ f (\S+):\S+} $line -> rise fall]} {
      foreach time [list $rise $fall] {
        if {[string is double -strict $time]} {
          lappend times $time
        }
      }
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$times]
}

set register_clock_pins [all_registers -rise_clock clk -edge_triggered -clock_pins]
set report [open $::env(FLAT_PROBE_REPORT) w]
puts $report "# node\tpin\tearliest_ps\tnode_clock_ps\tmin_delay_ps"
set rows 0
set short 0
set earliest_budgeted ""
foreach node $::env(FLAT_NODE_INSTANCES) {
  # Mean clock arrival at the node's registers
  set clocks {}
  foreach pin $register_clock_pins {
    if {![string match $node/* [get_full_name $pin]]} {
      continue
    }
    set time [earliest_arrival $pin]
    if {$time ne ""} {
      lappend clocks $time
    }
  }
  if {[llength $clocks] == 0} {
    puts "FAIL: no register clock arrival in $node"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$clocks] / double([llength $clocks])}]
  puts "Input arrival: $node, [llength $clocks] registers, mean clock arrival [format %.1f $mean] ps"

  # Earliest arrival behind each input pin
  foreach hier_pin [get_pins $node/*] {
    if {[get_property $hier_pin direction] ne "input"} {
      continue
    }
    set name [get_property $hier_pin lib_pin_name]
    if {$name eq "clk"} {
      continue
    }
    set net [get_nets -quiet $node/$name]
    if {$net eq ""} {
      puts "FAIL: no net behind $node/$name"
      exit 1
    }
    set earliest ""
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $load is_hierarchical]} {
        continue
      }
      set time [earliest_arrival $load]
      if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
        set earliest $time
      }
    }
    if {$earliest eq ""} {
      puts $report [join [list $node $name - [format %.1f $mean] -] "\t"]
      continue
    }
    set delay [expr {$earliest - $mean}]
    puts $report [join [list $node $name [format %.1f $earliest] [format %.1f $mean] [format %.1f $delay]] "\t"]
    incr rows

    # Hold the pin to the budget
    set budgeted 1
    foreach pattern $::env(FLAT_INPUT_UNBUDGETED) {
      if {[string match $pattern $name]} {
        set budgeted 0
      }
    }
    if {!$budgeted} {
      continue
    }
    if {$earliest_budgeted eq "" || $delay < [lindex $earliest_budgeted 0]} {
      set earliest_budgeted [list $delay $node/$name]
    }
    if {$delay < $budget} {
      incr short
      if {$short <= 10} {
        puts "Input arrival: $node/$name at [format %.1f $delay] ps, under the budget of $budget ps"
      }
    }
  }
}
close $report
if {$earliest_budgeted eq ""} {
  puts "FAIL: no input pin with a budget was timed"
  exit 1
}
puts "Input arrival: earliest budgeted pin [lindex $earliest_budgeted 1] at [format %.1f [lindex $earliest_budgeted 0]] ps"
if {$short > 0} {
  puts "FAIL: $short input pins arrive earlier than the budget of $budget ps"
  exit 1
}
puts "PASS: $rows input pins at or after the budget of $budget ps, in $::env(FLAT_PROBE_REPORT)"
