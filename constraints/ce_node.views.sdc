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

# Setup guard band of the views at the data inputs, in ps
# On the node of release 1.3 the views' setup constraint at the chain inputs
# came out up to 8.4 ps shorter than the node's own timing at the same clock
# and data slews (chain_in_data[270]: 178.0 ps in the view, 186.3 ps timed
# with the view's constraints), which made the views up to 8.0 ps kinder
# than flat timing there. The node of release 1.2 agreed within 0.1 ps.
# flow/abstract.tcl adds this band to every setup check of the inputs but the
# clock.
set view_setup_guard 5
