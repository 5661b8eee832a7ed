# Synthesis

set results $env(RESULTS_DIR)
set reports $env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count $env(NUM_CORES)

# Read libraries, slow corner first and macros last
foreach lib [concat $env(SLOW_LIB_FILES) $env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
set_dont_use $env(DONT_USE_CELLS)
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEF) $env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
flow_source $env(SET_RC_TCL)

# Keep every register of the source, as stored
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top $env(DESIGN_NAME) {*}$env(VERILOG_FILES)
read_sdc -read_dir $env(SDC_DIRS) $env(SDC_FILE)

# Time ports from the registers' clock and keep a margin for layout
# The flow's port delays count from the mean clock arrival at the registers,
# so inputs must not be credited with the depth of a tree still to be built.
set_clock_latency 0 [all_clocks]
set_layout_estimate -figures [list derate $env(SYNTH_DERATE_MARGIN)]

# Build the netlist, like an earlier build where one is given
set like {}
if {[info exists env(SYNTH_LIKE)] && $env(SYNTH_LIKE) ne ""} {
  set like [list -like $env(SYNTH_LIKE)]
}
synthesize -effort $env(SYNTH_EFFORT) {*}$like -stages $results/1_synth_stages

# Report
report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_estimate -path_count 20 > $reports/synth_estimate.rpt
report_checks -path_count 20 -group_path_count 5 > $reports/synth_checks.rpt
write_register_record $results/1_synth_registers.tsv
report_choices > $results/1_synth_choices.txt

# Write
write_netlist $results/1_synth.v
