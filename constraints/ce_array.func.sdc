# Array functional mode

set clk_period 941
set hclk_period 2000
set hclk_setup_uncertainty 60

# Hold scan and test mode off, as the functional mode defines them
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ce_array.common.sdc]
