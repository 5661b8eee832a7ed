# Node floorplan

source flow/common.tcl

# Read the netlist
read_libraries
read_verilog $results/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_name $::env(PLACE_SITE)
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} { break }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# Sum the area that the placed netlist will hold
# Flops are counted at the size of their scan twins, which replace them after
# the floorplan, so that the target holds for the netlist that is placed.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regsub {^DFFHQN(x[0-9])} [$master getName] {SDFH\1} twin_name]} {
    set twin [$db findMaster $twin_name]
    set scan_growth [expr {$scan_growth + [master_area $twin] - $area}]
  }
}

# Add the cells that placement brings: port buffers, spares and the buffers
# and larger sizes of timing-driven repair, whose share was measured on runs
set port_count [expr {[llength [$block getBTerms]] - 1}]
set logic_count [expr {[llength [$block getInsts]] - [llength $macros]}]
set spare_area 0.0
foreach spare $::env(SPARE_CELLS) {
  set spare_area [expr {$spare_area + [master_area [$db findMaster $spare]] / [llength $::env(SPARE_CELLS)]}]
}
set added_area [expr {$port_count * [master_area [$db findMaster $::env(PORT_BUFFER_CELL)]] \
  + $::env(SPARE_SHARE) * $logic_count * $spare_area \
  + $::env(PLACE_GROWTH_SHARE) * ($cell_area + $scan_growth)}]
puts [format "Floorplan: cells %.1f um2, scan growth %.1f um2, added %.1f um2, macros %.1f um2 (%d)" \
  $cell_area $scan_growth $added_area $macro_area [llength $macros]]

# Size the core for the target utilization
# The height is fixed by the row count, so the width absorbs the area. Taps
# are estimated as two row ends beside each macro column and one tap in
# every four tap distances of a row.
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
set margin_y [expr {$::env(CORE_MARGIN_ROWS) * $row_height}]
set margin_x $::env(CORE_MARGIN_X)
set die_height [expr {$::env(DIE_ROWS) * $row_height}]
set core_height [expr {$die_height - 2 * $margin_y}]
set core_rows [expr {$::env(DIE_ROWS) - 2 * $::env(CORE_MARGIN_ROWS)}]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [master_area $tap_master]
set core_width 50.0
for {set pass 0} {$pass < 4} {incr pass} {
  set taps_per_row [expr {4 + $core_width / (4.0 * $::env(TAPCELL_DISTANCE))}]
  set tap_total [expr {$core_rows * $taps_per_row * $tap_area}]
  set needed [expr {($cell_area + $scan_growth + $added_area + $macro_area + $tap_total) / $target}]
  set core_width [expr {$needed / $core_height}]
}
set core_sites [expr {int(ceil($core_width / $site_width / 2.0)) * 2}]

# Keep a width that the level's settings fix
# A released outline stays when the netlist changes, because the pins and the
# parent's floorplan depend on it.
if {[info exists ::env(CORE_SITES)] && $::env(CORE_SITES) ne ""} {
  puts "Floorplan: $core_sites sites for the target utilization, $::env(CORE_SITES) kept"
  set core_sites $::env(CORE_SITES)
}
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
  $die_width $die_height $core_width $core_height $core_rows]

# Make the die, rows and tracks
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

# Find the banks by the address that their macros share
# Each basis bank is two 256x128 macros side by side in the row, read by one
# lane, so both halves hang on one address net.
set bank_keys {}
set pilot_macros {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $::env(PILOT_MACRO)} {
    lappend pilot_macros $inst
    continue
  }
  if {$master_name ne $::env(BASIS_MACRO)} {
    error "Floorplan: macro [$inst getName] of $master_name has no place in the plan"
  }
  set address_net [[$inst findITerm {addr_in[0]}] getNet]
  set key [$address_net getName]
  if {![dict exists $bank_keys $key]} {
    dict set bank_keys $key {}
  }
  dict lappend bank_keys $key $inst
}
set banks [dict values $bank_keys]
if {[llength $banks] != 2 || [llength [lindex $banks 0]] != 2 || [llength $pilot_macros] != 2} {
  error "Floorplan: expected two banks of two basis macros and two pilot macros"
}

# Place two macro columns against the west edge, pins facing east
# Each column holds one bank with its pilot buffer on top, flush with the
# north and west core edges, so no short row is left beside a macro. The gap
# between the columns serves column 0's pins, and the logic fills the space
# east of column 1. MY turns the macros' west-edge pins to the east. Macro
# corners sit on the 0.048 um grid of M4, so their pins lie on tracks.
# Stacked macros keep a small gap, because a pin at a macro's lower edge is
# too close to the M4 obstruction of the macro below for the wide-metal
# spacing rule.
proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}
set macro_width [expr {double([[[lindex $pilot_macros 0] getMaster] getWidth]) / $dbu}]
set logic_width [expr {$core_width - 2 * $macro_width}]
set column_gap [snap [expr {$logic_width * $::env(MACRO_COLUMN_GAP_SHARE)}] [expr {2 * $site_width}]]
set column_x [list $core_llx [expr {$core_llx + $macro_width + $column_gap}]]
set placed_macros {}
for {set column 0} {$column < 2} {incr column} {
  set x [lindex $column_x $column]
  set top $core_ury
  foreach inst [concat [lindex $pilot_macros $column] [lindex $banks $column]] {
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set y [snap [expr {$top - $height}] 0.048]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
    $inst setPlacementStatus FIRM
    puts [format "Floorplan: %-24s column %d at (%.3f, %.3f) MY" [$inst getName] $column $x $y]
    lappend placed_macros $inst
    set top [expr {$y - $::env(MACRO_STACK_GAP)}]
  }
}

# Keep a halo free round each macro
# A strip on the pin side, east of the row-end cells, is held at half
# density, so that hold buffers for the macro inputs find room by the pins.
set halo $::env(MACRO_HALO)
set keepout $::env(MACRO_PIN_KEEPOUT)
set endcap_width [expr {double([$tap_master getWidth]) / $dbu}]
foreach inst $placed_macros {
  set box [$inst getBBox]
  set llx [expr {double([$box xMin]) / $dbu}]
  set lly [expr {double([$box yMin]) / $dbu}]
  set urx [expr {double([$box xMax]) / $dbu}]
  set ury [expr {double([$box yMax]) / $dbu}]
  create_blockage -region [list [expr {max($llx - $halo, $core_llx)}] [expr {max($lly - $halo, $core_lly)}] \
    [expr {min($urx + $halo, $core_urx)}] [expr {min($ury + $halo, $core_ury)}]]
  set row_start [expr {$core_llx + ceil(($urx + $halo - $core_llx) / $site_width) * $site_width}]
  create_blockage -region [list [expr {$row_start + $endcap_width}] [expr {max($lly - $halo, $core_lly)}] \
    [expr {$row_start + $endcap_width + $keepout}] [expr {min($ury + $halo, $core_ury)}]] -max_density 50
}

# Place taps and cut rows round the macros
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

# Order the east-edge pins from south to north
# Chain pins take the south end, in and out bits side by side so that each
# hop to a neighbour's mirrored pins stays short. Then come reset, strap, slot
# control and test pins, the broadcast around the clock at the middle, and
# pilot and basis pins at the north end.
proc port_names {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}
set chain_pins {chain_in_valid chain_out_valid}
set chain_width [llength [port_names {chain_in_data*}]]
for {set bit 0} {$bit < $chain_width} {incr bit} {
  lappend chain_pins "chain_in_data\[$bit\]" "chain_out_data\[$bit\]"
}
set control_pins [concat rst_n [port_names node_index*] [port_names slot_*] scan_en \
  [port_names scan_in*] [port_names scan_out*]]
set broadcast_pins [concat bcast_valid [port_names bcast_subband*] [port_names bcast_data*]]
set north_pins [concat [port_names pilot_*] [port_names basis_*]]

# Put every pin on an M4 track
# Tracks lie at 0.012 + 0.048 k. The die height is 0.024 (mod 0.048), so
# y and H - y are both tracks, and mirrored copies keep every pin on track.
set track_offset 0.012
set track_pitch 0.048
set step $::env(PIN_TRACK_STEP)
set pin_length 0.24
set pin_x [expr {$die_width - $pin_length / 2}]
proc track_y {track} {
  expr {$::track_offset + $track * $::track_pitch}
}
set first_track [expr {int(ceil(($core_lly - $track_offset) / $track_pitch))}]
set last_track [expr {int(floor(($core_ury - $track_offset) / $track_pitch))}]
set middle_track [expr {int(round(($die_height / 2 - $track_offset) / $track_pitch))}]
set pin_tracks {}
proc assign_pins {names start direction} {
  set track $start
  foreach name $names {
    dict set ::pin_tracks $name $track
    set track [expr {$track + $direction * $::step}]
  }
  expr {$track - $direction * $::step}
}
set chain_end [assign_pins [concat $chain_pins $control_pins] $first_track 1]
dict set pin_tracks clk $middle_track
set half [expr {[llength $broadcast_pins] / 2}]
set broadcast_low [assign_pins [lreverse [lrange $broadcast_pins 0 [expr {$half - 1}]]] \
  [expr {$middle_track - $step}] -1]
set broadcast_high [assign_pins [lrange $broadcast_pins $half end] [expr {$middle_track + $step}] 1]
set north_low [assign_pins [lreverse $north_pins] $last_track -1]
if {$chain_end >= $broadcast_low || $broadcast_high >= $north_low} {
  error "Floorplan: east-edge pin groups overlap ($chain_end $broadcast_low $broadcast_high $north_low)"
}
if {[dict size $pin_tracks] != [llength [$block getBTerms]]} {
  error "Floorplan: [expr {[llength [$block getBTerms]] - [dict size $pin_tracks]}] ports have no place"
}
dict for {name track} $pin_tracks {
  place_pin -pin_name $name -layer $::env(PIN_LAYER) \
    -location [list $pin_x [track_y $track]] -pin_size [list $pin_length 0.024]
}
puts [format "Floorplan: pins on tracks %d to %d, clock at %.3f um" \
  $first_track $north_low [track_y $middle_track]]

# Report and save
report_design_area
save_checkpoint 2_1_floorplan
