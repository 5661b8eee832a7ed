# Array timing ECO on the routed wires

source flow/common.tcl
source flow/corners.tcl
load_corners 5_2_route
set_routing_layers -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Time the extracted wires at both corners
# The routing stage's extraction is read back: extraction alone leaves the
# timer on placement estimates until its SPEF is read.
read_spef $results/5_2_route.spef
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
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1

# Go on routing while violations are left
# The router stops once its count falls too slowly, and a further call goes on
# from the wires that it left. Unrouting the nets of a violation instead moved
# it to their neighbours at the crowded AHB-Lite pins.
set drc_report $reports/eco_route_drc.rpt
for {set round 1} {$round <= $::env(ECO_REROUTE_ROUNDS) && [file size $drc_report] > 0} {incr round} {
  puts "ECO: routing round $round on the leftover violations"
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
}

# Save before extraction, which drops the router's patches
save_checkpoint 5_3_eco

# Time the extracted wires again
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_3_eco.spef
read_spef $results/5_3_eco.spef
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
