# Array floorplan

source flow/common.tcl

# Read the netlist
read_libraries
read_verilog $results/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} { break }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

# Size the die from the nodes and the spine
# The south nodes sit on the core's lower edge and the north nodes on the
# first grid point that leaves NODE_CHANNEL between them.
set node_master [$db findMaster $::env(NODE_MACRO)]
set node_width [expr {double([$node_master getWidth]) / $dbu}]
set node_height [expr {double([$node_master getHeight]) / $dbu}]
set grid $::env(NODE_ORIGIN_GRID)
set margin_x $::env(CORE_MARGIN_X)
set margin_y [expr {$::env(CORE_MARGIN_ROWS) * $row_height}]
set south_y [snap_up $margin_y $grid]
set north_y [snap_up [expr {$south_y + $node_height + $::env(NODE_CHANNEL)}] $grid]
set channel [expr {$north_y - $south_y - $node_height}]
if {$channel > $::env(NODE_CHANNEL_LIMIT)} {
  error [format "Floorplan: channel of %.2f um over the limit" $channel]
}
set spine_width [snap_up $::env(SPINE_WIDTH) $site_width]
set west_x $margin_x
set spine_x [expr {$west_x + $node_width}]
set east_x [expr {$spine_x + $spine_width}]
set die_width [expr {$east_x + $node_width + $margin_x}]
set die_height [expr {$north_y + $node_height + $south_y}]
puts [format "Floorplan: die %.3f x %.3f um, spine %.3f um from x %.3f, channel %.3f um" \
  $die_width $die_height $spine_width $spine_x $channel]

# Make the die, rows and tracks
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $south_y [expr {$die_width - $margin_x}] [expr {$die_height - $south_y}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place the nodes by name, mirrored about the spine and the channel
# The east column mirrors the west (MY) and the south row the north (MX), so
# every node's spine-facing edge holds its pins and the chain pins of all four
# meet at the channel.
foreach {name column row orientation} $::env(NODE_PLACEMENT) {
  set x [expr {$column eq "west" ? $west_x : $east_x}]
  set y [expr {$row eq "south" ? $south_y : $north_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "Floorplan: %s %s at (%.3f, %.3f)" $name $orientation $x $y]
}

# Place the P memory in the south third of the spine
# It stands against the east nodes with its pins facing west, so the gain
# engine has the spine's width beside them, and its top edge is at a third of
# the die, out of the centre band that carries the chain and broadcast.
set halo $::env(MACRO_HALO)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(P_MACRO)} {
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set x [expr {floor(($east_x - $halo - $width - $spine_x) / $site_width) * $site_width + $spine_x}]
    set y [expr {floor(($die_height / 3.0 - $height) / 0.048) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts [format "Floorplan: %s R0 at (%.3f, %.3f)" [$inst getName] $x $y]
  }
}

# Keep a halo free round every block
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    create_blockage -region [list \
      [expr {max(double([$box xMin]) / $dbu - $halo, double([$core xMin]) / $dbu)}] \
      [expr {max(double([$box yMin]) / $dbu - $halo, double([$core yMin]) / $dbu)}] \
      [expr {min(double([$box xMax]) / $dbu + $halo, double([$core xMax]) / $dbu)}] \
      [expr {min(double([$box yMax]) / $dbu + $halo, double([$core yMax]) / $dbu)}]]
  }
}

# Place taps and cut rows round the blocks
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

# Place the top pins by side
# Pilots enter south and basis rows leave north, both within the spine. The
# AHB-Lite port sits on the west edge at the mouth of the channel between the
# west nodes, so that its wires run straight into the channel.
# Clock and core reset take the southwest corner, test pins the south edge.
proc port_names {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}
set spine_west [expr {$spine_x + 1.0}]
set spine_east [expr {$east_x - 1.0}]
set spine_middle [expr {($spine_west + $spine_east) / 2}]
set channel_middle [expr {$north_y - $channel / 2}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $spine_west $spine_middle] \
  -pin_names [port_names {pilot_*}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $spine_middle $spine_east] \
  -pin_names [port_names {scan_* test_mode}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $spine_west $spine_east] \
  -pin_names [port_names {basis_*}]
set ahb_span $::env(TOP_AHB_PIN_SPAN)
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$channel_middle - $ahb_span / 2}] \
    [expr {$channel_middle + $ahb_span / 2}]] \
  -pin_names [port_names {ahb_* hclk hresetn}]
set_io_pin_constraint -region "bottom:2.0-12.0" -pin_names [port_names {clk rst_n}]
place_pins -hor_layers $::env(TOP_PIN_LAYER_HORIZONTAL) -ver_layers $::env(TOP_PIN_LAYER_VERTICAL) \
  -min_distance 2 -min_distance_in_tracks

# Report and save
report_design_area
save_checkpoint 2_1_floorplan
