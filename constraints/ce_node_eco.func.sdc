# Node ECO functional mode

set clock_period 941

# Hold the scan enable low, as the functional mode defines it
set_case_analysis 0 [get_ports scan_en]

# Give the chain input its whole budget, because the saturating adder takes the reserve that the frozen node kept
set chain_reserve 0

source [file join [file dirname [info script]] ce_node.common.sdc]
