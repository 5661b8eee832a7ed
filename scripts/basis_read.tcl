# Basis reads into the multipliers: the worst setup at SS of each stage
#
# The known risks of the requirements name the basis reads into the multipliers
# as a critical path. In the node it runs in three register stages: a basis
# bank's read data into a lane's row registers, the row registers through the
# word selection into the operand registers, and the operand registers through
# the complex multiplier. This probe reports the worst setup path of each stage
# at the slow corner, on the level's extracted wires if it has them, with the
# flow's constraints. It measures only; it changes nothing.
#
# Usage: make ce_node-probe PROBE=scripts/basis_read.tcl [PROBE_CHECKPOINT=6_final]
# The table goes to BASIS_READ_REPORT, or to reports/basis_read_CHECKPOINT.txt.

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

# Read-data pins of the basis banks, found by the banks' master
if {![info exists ::env(BASIS_MACRO)]} {
  error "Basis read: BASIS_MACRO is not set"
}
set read_pins {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] ne $::env(BASIS_MACRO)} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output"} {
      lappend read_pins $pin
    }
  }
}
if {[llength $read_pins] == 0} {
  error "Basis read: no read pins of $::env(BASIS_MACRO) found"
}

# A lane's registers of one RTL name, among all cells
proc lane_registers {pattern} {
  set cells {}
  foreach inst [get_cells *] {
    if {[regexp "^g_lane\\\[\[0-9\]+\\\]\\.u_lane\\.$pattern" [get_full_name $inst]]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} {
    error "Basis read: no lane registers match $pattern"
  }
  return $cells
}
set row_cells [lane_registers {row_(even|odd)\[}]
set operand_cells [lane_registers {operand_(a|b)_(re|im)\[}]
set row_data {}
foreach inst $row_cells {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_register_clock]} {
      lappend row_data $pin
    }
  }
}

set report [expr {[info exists ::env(BASIS_READ_REPORT)] ? $::env(BASIS_READ_REPORT) : "$::reports/basis_read_$checkpoint.txt"}]
set out [open $report w]
puts $out "# Written by scripts/basis_read.tcl from $checkpoint ($parasitics wires): worst setup at slow, in ps"
puts $out [join {stage slack startpoint endpoint} "\t"]
foreach {stage from to} [list \
  "bank read data into the lane row registers" $read_pins $row_data \
  "row registers into the operand registers" $row_cells {} \
  "operand registers through the multiplier" $operand_cells {}] {
  set options [list -from $from]
  if {[llength $to] > 0} {
    lappend options -to $to
  }
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1 {*}$options]
  if {[llength $paths] == 0} {
    error "Basis read: no path for $stage"
  }
  set path [lindex $paths 0]
  set line [join [list $stage [format %.1f [expr {[get_property $path slack]}]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] "\t"]
  puts $out $line
  puts "Basis read: $line"
}
close $out
puts "Basis read: wrote $report"
