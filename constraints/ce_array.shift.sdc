# Array scan shift mode

set clk_period 10000
set hclk_period 10000
set hclk_setup_uncertainty 28

# Hold scan and test mode on, as the shift mode defines them
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ce_array.common.sdc]
