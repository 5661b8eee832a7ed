# Stage set-up

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count $::env(NUM_CORES)

# Read the technology, cells and macros at one corner
proc read_libraries {{corner slow}} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  set cells $::env([string toupper $corner]_LIB_FILES)
  foreach lib [concat $cells $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

# Load the checkpoint of an earlier stage with its constraints
proc load_checkpoint {name} {
  read_libraries
  read_db $::results/$name.odb
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Save a checkpoint and its DEF
proc save_checkpoint {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# Area of a master in square microns
proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
