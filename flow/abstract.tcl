# Abstract and timing view

source flow/common.tcl

# Load the placed node at one corner
# Each corner runs in a session of its own, since with several corners loaded
# every view takes the slow corner's clock-to-output. The views' constraints
# carry no input driver, which would else be counted into every arc.
set corner $::env(ABSTRACT_CORNER)
read_libraries $corner
read_db $results/3_4_place.odb
read_sdc $::env(ABSTRACT_SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# Write the timing view
set view $::env(DESIGN_NAME)_$corner
write_timing_model -library_name $view $results/$view.lib

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$::env(DESIGN_NAME).lef
}
