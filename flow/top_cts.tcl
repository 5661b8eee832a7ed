# Array clock tree

source flow/common.tcl
source flow/corners.tcl
load_corners 3_4_place
read_sdc $::env(SDC_FILE)

# Take the layout tool's own settings, which the database keeps for later stages
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)] && $::env(LAYOUT_TOOL_SETTINGS) ne ""} {
  source $::env(LAYOUT_TOOL_SETTINGS)
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_port [$block findBTerm clk]

# Price clock wires on M5
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Find the spine between the node columns and the nodes' clock pins
set node_pins {}
set spine_west -1e9
set spine_east 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(NODE_MACRO)} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
  lappend node_pins [$inst findITerm clk]
}
if {[llength $node_pins] != 4} {
  error "Clock tree: [llength $node_pins] node clock pins, not 4"
}
set centre_x [expr {($spine_west + $spine_east) / 2.0 / $dbu}]
set centre_y [expr {[[$block getDieArea] yMax] / 2.0 / $dbu}]
puts [format "Clock tree: spine centre at (%.2f, %.2f)" $centre_x $centre_y]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Take the nodes and the P memory off the clock net
# The nodes get equal branches of the trunk. The P memory is hung on the
# spine's tree afterwards at its planned offset, because the builder would
# give it a macro tree of its own, clocked far ahead of the registers.
set clock_net [$clock_port getNet]
foreach iterm $node_pins {
  $iterm disconnect
}
source flow/macro_clock.tcl
set memory_pins [detach_sram_clocks]

# Gather the spine's sinks under one buffer at the spine's centre
insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net clk \
  -location [list $centre_x $centre_y] -buffer_name clk_spine_root -net_name clk_spine
set spine_root [[lindex [$clock_net getITerms] 0] getInst]
set_dont_touch [get_cells [$spine_root getName]]
puts "Clock tree: [llength [[[$spine_root findITerm Y] getNet] getITerms]] spine clock pins under [$spine_root getName]"

# Build the spine's tree and the fabric clock's tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$::env(CTS_TOOL_OPTIONS)
unset_dont_touch [get_cells [$spine_root getName]]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Clear the way from the clock pin to the spine's root
# The builder buffers the long wire from the pin, and the trunk below
# replaces those buffers.
set net [[$spine_root findITerm A] getNet]
[$spine_root findITerm A] disconnect
while {[llength [$net getBTerms]] == 0} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    error "Clock tree: [$net getName] has no driver"
  }
  set upstream [[$driver findITerm A] getNet]
  puts "Clock tree: removed [$driver getName] ([[$driver getMaster] getName]) between the clock pin and the spine"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  set net $upstream
}
if {[llength [$clock_net getITerms]] != 0} {
  error "Clock tree: the clock pin still drives [llength [$clock_net getITerms]] pins"
}

# Add one buffer of the trunk or a branch, with its output net
proc add_clock_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::trunk_nets [$output getName]
  return $output
}
set trunk_nets [list [$clock_net getName]]

# Run the trunk up the spine's centre line
# It enters the spine at its southwest corner and turns north on the centre
# line, with a repeater halfway to the centre.
set port_box [$clock_port getBBox]
set spine_entry_x [expr {$spine_west / double($dbu) + 2.0}]
set core_south [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set entry [add_clock_buffer clk_trunk_entry $::env(CTS_TRUNK_BUFFER) $spine_entry_x [expr {$core_south + 1.0}] $clock_net]
# The repeater keeps clear of the node pins' rows, where the branches run
# across the spine: standing on the south pair's row, its pins' vias pushed
# that branch round a 100 um detour.
set middle_y [expr {$centre_y / 2.0}]
foreach pin $node_pins {
  set pin_y [lindex [pin_centre $pin] 1]
  if {abs($middle_y - $pin_y) < $::env(CTS_TRUNK_CLEARANCE)} {
    set middle_y [expr {$pin_y - $::env(CTS_TRUNK_CLEARANCE)}]
  }
}
set middle [add_clock_buffer clk_trunk_middle $::env(CTS_TRUNK_BUFFER) $centre_x $middle_y $entry]
puts [format "Clock tree: trunk repeater at (%.2f, %.2f)" $centre_x $middle_y]
set centre [add_clock_buffer clk_trunk_centre $::env(CTS_TRUNK_BUFFER) $centre_x $centre_y $middle]

# Branch north and south to the node pairs
# Each branch buffer stands on the centre line level with its pair of node
# clock pins, so all four branches have the same length.
set ends_by_height [lsort -real -index 2 [lmap pin $node_pins {list $pin {*}[pin_centre $pin]}]]
set branches {}
foreach {side ends} [list south [lrange $ends_by_height 0 1] north [lrange $ends_by_height 2 3]] {
  set pin_y [lindex $ends 0 2]
  set branch [add_clock_buffer clk_branch_$side $::env(CTS_TRUNK_BUFFER) $centre_x $pin_y $centre]
  lappend branches [$block findInst clk_branch_$side]
  foreach end $ends {
    [lindex $end 0] connect $branch
    puts [format "Clock tree: %s on the %s branch, pin at (%.2f, %.2f)" \
      [[[lindex $end 0] getInst] getName] $side [lindex $end 1] [lindex $end 2]]
  }
}
[$spine_root findITerm A] connect $centre

# Route the trunk and the branches on the upper layers
source $::env(LAYOUT_TOOL_HOOKS)
keep_nets_on_layers $::env(CTS_TRUNK_LAYERS) [get_nets $trunk_nets]
puts "Clock tree: [llength $trunk_nets] trunk and branch nets on $::env(CTS_TRUNK_LAYERS)"

# Widen the trunk's long runs
# Wire resistance is about a third of the trunk's delay at minimum width; the
# wider rule cuts it on the three runs of some 110 um each up to the spine's
# centre and back out to the branch buffers. The clock pin's own net stays at
# minimum width, since the clock port's driver would else see the wider
# wire's capacitance, and so do the branches across the spine, which are
# short and share the node pins' rows with the buses between the nodes: wide,
# the south branch found no room there and ran a 100 um detour.
if {[info exists ::env(CTS_TRUNK_WIDTH)] && $::env(CTS_TRUNK_WIDTH) ne ""} {
  create_ndr -name clk_trunk -width $::env(CTS_TRUNK_WIDTH) -spacing $::env(CTS_TRUNK_SPACING)
  set wide_nets [lsearch -all -inline $trunk_nets clk_trunk_*_out]
  foreach name $wide_nets {
    assign_ndr -ndr clk_trunk -net $name
  }
  puts "Clock tree: [join $wide_nets {, }] at width $::env(CTS_TRUNK_WIDTH), spacing $::env(CTS_TRUNK_SPACING)"
}

# Read the nodes' mean register arrival behind the clock pin at slow
# The views' clock tree paths count the node's SRAMs, which are clocked ahead
# of its registers, so the mean that the node's own run wrote is taken.
source [file join [file dirname $::env(NODE_CLOCK_FILE)] $::env(NODE_MACRO)_slow_clock.tcl]

# Measure the clock arrival at a pin at one corner, midway between early and
# late, as the sign-off measures its mean register arrival
proc mid_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "Clock tree: no clock arrival at [get_full_name $pin] at $corner"
  }
  expr {($early + $late) / 2.0}
}
proc late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "Clock tree: no clock arrival at [get_full_name $pin]"
  }
  sta::time_sta_ui [$path arrival]
}

# Mean register arrival of the spine and of the nodes at slow
# Both are midway between early and late: the nodes' is the clock pin's
# arrival with the node's mean register arrival behind it.
proc arrivals {} {
  set spine_sum 0.0
  set spine_count 0
  set node_sum 0.0
  foreach iterm $::node_pins {
    set pin [get_pins [[$iterm getInst] getName]/clk]
    set node_sum [expr {$node_sum + [mid_arrival $pin slow] + $::node_register_arrival(slow)}]
  }
  foreach pin [all_registers -clock_pins -clock clk] {
    set ref [get_property [$pin instance] ref_name]
    if {[string match ICG* $ref] || $ref eq $::env(NODE_MACRO)} {
      continue
    }
    set spine_sum [expr {$spine_sum + [mid_arrival $pin slow]}]
    incr spine_count
  }
  list [expr {$spine_sum / $spine_count}] [expr {$node_sum / 4.0}]
}

# Worst slack of the paths that cross between the spine and the nodes
# Inputs of a node come from the spine's registers and outputs go to them.
# The chain pins join two nodes through the spine's adder, so the offset
# between spine and nodes leaves their paths alone, and the scan pins, the
# clock and the node index are left out too. Returns the worst setup slack
# into the nodes and out of them, and the worst hold slack likewise.
proc crossing_slack {} {
  set worst [dict create setup_in 1e9 setup_out 1e9 hold_in 1e9 hold_out 1e9]
  foreach iterm $::node_pins {
    foreach pin [get_pins [[$iterm getInst] getName]/*] {
      set name [get_property $pin lib_pin_name]
      set skip 0
      foreach pattern $::env(CTS_CROSSING_EXCLUDED) {
        if {[string match $pattern $name]} {
          set skip 1
        }
      }
      if {$skip} {
        continue
      }
      set side [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
      foreach {check property} {setup slack_max hold slack_min} {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && $slack < [dict get $worst ${check}_$side]} {
          dict set worst ${check}_$side $slack
        }
      }
    }
  }
  dict for {key value} $worst {
    if {$value >= 1e9} {
      error "Clock tree: no crossing path for $key"
    }
  }
  return $worst
}

# Set the offset between the spine's registers and the nodes' from the
# crossing paths' slack
# Making the spine later gives the paths out of the nodes more setup and less
# hold slack, and those into the nodes the reverse. Setup slack across is
# ample both ways, so the offset balances the crossing paths' worst hold
# slack: delay stages go in at the centre, before the spine's root when the
# paths into the nodes hold less than those out of them, and before both
# branch buffers alike in the other case, so that the four node branches stay
# equal, until the two are within the tolerance. A stage then tries each
# delay cell and keeps the one that leaves the two closest. No stage goes in
# that would leave either direction with less than the setup floor.
proc balance_state {} {
  lassign [arrivals] spine_mean node_mean
  set slack [crossing_slack]
  set hold_gap [expr {[dict get $slack hold_out] - [dict get $slack hold_in]}]
  list $spine_mean $node_mean $slack $hold_gap
}
proc report_balance {state label} {
  lassign $state spine_mean node_mean slack hold_gap
  puts [format "Clock tree: %s: mean arrival at slow, spine %.1f ps, nodes %.1f ps, offset %.1f ps;\
    crossing setup in %.1f, out %.1f ps; hold in %.1f, out %.1f ps" $label $spine_mean $node_mean \
    [expr {$spine_mean - $node_mean}] [dict get $slack setup_in] [dict get $slack setup_out] \
    [dict get $slack hold_in] [dict get $slack hold_out]]
}
estimate_parasitics -placement
read_tree_constraints
set delay_count 0
set state [balance_state]
report_balance $state "before balance"
while {abs([lindex $state 3]) > $::env(CTS_BALANCE_TOLERANCE) && $delay_count < 12} {
  set hold_gap [lindex $state 3]
  set slack [lindex $state 2]
  if {$hold_gap > 0} {
    # The paths into the nodes hold less: make the spine later
    set late_pins [list [$spine_root getName]/A]
    set losing setup_in
  } else {
    set late_pins [lmap branch $branches {string cat [$branch getName] /A}]
    set losing setup_out
  }
  if {[dict get $slack $losing] < $::env(CTS_CROSSING_SETUP_FLOOR)} {
    puts "Clock tree: no delay stage, since the crossing setup slack $losing is under the floor"
    break
  }
  set stage {}
  foreach pin $late_pins {
    set before [lmap cell [get_cells -quiet clk_delay*] {get_full_name $cell}]
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins [list $pin] \
      -location [list $centre_x [expr {$centre_y - 2.0}]] -buffer_name clk_delay -net_name clk_delay
    foreach cell [get_cells -quiet clk_delay*] {
      if {[get_full_name $cell] ni $before} {
        lappend stage [get_full_name $cell]
      }
    }
  }
  if {[llength $stage] != [llength $late_pins]} {
    error "Clock tree: [llength $stage] delay cells for [llength $late_pins] pins"
  }
  incr delay_count
  set best ""
  foreach master $::env(CTS_DELAY_CELLS) {
    foreach name $stage {
      replace_cell [get_cells $name] $master
    }
    estimate_parasitics -placement
    set trial [balance_state]
    report_balance $trial "delay stage $delay_count of $master"
    if {$best eq "" || abs([lindex $trial 3]) < abs([lindex $best 1 3])} {
      set best [list $master $trial]
    }
  }
  foreach name $stage {
    replace_cell [get_cells $name] [lindex $best 0]
  }
  estimate_parasitics -placement
  set state [balance_state]
  report_balance $state "delay stage $delay_count kept as [lindex $best 0] in [join $stage {, }]"
  if {abs([lindex $state 3]) >= abs($hold_gap)} {
    # Take the stage out again: its loads go back to its input's net
    foreach name $stage {
      set inst [$block findInst $name]
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    incr delay_count -1
    estimate_parasitics -placement
    set state [balance_state]
    puts "Clock tree: the stage brought the crossing hold slack no closer and was taken out"
    break
  }
}
report_balance $state "balanced"

# Hang the P memory on the spine's tree ahead of its registers
tap_sram_clocks $memory_pins [[$spine_root findITerm Y] getNet]
estimate_parasitics -placement
report_balance [balance_state] "with the P memory's tap"
foreach name [concat clk_trunk_centre [lmap branch $branches {$branch getName}] [$spine_root getName]] {
  puts [format "Clock tree: late arrival %.1f ps at %s/A" [late_arrival [get_pins $name/A]] $name]
}
foreach iterm $node_pins {
  set pin [get_pins [[$iterm getInst] getName]/clk]
  puts [format "Clock tree: late arrival %.1f ps at %s, slew %.1f ps" [late_arrival $pin] \
    [get_full_name $pin] [get_property $pin slew_max]]
}

# Report the tree
report_clock_latency
report_clock_latency -include_internal_latency
report_clock_skew -setup
report_clock_skew -hold

# Legalize, report and save
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
check_sram_clocks "as placed"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
save_checkpoint 4_1_cts
