# SRAM clock taps

# Take the SRAMs' clock pins off the clock net before the tree is built
# The SRAMs are found by master, from MACRO_CLOCK_OFFSETS.
proc detach_sram_clocks {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::env(MACRO_CLOCK_OFFSETS) $master]} {
      continue
    }
    set pin [$inst findITerm $::env(SRAM_CLOCK_PIN)]
    $pin disconnect
    lappend pins $pin
  }
  puts "SRAM clock: [llength $pins] SRAM clock pins taken off the clock net"
  return $pins
}

proc tap_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Clock arrival at a pin at one corner, midway between early and late
proc tap_mid_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "SRAM clock: no clock arrival at [get_full_name $pin] at $corner"
  }
  expr {($early + $late) / 2.0}
}

# Clock pins of the registers that launch into an SRAM's data, address and control inputs
proc launch_clock_pins {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $::env(SRAM_CLOCK_PIN)} {
      lappend inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set clocks {}
  foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        dict set clocks [get_full_name $pin] $pin
      }
    }
  }
  if {[dict size $clocks] == 0} {
    error "SRAM clock: no register launches into [$inst getName]"
  }
  dict values $clocks
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [tap_mid_arrival $pin $corner]}]
  }
  expr {$sum / [llength $pins]}
}

# Ungated nets of the tree below a root net
# A net behind a clock gate is no candidate, since the SRAM's clock runs free.
proc tree_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[llength [$net getBTerms]] == 0} {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![string match {BUF*} $master]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
  return $nets
}

# Distance from a net's driver to a point, in microns
proc driver_distance {net x y} {
  set dbu [[ord::get_db_block] getDefUnits]
  set box [[tap_driver $net] getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  expr {abs($driver_x - $x) + abs($driver_y - $y)}
}

# Build a tap from a tree net to an SRAM's clock pin and measure its arrival
# The tap's first buffer stands beside the tree net's driver, so that the tree
# sees only its input, and its size sets the delay of the long wire that it
# drives. Repeaters follow at most a span apart, and the last buffer stands
# at the SRAM's clock pin and drives its net. Each call takes down the tap of
# the call before.
proc try_tap {label net first cell pin_net pin_x pin_y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  foreach inst [$block getInsts] {
    if {[string match clk_sram_tap_${label}_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach old [$block getNets] {
    if {[string match clk_sram_tap_${label}_* [$old getName]] && $old ne $pin_net} {
      odb::dbNet_destroy $old
    }
  }
  lassign [[tap_driver $net] getLocation] start_x start_y
  set start_x [expr {$start_x / double($dbu)}]
  set start_y [expr {$start_y / double($dbu) + 1.08}]
  set length [expr {abs($pin_x - $start_x) + abs($pin_y - $start_y)}]
  set count [expr {max(2, int(ceil($length / $::env(MACRO_CLOCK_TAP_SPAN))) + 1)}]
  set input $net
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {double($index) / ($count - 1)}]
    set master [expr {$index == $count - 1 ? $cell : ($index == 0 ? $first : [lindex $::env(MACRO_CLOCK_TAP_CELLS) 0])}]
    set inst [odb::dbInst_create $block [$db findMaster $master] clk_sram_tap_${label}_$index]
    $inst setLocation [expr {round(($start_x + ($pin_x - $start_x) * $share) * $dbu)}] \
      [expr {round(($start_y + ($pin_y - $start_y) * $share) * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    if {$index == $count - 1} {
      [$inst findITerm Y] connect $pin_net
    } else {
      set input [odb::dbNet_create $block clk_sram_tap_${label}_${index}_out]
      $input setSigType CLOCK
      [$inst findITerm Y] connect $input
    }
  }
  estimate_parasitics -placement
  foreach iterm [$pin_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set sram_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  list [tap_mid_arrival $sram_pin slow] $count [get_property $sram_pin slew_max]
}

# Hang each SRAM on the tree at its planned offset from its launching registers
# Each SRAM gets a tap of its own on a net of the tree whose driver is clocked
# ahead of the planned arrival by the tap's lead, one of the nearest such
# drivers, so that the tap is short. Each size of the tap's last buffer is
# tried on each of those nets, with each size of its first. The stage fails
# when the best misses the plan by more than the tolerance.
proc tap_sram_clocks {pins root} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  set tolerance $::env(MACRO_CLOCK_TOLERANCE)
  set nets [tree_nets $root]
  set driver_arrival {}
  foreach net $nets {
    set driver [tap_driver $net]
    dict set driver_arrival [$net getName] [tap_mid_arrival [get_pins [$driver getName]/Y] slow]
  }
  puts "SRAM clock: [llength $nets] ungated nets of the tree below [$root getName]"
  set missed {}
  foreach pin $pins {
    set inst [$pin getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set offset [dict get $::env(MACRO_CLOCK_OFFSETS) $master]
    set launchers [launch_clock_pins $inst]
    set launch_mean [mean_arrival $launchers slow]
    set target [expr {$launch_mean + $offset}]

    # Take the nearest nets whose drivers are clocked ahead of the plan
    # The tap ends beside the macro, off the edge that holds its clock pin.
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set outline [$inst getBBox]
    set clearance $::env(MACRO_CLOCK_TAP_CLEARANCE)
    set edges [list [expr {$pin_x - [$outline xMin] / double($dbu)}] [expr {[$outline xMax] / double($dbu) - $pin_x}] \
      [expr {$pin_y - [$outline yMin] / double($dbu)}] [expr {[$outline yMax] / double($dbu) - $pin_y}]]
    switch [lsearch $edges [tcl::mathfunc::min {*}$edges]] {
      0 {set pin_x [expr {[$outline xMin] / double($dbu) - $clearance}]}
      1 {set pin_x [expr {[$outline xMax] / double($dbu) + $clearance}]}
      2 {set pin_y [expr {[$outline yMin] / double($dbu) - $clearance}]}
      3 {set pin_y [expr {[$outline yMax] / double($dbu) + $clearance}]}
    }
    set window {}
    foreach net $nets {
      set early [dict get $driver_arrival [$net getName]]
      if {$early <= $target - $::env(MACRO_CLOCK_TAP_LEAD_MIN) && $early >= $target - $::env(MACRO_CLOCK_TAP_LEAD_MAX)} {
        lappend window [list $net [driver_distance $net $pin_x $pin_y]]
      }
    }
    set window [lrange [lsort -real -index 1 $window] 0 [expr {$::env(MACRO_CLOCK_TAP_NETS) - 1}]]
    if {[llength $window] == 0} {
      error [format "SRAM clock: no tree net clocked %s to %s ps ahead of %.1f ps for %s" \
        $::env(MACRO_CLOCK_TAP_LEAD_MIN) $::env(MACRO_CLOCK_TAP_LEAD_MAX) $target $name]
    }

    # Add the SRAM clock pin's own net
    regsub -all {[^A-Za-z0-9_]+} $name _ label
    set cells $::env(MACRO_CLOCK_TAP_CELLS)
    set pin_net [odb::dbNet_create $block clk_sram_tap_${label}_pin]
    $pin_net setSigType CLOCK
    $pin connect $pin_net

    # Try each tap cell on each net
    # Within half the tolerance the nearest driver wins, for the shortest tap;
    # outside it the closest arrival. A tap whose slew at the SRAM's clock pin
    # exceeds the limit is not taken.
    set best {}
    foreach entry $window {
      lassign $entry net distance
      foreach first $::env(MACRO_CLOCK_TAP_FIRST_CELLS) {
        foreach cell $cells {
          lassign [try_tap $label $net $first $cell $pin_net $pin_x $pin_y] arrival stages slew
          if {$slew > $::env(MACRO_CLOCK_MAX_SLEW)} {
            continue
          }
          set error [expr {abs($arrival - $target)}]
          set score [expr {$error <= $tolerance / 2.0 ? $distance : 1e6 + $error}]
          if {$best eq "" || $score < [lindex $best 5]} {
            set best [list $net $first $cell $arrival $distance $score]
          }
        }
      }
    }
    if {$best eq ""} {
      error "SRAM clock: no tap for $name within the slew limit of $::env(MACRO_CLOCK_MAX_SLEW) ps"
    }
    lassign $best net first cell arrival distance
    lassign [try_tap $label $net $first $cell $pin_net $pin_x $pin_y] arrival stages slew
    dict set ::sram_launchers $name $launchers
    set launch_mean [mean_arrival $launchers slow]
    set built [expr {$arrival - $launch_mean}]
    puts [format "SRAM clock: %s (%s) on %s, %.1f um away, by %d buffers, the first %s and the last %s; arrival %.1f ps at slow, launching registers' mean\
      %.1f ps (%d registers), offset %.1f ps against the planned %.1f, slew %.1f ps" $name $master [$net getName] $distance $stages \
      $first $cell $arrival $launch_mean [llength $launchers] $built $offset $slew]
    if {abs($built - $offset) > $tolerance} {
      lappend missed [format "%s at %.1f ps" $name $built]
    }
  }
  if {[llength $missed] > 0} {
    error "SRAM clock: offset outside the tolerance of $tolerance ps: [join $missed {, }]"
  }
}

# Check the SRAM taps again, as placed
# Each offset must stay within the tolerance, setup into each SRAM at slow
# and hold out of it at fast must keep the floor that a typical-only view
# needs, and the spread of late arrival at slow over the registers and SRAMs
# must stay within the skew limit. Hold into each SRAM at fast is reported
# for the repair that follows.
proc check_sram_clocks {label} {
  set failed {}
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $master] && ![dict exists $::env(MACRO_CLOCK_OFFSETS) $master]
        && !([info exists ::env(NODE_MACRO)] && $master eq $::env(NODE_MACRO))} {
      lappend sinks $pin
    }
  }
  dict for {name launchers} $::sram_launchers {
    set master [get_property [get_cells $name] ref_name]
    set offset [dict get $::env(MACRO_CLOCK_OFFSETS) $master]
    set sram_pin [get_pins $name/$::env(SRAM_CLOCK_PIN)]
    set built [expr {[tap_mid_arrival $sram_pin slow] - [mean_arrival $launchers slow]}]
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if {[get_full_name $pin] eq [get_full_name $sram_pin]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } elseif {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      }
    }
    set setup_in [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $inputs] 0] slack]
    set hold_in [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $inputs] 0] slack]
    set hold_out [get_property [lindex [find_timing_paths -path_delay min -corner fast -from $outputs] 0] slack]
    puts [format "SRAM clock, %s: %s offset %.1f ps (planned %.1f), setup into it %.1f ps at slow, hold into it %.1f\
      and out of it %.1f ps at fast, clock slew %.1f ps" $label $name $built $offset $setup_in $hold_in $hold_out \
      [get_property $sram_pin slew_max]]
    if {abs($built - $offset) > $::env(MACRO_CLOCK_TOLERANCE)} {
      lappend failed [format "%s offset %.1f ps" $name $built]
    }
    if {$setup_in < $::env(MACRO_CLOCK_PATH_FLOOR) || $hold_out < $::env(MACRO_CLOCK_PATH_FLOOR)} {
      lappend failed [format "%s setup in %.1f, hold out %.1f ps" $name $setup_in $hold_out]
    }
    lappend sinks $sram_pin
  }
  set late {}
  foreach pin $sinks {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early arrival]} {
      lappend late $arrival
    }
  }
  set skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
  puts [format "SRAM clock, %s: late arrival at slow over %d of %d sinks, SRAMs included, spreads %.1f ps" \
    $label [llength $late] [llength $sinks] $skew]
  if {$skew > $::env(MACRO_CLOCK_MAX_SKEW)} {
    lappend failed [format "skew %.1f ps over %s" $skew $::env(MACRO_CLOCK_MAX_SKEW)]
  }
  if {[llength $failed] > 0} {
    error "SRAM clock, $label: [join $failed {; }]"
  }
}
