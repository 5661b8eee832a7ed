# Node ECO constraints for layout

# Leave scan_en free, so that shift paths get hold repair.
set clock_period 941

# Give the chain input its whole budget, because the saturating adder takes the reserve that the frozen node kept
set chain_reserve 0

source [file join [file dirname [info script]] ce_node.common.sdc]
