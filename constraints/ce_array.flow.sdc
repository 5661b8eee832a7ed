# Array constraints for synthesis and layout

# Leave scan_en and test_mode free, so that shift paths behind the clock gates are timed and get hold repair.
set clk_period 941
set hclk_period 2000
set hclk_setup_uncertainty 60

source [file join [file dirname [info script]] ce_array.common.sdc]

# Bound the test controls by the shift period
# The functional mode holds scan_en and test_mode at 0 and the shift mode at 1,
# so neither times a path from them. They change only between shift bursts,
# which run at the 100 MHz shift clock, so their paths get one shift period,
# as a data input of the shift mode does, instead of a core period that no
# mode asks for. Hold stays timed, and the shift paths keep their hold repair.
set shift_period 10000
set_max_delay $shift_period -from $test_controls
