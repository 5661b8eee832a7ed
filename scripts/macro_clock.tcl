# SRAM clock arrival against its registers

source flow/common.tcl
source flow/corners.tcl
set checkpoint [expr {[info exists ::env(PROBE_CHECKPOINT)] ? $::env(PROBE_CHECKPOINT) : "6_final"}]
load_corners $checkpoint
if {[file exists $::results/$checkpoint.spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::results/$checkpoint.spef
  }
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated"
}
read_tree_constraints
puts "Macro clock: $checkpoint at slow and fast, $parasitics wires"

# Clock arrival at a pin at one corner, midway between early and late
proc mid_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "Macro clock: no clock arrival at [get_full_name $pin] at $corner"
  }
  expr {($early + $late) / 2.0}
}

# Clock pins of the registers among a set of cells
proc register_clock_pins {cells} {
  set clocks {}
  foreach inst $cells {
    foreach candidate [get_pins -of_objects $inst] {
      if {[get_property $candidate is_register_clock]} {
        dict set clocks [get_full_name $candidate] $candidate
      }
    }
  }
  dict values $clocks
}

# Mean, earliest and latest arrival over a set of clock pins at one corner
proc spread {pins corner} {
  if {[llength $pins] == 0} {
    error "Macro clock: no registers to measure"
  }
  set values [lmap pin $pins {mid_arrival $pin $corner}]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Early or late clock arrival at a register's clock pin at one corner
proc edge_arrival {pin corner delay} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "Macro clock: no clock arrival at [get_full_name $pin] at $corner"
  }
  expr {$delay eq "min" ? $early : $late}
}

# Worst path of one kind with the clock arrivals at its launch and capture pins
# The launch arrival is the early one for hold and the late one for setup,
# and the capture arrival the other, as the check takes them.
proc worst_path {delay corner args} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return [list - - - - -]
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set launch -
  foreach pin [register_clock_pins [get_cells -of_objects $start]] {
    set launch [format %.1f [edge_arrival $pin $corner $delay]]
  }
  list [format %.1f [get_property $path slack]] $launch [format %.1f [expr {[$path target_clk_arrival] * 1e12}]] \
    [get_full_name $start] [get_full_name [get_property $path endpoint]]
}

# Measure each SRAM
set report [expr {[info exists ::env(MACRO_CLOCK_REPORT)] ? $::env(MACRO_CLOCK_REPORT) : "$::reports/macro_clock_$checkpoint.tsv"}]
set out [open $report w]
puts $out "# Written by scripts/macro_clock.tcl from $checkpoint ($parasitics wires), times in ps"
puts $out [join {macro master corner macro_clock launch_count launch_mean launch_min launch_max capture_count
  capture_mean capture_min capture_max macro_minus_launch macro_minus_capture
  check slack path_launch_clock path_capture_clock startpoint endpoint} "\t"]
set count 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![string match fakeram* $master]} {
    continue
  }
  set name [get_full_name $inst]
  set clock_pin [get_pins $name/$::env(SRAM_CLOCK_PIN)]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_full_name $pin] eq [get_full_name $clock_pin]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  set launchers [register_clock_pins [get_fanin -to $inputs -flat -startpoints_only -only_cells]]
  set capturers [register_clock_pins [get_fanout -from $outputs -flat -endpoints_only -only_cells]]
  puts "Macro clock: $name ($master), [llength $launchers] registers launch into it, [llength $capturers] capture from it"
  foreach corner {slow fast} {
    set macro [mid_arrival $clock_pin $corner]
    lassign [spread $launchers $corner] launch_mean launch_min launch_max
    lassign [spread $capturers $corner] capture_mean capture_min capture_max
    set head [list $name $master $corner [format %.1f $macro] [llength $launchers] \
      [format %.1f $launch_mean] [format %.1f $launch_min] [format %.1f $launch_max] [llength $capturers] \
      [format %.1f $capture_mean] [format %.1f $capture_min] [format %.1f $capture_max] \
      [format %.1f [expr {$macro - $launch_mean}]] [format %.1f [expr {$macro - $capture_mean}]]]
    if {$corner eq "slow"} {
      set checks [list setup_in max -to $inputs setup_out max -from $outputs]
    } else {
      set checks [list hold_in min -to $inputs hold_out min -from $outputs]
    }
    foreach {check delay side pins} $checks {
      puts $out [join [concat $head $check [worst_path $delay $corner $side $pins]] "\t"]
    }
    puts [format "Macro clock: %s at %s: macro %.1f ps, launch mean %.1f (%.1f to %.1f), capture mean %.1f (%.1f to %.1f)" \
      $name $corner $macro $launch_mean $launch_min $launch_max $capture_mean $capture_min $capture_max]
  }
  incr count
}
close $out
if {$count == 0} {
  puts "FAIL: no SRAM found in $checkpoint"
  exit 1
}
puts "PASS: $count SRAMs measured, written to $report"
