# Two-corner session

# Load a checkpoint at the slow and the fast corner
# Repair then sees setup at the slow corner and hold at both in one session.
# The SRAMs have one typical view, which serves both corners under the
# constraints' 10% derate.
proc load_corners {name} {
  define_corners slow fast
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach corner {slow fast} {
    set cells $::env([string toupper $corner]_LIB_FILES)
    foreach lib [concat $cells $::env(ADDITIONAL_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use $::env(DONT_USE_CELLS)
  read_db $::results/$name.odb
  source $::env(SET_RC_TCL)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Read the constraints against the built clock tree
# Port delays then count from the registers' mean clock arrival, so the
# wires are estimated or extracted first.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
