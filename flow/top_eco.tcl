# Array timing ECO on the routed wires
#
# The flow runs it twice: on the routed database (ECO_INPUT 5_2_route, output
# 5_3_eco), and again on the first round's result (5_3_eco to 5_4_eco). Each
# round's reroute moves some wires of nets that it did not change, and the
# second round repairs the paths that those moves made late.

source flow/common.tcl
source flow/corners.tcl
source flow/electrical_check.tcl
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
load_corners $eco_input
set_routing_layers -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Time the extracted wires at both corners
# The input's extraction is read back: extraction alone leaves the timer on
# placement estimates until its SPEF is read.
read_spef $results/$eco_input.spef
read_tree_constraints
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Note every cell's master and place before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair setup in the functional mode, and hold in both
# The flow's constraints leave the test controls free, so that shift paths get
# hold repair, but they then also time the shift paths into the clock gates
# and the nodes at the functional period, which no mode asks for. Setup is
# repaired with the test controls held off, as the functional mode holds them.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set test_controls [get_ports $::env(ECO_TEST_CONTROLS)]
set_case_analysis 0 $test_controls
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_TOOL_OPTIONS)
unset_case_analysis $test_controls
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_TOOL_OPTIONS)

# Delay the node inputs that arrive before the node's minimum input delay
# The views' hold checks at a node's pins allow for the slack inside the node,
# so they pass inputs that come earlier than the node's budget. Each such
# input is measured at FF from the node's mean register arrival, which is its
# clock pin's arrival and the arrival behind the pin that the node's views
# give, and gets a buffer before the pin. A net that feeds several nodes gets
# its buffer once, after its driver.
source $::env(NODE_CLOCK_FILE)
proc early_arrival {pin} {
  with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
  set times {}
  foreach {-> rise fall} [regexp -all -inline {\(clk \^\) r (\S+):\S+ f (\S+):\S+} $text] {
    foreach time [list $rise $fall] {
      if {[string is double -strict $time]} {
        lappend times $time
      }
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  tcl::mathfunc::min {*}$times
}
set short_pins {}
foreach node [get_cells -filter "ref_name == $::env(NODE_MACRO)"] {
  set node_clock [expr {[early_arrival [get_pins [get_full_name $node]/clk]] + $node_register_arrival(fast)}]
  foreach pin [get_pins [get_full_name $node]/*] {
    set name [get_property $pin lib_pin_name]
    if {[get_property $pin direction] ne "input" || $name eq "clk"} {
      continue
    }
    set budgeted 1
    foreach pattern $::env(FLAT_INPUT_UNBUDGETED) {
      if {[string match $pattern $name]} {
        set budgeted 0
      }
    }
    set arrival [early_arrival $pin]
    if {$budgeted && $arrival ne "" && $arrival - $node_clock < $::env(NODE_MIN_INPUT_DELAY_PS) + $::env(NODE_INPUT_DELAY_MARGIN_PS)} {
      lappend short_pins $pin
    }
  }
}
set delayed 0
set shared {}
foreach pin $short_pins {
  set net [get_nets -of_objects $pin]
  set node_loads [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]
  set node_loads [lsearch -all -inline -glob [lmap load $node_loads {get_full_name $load}] u_node*]
  if {[llength $node_loads] > 1} {
    dict set shared [get_full_name $net] 1
    continue
  }
  insert_buffer -buffer_cell $::env(NODE_INPUT_DELAY_CELL) -load_pins $pin -buffer_name node_input_delay -net_name node_input_delay
  incr delayed
}
foreach name [dict keys $shared] {
  insert_buffer -buffer_cell $::env(NODE_INPUT_DELAY_CELL) -net [get_nets $name] -buffer_name node_input_delay -net_name node_input_delay
  incr delayed
}
puts "ECO: [llength $short_pins] node inputs under the budget and its margin, $delayed delay buffers"

detailed_placement
check_placement -verbose

# Unroute every net of a cell that is new, resized or moved
# The router keeps the wires that it finds, so a net whose pins changed must
# lose its old wires to be routed again.
set touched {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets of changed cells unrouted"

# Route the changed nets again
# The global router's guides are updated for the changed nets alone: left to
# clear its overflow, it also moved the guides of nets around it, and the
# detailed router then rerouted those nets too. In the first trial layout with
# the delay cells, 29 nets that the round did not change grew by more than
# 3 fF, up to 23.8 fF, and setup fell from +23.9 to -46.8 ps; with the guides
# kept, 16 grew and setup came to +7.0 ps. The detailed router clears the
# overflow that is left, as it does after the routing stage's own global route.
global_route -end_incremental -allow_congestion -congestion_iterations 0 \
  -congestion_report_file $reports/${eco_output}_congestion.rpt
detailed_route -output_drc $reports/${eco_output}_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1

# Go on routing while violations are left
# The router stops once its count falls too slowly, and a further call goes on
# from the wires that it left. Unrouting the nets of a violation instead moved
# it to their neighbours at the crowded AHB-Lite pins.
set drc_report $reports/${eco_output}_route_drc.rpt
for {set round 1} {$round <= $::env(ECO_REROUTE_ROUNDS) && [file size $drc_report] > 0} {incr round} {
  puts "ECO: routing round $round on the leftover violations"
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
}

# Save before extraction, which drops the router's patches
save_checkpoint $eco_output

# Time the extracted wires again
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/$eco_output.spef
read_spef $results/$eco_output.spef
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Slew and capacitance limits on the extracted wires, which repair saw only
# before this round's reroute (the slew ECO after the rounds mends them)
check_electrical 0
