# Node constraints for the timing views

# Write the views at the functional period and without port drivers, because the top's own drivers and clock trunk stand in for them.
set clock_period 941
set timing_view 1

source [file join [file dirname [info script]] ce_node.common.sdc]

# Hold guard band of the views at the data inputs, in ps
# A view models each input pin as a lumped capacitance, so the top times the
# driver of a node input without the resistance of the node's own wire behind
# the pin, and finds that driver slower than it is. Against flat timing on
# the layouts of release 1.1, that made the views' hold slack at FF up to
# 6.5 ps kinder at the broadcast slot inputs, and at no other input more than
# 2.2 ps. flow/abstract.tcl adds this band to every hold check of the inputs
# but the clock.
set view_hold_guard 7
