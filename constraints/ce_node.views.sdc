# Node constraints for the timing views

# Write the views at the functional period and without port drivers, because the top's own drivers and clock trunk stand in for them.
set clock_period 941
set timing_view 1

source [file join [file dirname [info script]] ce_node.common.sdc]
