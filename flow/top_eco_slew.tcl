# Array slew ECO on the routed wires, after the timing ECO's rounds
#
# Each timing ECO round reroutes the nets that it changed, and that reroute can
# lengthen a net that no repair saw: in the first layout with two rounds, the
# second round's reroute took a net from 19 to 35 fF and left one pin over its
# slew limit, and a third round's reroute left four others. This stage moves
# no cell and no wire: it swaps the driver of each pin over its slew limit to
# the low-threshold cell of the same footprint, which drives harder from the
# same pins, and checks the limits again.

source flow/common.tcl
source flow/corners.tcl
source flow/electrical_check.tcl
load_corners $::env(ECO_INPUT)
read_spef $results/$::env(ECO_INPUT).spef
read_tree_constraints
report_worst_slack -max
report_worst_slack -min
check_electrical 0

# The pins over their slew limit, from the timer's report
with_output_to_variable text {report_check_types -max_slew -violators}
set over {}
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    lappend over $name
  }
}

# Swap each driver to its low-threshold cell
set swapped {}
foreach name $over {
  set pin [get_pins $name]
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
  } else {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output && is_hierarchical == 0"]
  }
  if {[llength $driver] != 1} {
    puts "ECO: $name has no cell driver to swap"
    continue
  }
  set inst [get_cells -of_objects $driver]
  set master [get_property $inst ref_name]
  if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster] || [llength [get_lib_cells -quiet */$faster]] == 0} {
    puts "ECO: $name is driven by [get_full_name $inst] ($master), which has no low-threshold cell to swap to"
    continue
  }
  if {[dict exists $swapped [get_full_name $inst]]} {
    continue
  }
  replace_cell $inst $faster
  dict set swapped [get_full_name $inst] 1
  puts "ECO: [get_full_name $inst] $master -> $faster for $name"
}
puts "ECO: [llength $over] pins over their slew limit, [dict size $swapped] drivers swapped"

save_checkpoint $::env(ECO_OUTPUT)
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
check_electrical 0
