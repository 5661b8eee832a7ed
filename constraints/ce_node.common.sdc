# Node constraints for every mode

# Core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10% each way, because their only timing view is typical
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drivers and loads
# Leave the drivers out of timing views, because the view would carry the clock driver's delay into every arc at the top.
if {![info exists timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 15 [all_outputs]

# Count port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Earliest input arrival from the spine and the neighbouring node
# The flat timing of release 1.0 at FF put the earliest arrival at any of these pins 50.2 ps after the node's
# mean clock arrival, and 30 ps keeps 20 ps of that for the top's layout and the views.
set min_input_delay 30

# Inputs from spine registers
# The spine's flop, a 74 um route and the skew take 175 ps, and the input delay adds half of the period's spare.
set from_spine [get_ports {rst_n node_index* pilot_valid pilot_sof pilot_data* bcast_* slot_* basis_ready}]
set_input_delay {*}$outside -max 480 $from_spine
set_input_delay {*}$outside -min $min_input_delay $from_spine

# Outputs to spine registers
# A repeater, the spine's setup and the skew take 115 ps, and the output delay adds half of the spare.
set to_spine [get_ports {pilot_ready basis_valid basis_index* basis_data*}]
set_output_delay {*}$outside -max 445 $to_spine
set_output_delay {*}$outside -min 0 $to_spine

# Chain hop across the spine
# Keep 80 ps of the input budget for the saturating adder of the late change, whose own constraints set chain_reserve to 0.
if {![info exists chain_reserve]} {
  set chain_reserve 80
}
set chain_in [get_ports {chain_in_valid chain_in_data*}]
set_input_delay {*}$outside -max [expr {335 + $chain_reserve}] $chain_in
set_input_delay {*}$outside -min $min_input_delay $chain_in
set chain_out [get_ports {chain_out_valid chain_out_data*}]
set_output_delay {*}$outside -max 660 $chain_out
set_output_delay {*}$outside -min 0 $chain_out

# Scan ports at a fifth of the period
set scan_budget [expr {0.2 * $clock_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
