# Abstract and timing view

source flow/common.tcl

# Load the node at one corner
# Each corner runs in a session of its own, since with several corners loaded
# every view takes the slow corner's clock-to-output. The views' constraints
# carry no input driver, which would else be counted into every arc.
set corner $::env(ABSTRACT_CORNER)
read_libraries $corner
read_db $results/$::env(ABSTRACT_CHECKPOINT).odb

# Time a placed node on estimated wires, a routed one on its tree and extraction
if {$::env(ABSTRACT_PARASITICS) eq "none"} {
  read_sdc $::env(ABSTRACT_SDC_FILE)
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
} else {
  read_spef $::env(ABSTRACT_PARASITICS)
  set ::clock_tree_built 1
  read_sdc $::env(ABSTRACT_SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Write the timing view
set folder $::env(ABSTRACT_DIR)
set view $::env(DESIGN_NAME)_$corner
write_timing_model -library_name $view $folder/$view.lib

# Write the mean register clock arrival behind the clock pin
# The node's port budgets count from it, so a top that holds the node to its
# minimum input delay needs it. Only the routed node's tree gives it.
if {$::env(ABSTRACT_PARASITICS) ne "none"} {
  set clock_file [open $folder/${view}_clock.tcl w]
  puts $clock_file "# Mean register clock arrival behind the clock pin at $corner, in ps, written by flow/abstract.tcl"
  puts $clock_file "set node_register_arrival($corner) [format %.1f [mean_clock_arrival clk]]"
  close $clock_file
}

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$::env(DESIGN_NAME).lef
}
