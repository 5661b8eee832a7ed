# Array constraints for every mode

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register file clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup $hclk_setup_uncertainty [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10% each way, because their only timing view is typical
# The node's memories are loaded only when both levels are timed flat.
set sram_cells [get_lib_cells -quiet {*/fakeram7_256x256 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 15 [all_outputs]

# Count port delays from the mean clock arrival at the registers
# Flat timing, which also sees the nodes' registers, gives its own procedure
# that takes the mean of the top's own registers, as the sign-off does.
source /opt/signoff/sdc.tcl
if {[llength [info commands flat_port_reference]] > 0} {
  set core [flat_port_reference clk]
  set fabric [flat_port_reference hclk]
} else {
  set core [at_mean_arrival clk]
  set fabric [at_mean_arrival hclk]
}

# Pilots from the FFT block
set pilot_in [get_ports {pilot_valid pilot_sof pilot_data*}]
set_input_delay {*}$core -max 376 $pilot_in
set_input_delay {*}$core -min 0 $pilot_in
set_output_delay {*}$core -max 376 [get_ports pilot_ready]
set_output_delay {*}$core -min 0 [get_ports pilot_ready]

# Basis rows to the beamforming-weight block
set basis_out [get_ports {basis_valid basis_antenna* basis_subband* basis_data*}]
set_output_delay {*}$core -max 518 $basis_out
set_output_delay {*}$core -min 0 $basis_out
set_input_delay {*}$core -max 518 [get_ports basis_ready]
set_input_delay {*}$core -min 0 [get_ports basis_ready]

# AHB-Lite slave
set ahb_in [get_ports {hresetn ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_burst* ahb_prot* ahb_ready ahb_wdata*}]
set ahb_out [get_ports {ahb_readyout ahb_resp ahb_rdata*}]
set_input_delay {*}$fabric -max 1000 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1000 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# Scan chains 0 to 18 on clk and 19 on hclk, each port at a fifth of its period
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core -max [expr {0.2 * $clk_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.2 * $clk_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max [expr {0.2 * $hclk_period}] [get_ports {scan_in[19]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric -max [expr {0.2 * $hclk_period}] [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[19]}]

# Test controls reach flops of both clocks
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max [expr {0.2 * $clk_period}] $test_controls
set_input_delay {*}$core -min 0 $test_controls
set_input_delay {*}$fabric -max [expr {0.2 * $hclk_period}] -add_delay $test_controls
set_input_delay {*}$fabric -min 0 -add_delay $test_controls

# Bound rst_n and drop its removal check, because it reaches only the reset synchronizers, whose release is timed in their own clock
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound the paths from hclk to clk to one core period and drop their hold checks, because the clocks are unrelated and each
# path ends in a two-flop synchronizer or in a copy of configuration registers that have held still for two hclk cycles.
# The configuration reset relies on this bound, since it comes 4 ns after enable falls.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Bound hresetn to its core synchronizer by one hclk period instead, because its input delay already takes 1 ns. The core
# then sees the reset within two core periods of the hclk edge that samples it, which the reset's minimum length covers.
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]

# Bound the paths from clk to hclk to one core period and drop their hold checks, because the clocks are unrelated and each
# path ends in a two-flop synchronizer
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
