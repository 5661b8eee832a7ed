# Flat clock arrivals of the array

# Load the flat array, stopping on anything that can't be read
if {[catch {source scripts/flat_load.tcl} message]} {
  puts "FAIL: $message"
  exit 1
}
if {![info exists ::env(CLOCK_CHECK_REPORT)] || $::env(CLOCK_CHECK_REPORT) eq ""} {
  puts "FAIL: CLOCK_CHECK_REPORT is not set"
  exit 1
}

proc arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL"} {
    return ""
  }
  sta::time_sta_ui [$path arrival]
}

# Write every flop and SRAM of the spine and of the four nodes
# Arrivals count from the clock's edge at the port's driver, so they hold the
# port driver and the 5% late derate, as the insertion limit does. Clock
# gates pass the clock on and are not sinks.
set port [sta::find_pin clk]
puts [format "Clock check: the clock pin's own arrival is %.1f ps early and %.1f ps late, and is counted in" \
  [arrival $port min] [arrival $port max]]
set out [open $::env(CLOCK_CHECK_REPORT) w]
puts $out "# corner\tsink\tkind\tearly_ps\tlate_ps"
set counts {}
foreach pin [all_registers -clock_pins -clock clk] {
  set inst [$pin instance]
  if {[string match ICG* [get_property $inst ref_name]]} {
    continue
  }
  set kind [expr {[get_property $inst is_memory] || [get_property $inst is_macro] ? "macro" : "flop"}]
  set name [get_full_name $pin]
  set level spine
  foreach node $::env(FLAT_NODE_INSTANCES) {
    if {[string match $node/* $name]} {
      set level $node
    }
  }
  dict incr counts "$level $kind"
  set early [arrival $pin min]
  set late [arrival $pin max]
  if {$early eq "" || $late eq ""} {
    puts $out "$corner\t$name\t$kind\tnone\tnone"
  } else {
    puts $out [format "%s\t%s\t%s\t%.2f\t%.2f" $corner $name $kind $early $late]
  }
}
close $out
dict for {key count} $counts {
  puts "Clock check: $count sinks in $key"
}

# Refuse a flat report that misses a level
foreach level [concat spine $::env(FLAT_NODE_INSTANCES)] {
  if {![dict exists $counts "$level flop"] || ![dict exists $counts "$level macro"]} {
    puts "FAIL: no flops or no SRAMs of $level among the clock sinks"
    exit 1
  }
}
puts "Clock check: sinks at $corner written to $::env(CLOCK_CHECK_REPORT)"

# Measure the top's share, pin to each node's clock pin, without the late derate
# The sinks are written first, since this takes the derate off the session.
# Each node's share ends at the first clock pin inside it, behind its pin.
if {![info exists ::env(CLOCK_SHARE_REPORT)] || $::env(CLOCK_SHARE_REPORT) eq ""} {
  puts "FAIL: CLOCK_SHARE_REPORT is not set"
  exit 1
}
set_timing_derate -late -cell_delay 1.0
set_timing_derate -late -net_delay 1.0
set out [open $::env(CLOCK_SHARE_REPORT) w]
puts $out "# corner\tnode_pin\tshare_ps"
foreach node $::env(FLAT_NODE_INSTANCES) {
  set loads [lsearch -all -inline -not [lmap pin [get_pins -quiet -of_objects [get_nets -quiet $node/clk]] \
    {expr {[$pin is_load] ? $pin : ""}}] ""]
  set first ""
  foreach load $loads {
    if {![string match $node/* [get_full_name $load]]} {
      continue
    }
    set late [arrival $load max]
    if {$late ne "" && ($first eq "" || $late > $first)} {
      set first $late
      set first_pin [get_full_name $load]
    }
  }
  if {$first eq ""} {
    puts "FAIL: no clock arrival inside $node"
    exit 1
  }
  puts $out [format "%s\t%s\t%.2f" $corner $first_pin $first]
}
close $out
set ::env(CLOCK_CHECK_CORNER) $corner
source scripts/check_clock_share.tcl

# Judge the sinks as the level's own clock check does
set ::env(CLOCK_CHECK_MEASURE) 0
set ::env(CLOCK_CHECK_CORNER) $corner
source scripts/check_clock_tree.tcl
