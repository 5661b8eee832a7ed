# Flat array for timing
#
# With FLAT_NODE_VIEW set, the nodes are read by that timing view instead of
# their netlist and SPEF, as the top's own sign-off reads them, so that the
# two analyses can be compared on the same top netlist, SPEF and constraints.

# Check the settings
set views [expr {[info exists ::env(FLAT_NODE_VIEW)] && [string trim $::env(FLAT_NODE_VIEW)] ne ""}]
set needed {FLAT_CORNER FLAT_LIBS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_NODE_INSTANCES FLAT_SDC}
set files {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SDC}
if {$views} {
  lappend files FLAT_NODE_VIEW
} else {
  lappend needed FLAT_NODE_NETLIST FLAT_NODE_SPEF FLAT_NODE_SRAMS
  lappend files FLAT_NODE_NETLIST FLAT_NODE_SPEF
}
foreach name $needed {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach name $files {
  if {![file readable $::env($name)]} {
    puts "FAIL: $name $::env($name) can't be read"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)

# Read the cells, both netlists and the parasitics of every copy
# The node's own netlist stands in for its timing view, so no Liberty of the
# node is read, and each copy takes the node's SPEF under its instance path.
# With FLAT_NODE_VIEW, the view is read instead and the top's SPEF alone.
# No LEF is read, so that the netlists keep their hierarchy, and fill and tap
# cells, which have no Liberty, stay empty.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
if {$views} {
  read_liberty $::env(FLAT_NODE_VIEW)
} else {
  read_verilog $::env(FLAT_NODE_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ce_array
foreach instance $::env(FLAT_NODE_INSTANCES) {
  if {[get_cells -quiet $instance] eq ""} {
    puts "FAIL: no node instance $instance"
    exit 1
  }
  if {[get_property [get_cells $instance] is_hierarchical] != !$views} {
    puts "FAIL: $instance is not linked to the node's [expr {$views ? {timing view} : {netlist}}]"
    exit 1
  }
}
puts "Flat timing: reading $::env(FLAT_TOP_SPEF)"
read_spef $::env(FLAT_TOP_SPEF)
if {!$views} {
  foreach instance $::env(FLAT_NODE_INSTANCES) {
    puts "Flat timing: reading $::env(FLAT_NODE_SPEF) for $instance"
    read_spef -path $instance $::env(FLAT_NODE_SPEF)
  }
}

# Count the port budgets from the top's own registers
# The array's constraints count port delays from the mean clock arrival at
# its registers. The top's sign-off and the hand-off constraints see the nodes
# as macros, so their mean is that of the top's own registers. Flat timing
# sees the 28,952 registers of the four nodes as well, whose mean came 21 ps
# later than the spine's in release 1.1, and would count every port budget
# from another reference. The constraints call this procedure instead of the
# sign-off's when it exists: it takes the same mean, midway between early and
# late arrival at the rising-edge registers outside the node copies, clock
# gates and macros apart, and returns the register nearest to it.
proc flat_port_reference {clock} {
  set_propagated_clock [all_clocks]
  set clock [lindex [get_clocks $clock] 0]
  set name [get_name $clock]
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set inside 0
    foreach instance $::env(FLAT_NODE_INSTANCES) {
      if {[string match $instance/* [get_full_name $cell]]} {
        set inside 1
        break
      }
    }
    if {$inside || [get_property $cell is_macro]} {
      continue
    }
    set clock_out 0
    foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set clock_out 1
      }
    }
    if {$clock_out} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {[regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late]
        && [string is double -strict $early] && [string is double -strict $late]} {
      dict set times [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  if {[dict size $times] == 0} {
    error "no register of the top on $name"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  set best ""
  foreach pin [lsort [dict keys $times]] {
    set gap [expr {abs([dict get $times $pin] - $mean)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $pin
      set best_gap $gap
    }
  }
  puts [format "Flat timing: %s counts port budgets from %s, %.1f ps, the mean of %d registers of the top" \
    $name $best [dict get $times $best] [dict size $times]]
  list -clock $name -reference_pin [get_pins $best]
}

# Read the constraints against the built trees
# The node's SRAMs get the same 10% derate as in the node's constraints,
# because their only timing view is typical.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
if {!$views} {
  set node_srams [get_lib_cells [lmap name $::env(FLAT_NODE_SRAMS) {string cat */ $name}]]
  set_timing_derate -early -cell_delay 0.90 $node_srams
  set_timing_derate -late -cell_delay 1.10 $node_srams
}
set_propagated_clock [all_clocks]

# Refuse driven nets without parasitics
# Outputs that drive nothing, such as an adder's unused carry, have no net
# in the SPEF and are passed over.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  puts "FAIL: the parasitic annotation report is not understood"
  exit 1
}
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    puts "FAIL: unannotated driver $name is not found"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing $name
  }
}
puts "Flat timing: [llength $missing] driven nets without parasitics, $listed unannotated drivers in all"
if {[llength $missing] > 0} {
  puts "FAIL: no parasitics on the nets of [lrange $missing 0 9]"
  exit 1
}
