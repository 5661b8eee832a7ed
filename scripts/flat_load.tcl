# Flat array for timing

# Check the settings
foreach name {FLAT_CORNER FLAT_LIBS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_NODE_NETLIST FLAT_NODE_SPEF
              FLAT_NODE_INSTANCES FLAT_NODE_SRAMS FLAT_SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_NODE_NETLIST FLAT_NODE_SPEF FLAT_SDC} {
  if {![file readable $::env($name)]} {
    puts "FAIL: $name $::env($name) can't be read"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)

# Read the cells, both netlists and the parasitics of every copy
# The node's own netlist stands in for its timing view, so no Liberty of the
# node is read, and each copy takes the node's SPEF under its instance path.
# No LEF is read, so that the netlists keep their hierarchy, and fill and tap
# cells, which have no Liberty, stay empty.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_NODE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ce_array
foreach instance $::env(FLAT_NODE_INSTANCES) {
  if {[get_cells -quiet $instance] eq ""} {
    puts "FAIL: no node instance $instance"
    exit 1
  }
  if {[get_property [get_cells $instance] is_hierarchical] != 1} {
    puts "FAIL: $instance is not linked to the node's netlist"
    exit 1
  }
}
puts "Flat timing: reading $::env(FLAT_TOP_SPEF)"
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_NODE_INSTANCES) {
  puts "Flat timing: reading $::env(FLAT_NODE_SPEF) for $instance"
  read_spef -path $instance $::env(FLAT_NODE_SPEF)
}

# Read the constraints against the built trees
# The node's SRAMs get the same 10% derate as in the node's constraints,
# because their only timing view is typical.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set node_srams [get_lib_cells [lmap name $::env(FLAT_NODE_SRAMS) {string cat */ $name}]]
set_timing_derate -early -cell_delay 0.90 $node_srams
set_timing_derate -late -cell_delay 1.10 $node_srams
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
