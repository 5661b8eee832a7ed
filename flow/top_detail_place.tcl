# Array repair and detailed placement

source flow/common.tcl
load_checkpoint 3_3_spares

# Repair slew, load and fan-out
# This also builds the trees of scan_en and of the chain ends.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Route the scan enable's branches to the nodes on upper metal
# Each runs some 300 um from the south edge to the middle of a node's edge,
# and the node's own tree takes half of the cycle at its pin, so these few
# nets get the low resistance of the top layers. The branch is followed from
# each node's pin back through the buffers that repair put on it.
set block [ord::get_db_block]
set branches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(NODE_MACRO)} {
    continue
  }
  set net [[$inst findITerm $::env(SCAN_ENABLE_PORT)] getNet]
  while {$net ne "NULL" && [lsearch -exact $branches [$net getName]] < 0} {
    lappend branches [$net getName]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[llength [$net getBTerms]] > 0 || $driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
puts "Repair: [llength $branches] nets of the scan enable's node branches on $::env(SCAN_ENABLE_LAYERS)"
source $::env(LAYOUT_TOOL_HOOKS)
keep_nets_on_layers $::env(SCAN_ENABLE_LAYERS) [get_nets $branches]

# Repair setup on the spine's long wires
# Repair for slew alone leaves nets that run along the spine on chains of weak
# repeaters, so the top also buffers and sizes its late paths here.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Legalize
detailed_placement
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
save_checkpoint 3_4_place
write_verilog $results/3_4_place.v
