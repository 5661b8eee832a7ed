# Node constraints for synthesis and layout

# Leave scan_en free, so that shift paths behind the clock gates are timed and get hold repair.
set clock_period 941

source [file join [file dirname [info script]] ce_node.common.sdc]
