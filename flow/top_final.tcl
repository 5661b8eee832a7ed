# Array fill and final database

source flow/common.tcl
source flow/corners.tcl
source flow/electrical_check.tcl
load_corners $::env(FINAL_INPUT)

# Fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Save the database, DEF and netlist before extraction
save_checkpoint 6_final
write_verilog $results/6_final.v

# Extract the routed wires and time them at both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
read_spef $results/6_final.spef
read_tree_constraints

# Report
report_design_area > $reports/final_area.rpt
report_worst_slack -max > $reports/final_wns.rpt
report_worst_slack -min >> $reports/final_wns.rpt
report_tns -max >> $reports/final_wns.rpt
report_tns -min >> $reports/final_wns.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_latency > $reports/final_clock.rpt
report_clock_skew -setup >> $reports/final_clock.rpt
report_clock_skew -hold >> $reports/final_clock.rpt
foreach file {final_area final_wns final_clock} {
  puts [string trim [read [open $reports/$file.rpt]]]
}

# No pin may be over its slew or capacitance limit on the final wires
check_electrical 1
