# Placement report

source flow/common.tcl
load_checkpoint 3_4_place
estimate_parasitics -placement

# Fail on gaps in the constraints
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $reports/place_check_setup.rpt
if {[file size $reports/place_check_setup.rpt] > 0} {
  error "Placement report: the constraints leave gaps, see place_check_setup.rpt"
}

# Group the paths by where they start and end
set macros [get_cells -filter "is_memory == 1 || is_macro == 1"]
set registers [all_registers]
group_path -name in2reg -from [all_inputs] -to $registers
group_path -name reg2out -from $registers -to [all_outputs]
group_path -name in2out -from [all_inputs] -to [all_outputs]
if {[llength $macros] > 0} {
  group_path -name reg2macro -from $registers -to $macros
  group_path -name macro2reg -from $macros -to $registers
}
group_path -name reg2reg -from $registers -to $registers

# Report setup at the slow corner
report_checks -path_delay max -group_path_count 1 -format end > $reports/place_groups.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} \
  -digits 1 > $reports/place_paths.rpt
report_wns -max > $reports/place_wns.rpt
report_tns -max >> $reports/place_wns.rpt
report_worst_slack -max >> $reports/place_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt

# Judge congestion from a global route
global_route -verbose -allow_congestion -congestion_report_file $reports/place_congestion.rpt
