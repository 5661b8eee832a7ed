# Node ECO netlist

source flow/common.tcl
source flow/corners.tcl
source flow/eco_node.tcl
load_corners 7_0_frozen_route
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the frozen node on its extracted wires
read_spef $results/7_0_frozen_route.spef
read_tree_constraints
file delete $reports/eco_paths.rpt
report_eco_paths "frozen node" $reports/eco_paths.rpt
report_worst_slack -max
report_worst_slack -min

# Read the patched synthesis
lassign [read_gate_netlist $::env(ECO_NETLIST)] new_cells new_input_list
set new_inputs [dict create]
foreach name $new_input_list {
  dict set new_inputs $name 1
}
puts "ECO: [dict size $new_cells] cells and [dict size $new_inputs] input bits in $::env(ECO_NETLIST)"

# Find the changed registers in both netlists
set targets {}
dict for {name cell} $new_cells {
  foreach pattern $::env(ECO_REGISTERS) {
    if {[string match $pattern $name]} {
      if {[$block findInst $name] eq "NULL"} {
        error "ECO: register $name of the patched synthesis is not in the layout"
      }
      lappend targets $name
      break
    }
  }
}
if {[llength $targets] == 0} {
  error "ECO: no register matches ECO_REGISTERS"
}
puts "ECO: [llength $targets] changed registers"

# Index the patched netlist's drivers
set driver [dict create]
dict for {name cell} $new_cells {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "ECO: no master [dict get $cell master] for $name"
  }
  dict for {pin net} [dict get $cell pins] {
    if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
      dict set driver $net [list $name $pin]
    }
  }
}

# Trace the new cones back to registers, macros and input ports
# Each boundary net of the patched netlist is mapped to the layout's net at
# the same register pin or port, behind the port buffer.
set cone [dict create]
set boundary [dict create]
set queue {}
foreach target $targets {
  lappend queue [dict get $new_cells $target pins D]
}
set seen [dict create]
while {[llength $queue] > 0} {
  set net [lindex $queue end]
  set queue [lreplace $queue end end]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  if {[dict exists $new_inputs $net]} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "ECO: input $net is not a connected port of the layout"
    }
    dict set boundary $net [net_behind_buffers [$bterm getNet]]
    continue
  }
  if {![dict exists $driver $net]} {
    error "ECO: net $net of the patched synthesis has no driver"
  }
  lassign [dict get $driver $net] cell pin
  set master [$db findMaster [dict get $new_cells $cell master]]
  if {[is_cone_boundary $master]} {
    set inst [$block findInst $cell]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      error "ECO: boundary pin $cell/$pin of the patched synthesis is not connected in the layout"
    }
    dict set boundary $net [net_behind_buffers [[$inst findITerm $pin] getNet]]
    continue
  }
  dict set cone $cell 1
  dict for {pin net} [dict get $new_cells $cell pins] {
    if {[[$master findMTerm $pin] getIoType] eq "INPUT"} {
      lappend queue $net
    }
  }
}
puts "ECO: [dict size $cone] cells in the new cones, [dict size $boundary] boundary nets"

# Collect the old cones in the layout
# They run back from the changed registers' D pins to registers, macros and
# port buffers. Only those that feed nothing else once the D pins are moved
# are removed.
set old_cone [dict create]
set queue {}
foreach target $targets {
  lappend queue [[[$block findInst $target] findITerm D] getNet]
}
set seen [dict create]
while {[llength $queue] > 0} {
  set net [lindex $queue end]
  set queue [lreplace $queue end end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]] || [llength [$net getBTerms]] > 0} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_cone_boundary [$inst getMaster]] || [$inst isDoNotTouch]} {
      continue
    }
    dict set old_cone [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend queue [$input getNet]
      }
    }
  }
}
puts "ECO: [dict size $old_cone] cells in the old cones"

# Place each new cell where its nets pull it
# Boundary drivers and changed registers are fixed points. Each cell moves
# to the mean of its nets' other pins, over rounds, which settles the cone
# between its registers.
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set fixed [dict create]
dict for {net layout_net} $boundary {
  foreach iterm [$layout_net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend fixed $net [inst_center [$iterm getInst]]
    }
  }
  foreach bterm [$layout_net getBTerms] {
    set box [$bterm getBBox]
    dict lappend fixed $net [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
}
foreach target $targets {
  dict lappend fixed [dict get $new_cells $target pins D] [inst_center [$block findInst $target]]
}
set net_cells [dict create]
dict for {cell _} $cone {
  dict for {pin net} [dict get $new_cells $cell pins] {
    dict lappend net_cells $net $cell
  }
}
set position [dict create]
set sum_x 0.0
set sum_y 0.0
foreach target $targets {
  lassign [inst_center [$block findInst $target]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set middle [list [expr {$sum_x / [llength $targets]}] [expr {$sum_y / [llength $targets]}]]
dict for {cell _} $cone {
  dict set position $cell $middle
}
for {set round 0} {$round < 40} {incr round} {
  set next [dict create]
  dict for {cell _} $cone {
    set x 0.0
    set y 0.0
    set weight 0.0
    dict for {pin net} [dict get $new_cells $cell pins] {
      set points {}
      if {[dict exists $fixed $net]} {
        set points [dict get $fixed $net]
      }
      foreach other [dict get $net_cells $net] {
        if {$other ne $cell} {
          lappend points [dict get $position $other]
        }
      }
      if {[llength $points] == 0} {
        continue
      }
      set share [expr {1.0 / [llength $points]}]
      foreach point $points {
        set x [expr {$x + $share * [lindex $point 0]}]
        set y [expr {$y + $share * [lindex $point 1]}]
      }
      set weight [expr {$weight + 1.0}]
    }
    if {$weight > 0} {
      dict set next $cell [list [expr {$x / $weight}] [expr {$y / $weight}]]
    } else {
      dict set next $cell [dict get $position $cell]
    }
  }
  set position $next
}

# Note the free spare cells by master
set spares [dict create]
foreach inst [$block getInsts] {
  if {[string match $::env(ECO_SPARE_PATTERN) [$inst getName]] && [$inst isDoNotTouch]} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}

# Open the incremental route before the edits, so that it follows them
set_routing_layers -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

# Make the new cells, taking a free spare of the same master within reach
set cell_log [open $reports/eco_cells.tsv w]
puts $cell_log "# change\tcell\tmaster\tnetlist_cell"
set radius [expr {$::env(ECO_SPARE_RADIUS) * $dbu}]
set layout_cell [dict create]
set new_insts {}
set new_names [dict create]
set spares_used 0
set core [$block getCoreArea]
dict for {cell _} $cone {
  set master_name [dict get $new_cells $cell master]
  lassign [dict get $position $cell] x y
  set best ""
  set best_distance $radius
  if {[dict exists $spares $master_name]} {
    foreach spare [dict get $spares $master_name] {
      lassign [inst_center $spare] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance <= $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
  }
  if {$best ne ""} {
    dict set spares $master_name [lsearch -all -inline -not -exact [dict get $spares $master_name] $best]
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
      }
    }
    set inst $best
    incr spares_used
    puts $cell_log "spare\t[$inst getName]\t$master_name\t$cell"
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "eco_[string trim $cell _]"]
    set master [$inst getMaster]
    set left [expr {max([$core xMin], min([$core xMax] - [$master getWidth], int($x - [$master getWidth] / 2)))}]
    set bottom [expr {max([$core yMin], min([$core yMax] - [$master getHeight], int($y - [$master getHeight] / 2)))}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
    dict set new_names [$inst getName] 1
    puts $cell_log "added\t[$inst getName]\t$master_name\t$cell"
  }
  dict set layout_cell $cell $inst
}

# Wire the new cones
set layout_net [dict create]
proc eco_net {net} {
  global boundary layout_net block
  if {[dict exists $boundary $net]} {
    return [dict get $boundary $net]
  }
  if {![dict exists $layout_net $net]} {
    dict set layout_net $net [odb::dbNet_create $block "eco_net_[string trim $net _]"]
  }
  return [dict get $layout_net $net]
}
dict for {cell inst} $layout_cell {
  dict for {pin net} [dict get $new_cells $cell pins] {
    [$inst findITerm $pin] connect [eco_net $net]
  }
}
set changed_nets [dict create]
foreach target $targets {
  set iterm [[$block findInst $target] findITerm D]
  $iterm disconnect
  set net [eco_net [dict get $new_cells $target pins D]]
  $iterm connect $net
  dict set changed_nets [$net getName] $net
}
global_connect

# Sweep the old cones' cells that drive nothing now
set removed 0
set changed 1
while {$changed} {
  set changed 0
  dict for {name _} $old_cone {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] > 0} {
        set used 1
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set used 1
        }
      }
    }
    if {$used} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend inputs $net
      }
    }
    puts $cell_log "removed\t$name\t[[$inst getMaster] getName]\t"
    odb::dbInst_destroy $inst
    incr removed
    set changed 1
    foreach net $inputs {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset changed_nets [$net getName]
        odb::dbNet_destroy $net
      } else {
        dict set changed_nets [$net getName] $net
      }
    }
  }
}
close $cell_log
puts "ECO: [llength $new_insts] cells added, $spares_used spare cells used, $removed cells removed"

# Legalize the new cells with every other cell held in place
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Unroute the nets whose pins changed and route them on the gcell grid
set touched [unroute_cell_nets [concat $new_insts [dict values $layout_cell]]]
dict for {name net} $changed_nets {
  if {$name ni $touched} {
    unroute_net $net
    lappend touched $name
  }
}
set net_file [open $reports/eco_nets.txt w]
puts $net_file [join [lsort $touched] "\n"]
close $net_file
puts "ECO: [llength $touched] nets unrouted"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Save
save_checkpoint 7_1_eco_netlist

# Time the new cones on global routes
estimate_parasitics -global_routing
report_eco_paths "new cones on global routes" $reports/eco_paths.rpt
report_worst_slack -max
report_worst_slack -min
