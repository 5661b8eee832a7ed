# Clock insertion and skew check

# Read the settings
foreach name {CLOCK_CHECK_REPORT CLOCK_CHECK_CORNER CLOCK_MAX_INSERTION_PS CLOCK_MAX_SKEW_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set report_file $::env(CLOCK_CHECK_REPORT)
set corner $::env(CLOCK_CHECK_CORNER)
set max_insertion $::env(CLOCK_MAX_INSERTION_PS)
set max_skew $::env(CLOCK_MAX_SKEW_PS)
set clock_name clk
set measure [expr {![info exists ::env(CLOCK_CHECK_MEASURE)] || $::env(CLOCK_CHECK_MEASURE)}]

# Measure the arrivals on the layout
# Every flop and SRAM clock pin is a sink, and clock gates, which pass the
# clock on, are not. Arrivals count from the clock pin, with the constraints'
# derates on cells and wires, so the late arrival holds the 5% late derate.
if {$measure} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
  read_def $::env(CLOCK_CHECK_DEF)
  read_spef $::env(CLOCK_CHECK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_CHECK_SDC)
  set_propagated_clock [all_clocks]
  report_worst_slack -max

  proc arrival {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      return ""
    }
    sta::time_sta_ui [$path arrival]
  }
  set port [sta::find_pin $clock_name]
  set port_early [arrival $port min]
  set port_late [arrival $port max]
  puts [format "Clock check: the clock pin's own arrival, %.1f ps early and %.1f ps late, is counted out" \
    $port_early $port_late]

  set out [open $report_file w]
  puts $out "# corner\tsink\tkind\tearly_ps\tlate_ps"
  set sink_count 0
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    set inst [$pin instance]
    if {[string match ICG* [get_property $inst ref_name]]} {
      continue
    }
    set kind [expr {[get_property $inst is_memory] || [get_property $inst is_macro] ? "macro" : "flop"}]
    set early [arrival $pin min]
    set late [arrival $pin max]
    if {$early eq "" || $late eq ""} {
      puts $out "$corner\t[get_full_name $pin]\t$kind\tnone\tnone"
    } else {
      puts $out [format "%s\t%s\t%s\t%.2f\t%.2f" $corner [get_full_name $pin] $kind \
        [expr {$early - $port_early}] [expr {$late - $port_late}]]
    }
    incr sink_count
  }
  close $out
  puts "Clock check: $sink_count sinks of $clock_name at $corner written to $report_file"
}

# Judge the report
# Insertion is the latest late arrival, and skew the spread of the late
# arrivals over all sinks, flops and SRAMs together.
if {![file exists $report_file]} {
  puts "FAIL: no report $report_file"
  exit 1
}
set input [open $report_file r]
set latest -1e9
set earliest 1e9
set counts {flop 0 macro 0}
set failures 0
set line_number 0
while {[gets $input line] >= 0} {
  incr line_number
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 5 || [lindex $fields 0] ne $corner || [lindex $fields 2] ni {flop macro}
      || ![string is double -strict [lindex $fields 3]] || ![string is double -strict [lindex $fields 4]]} {
    puts "FAIL: line $line_number of $report_file is not understood: $line"
    incr failures
    continue
  }
  lassign $fields row_corner sink kind early late
  dict incr counts $kind
  if {$late > $latest} {
    set latest $late
    set latest_sink $sink
  }
  if {$late < $earliest} {
    set earliest $late
    set earliest_sink $sink
  }
}
close $input
if {[dict get $counts flop] == 0 || [dict get $counts macro] == 0} {
  puts "FAIL: the report holds [dict get $counts flop] flops and [dict get $counts macro] SRAMs"
  exit 1
}
set skew [expr {$latest - $earliest}]
puts [format "Clock check at %s: %d flops, %d SRAMs" $corner [dict get $counts flop] [dict get $counts macro]]
puts [format "  insertion %.1f ps at %s (limit %.1f)" $latest $latest_sink $max_insertion]
puts [format "  earliest %.1f ps at %s" $earliest $earliest_sink]
puts [format "  skew %.1f ps (limit %.1f)" $skew $max_skew]
if {$latest > $max_insertion} {
  puts "FAIL: insertion $latest ps is over $max_insertion ps"
  incr failures
}
if {$skew > $max_skew} {
  puts [format "FAIL: skew %.1f ps is over %.1f ps" $skew $max_skew]
  incr failures
}
if {$failures > 0} {
  exit 1
}
puts "PASS: clock insertion and skew at $corner"
