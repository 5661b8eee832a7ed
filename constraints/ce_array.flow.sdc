# Array constraints for synthesis and layout

# Leave scan_en and test_mode free, so that shift paths behind the clock gates are timed and get hold repair.
set clk_period 941
set hclk_period 2000
set hclk_setup_uncertainty 60

source [file join [file dirname [info script]] ce_array.common.sdc]
