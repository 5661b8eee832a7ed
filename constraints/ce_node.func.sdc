# Node functional mode

set clock_period 941

# Hold the scan enable low, as the functional mode defines it
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ce_node.common.sdc]
