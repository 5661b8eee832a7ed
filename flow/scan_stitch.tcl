# Scan chain stitching

source flow/common.tcl
load_checkpoint 3_1_place_gp

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the clock port behind a flop
# The clock net is followed back through buffers, inverters and clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Collect the scan flops by clock, with their places
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend flops_by_clock [clock_port $inst] [list $inst $x $y]
  }
}
set planned {}
foreach {clock first count} $::env(SCAN_CHAIN_PLAN) {
  lappend planned $clock
}
dict for {clock members} $flops_by_clock {
  if {$clock ni $planned} {
    error "Scan stitch: [llength $members] scan flops on clock '$clock', which has no chain"
  }
}

# Order the flops along a serpentine over the core
# Bands of SCAN_BAND_ROWS rows are walked west to east and east to west in
# turn, so consecutive flops are neighbours and a chain's cut is one region.
set band [expr {round($::env(SCAN_BAND_ROWS) * 0.27 * $dbu)}]
proc serpentine {a b} {
  set band_a [expr {[lindex $a 2] / $::band}]
  set band_b [expr {[lindex $b 2] / $::band}]
  if {$band_a != $band_b} {
    return [expr {$band_a - $band_b}]
  }
  set sign [expr {$band_a % 2 ? -1 : 1}]
  expr {$sign * ([lindex $a 1] - [lindex $b 1])}
}

# Give a scan port a cell of its own beside its pin
proc port_cell {master_name name port} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  set pin [$port getBBox]
  set core [$::block getCoreArea]
  set master [$cell getMaster]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# Wire one chain from its scan_in port to its scan_out port
# SDFH flops have only QN, so every stage inverts. A chain of odd length ends
# in an inverter, one of even length in a buffer, so that scan_out carries
# the bit that entered scan_in, delayed by the chain's length.
proc stitch_chain {chain members} {
  set block $::block

  # Drive the first flop from scan_in through a buffer
  set in_port [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  set first [lindex $members 0]
  set in_buffer [port_cell $::env(PORT_BUFFER_CELL) "scan_in_buffer_$chain" $in_port]
  set head_net [odb::dbNet_create $block "scan_in_head_$chain"]
  [$in_buffer findITerm A] connect [$in_port getNet]
  [$in_buffer findITerm Y] connect $head_net
  [$first findITerm SI] connect $head_net

  # Link each flop to the next
  foreach previous [lrange $members 0 end-1] current [lrange $members 1 end] {
    set link [[$previous findITerm QN] getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "scan_link_[$previous getId]"]
      [$previous findITerm QN] connect $link
    }
    [$current findITerm SI] connect $link
  }

  # Replace the tie-off on scan_out by the chain's last stage
  set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  set last [lindex $members end]
  set tail_net [[$last findITerm QN] getNet]
  if {$tail_net eq "NULL"} {
    set tail_net [odb::dbNet_create $block "scan_tail_$chain"]
    [$last findITerm QN] connect $tail_net
  }
  set tail_master [expr {[llength $members] % 2 ? $::env(SCAN_INVERTER_CELL) : $::env(PORT_BUFFER_CELL)}]
  set out_cell [port_cell $tail_master "scan_out_cell_$chain" $out_port]
  [$out_cell findITerm A] connect $tail_net
  [$out_cell findITerm Y] connect $out_net
  return $tail_master
}

# Cut balanced chains for each clock and wire them
# Each clock of SCAN_CHAIN_PLAN gets chains of its own, so no chain changes
# clock and none needs a lockup latch.
set record [open $results/3_2_scan_chains.txt w]
foreach {clock first_chain chain_count} $::env(SCAN_CHAIN_PLAN) {
  set ordered {}
  foreach flop [lsort -command serpentine [dict get $flops_by_clock $clock]] {
    lappend ordered [lindex $flop 0]
  }
  set flop_count [llength $ordered]
  if {$flop_count < $chain_count} {
    error "Scan stitch: $flop_count scan flops on $clock for $chain_count chains"
  }
  set start 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [expr {$first_chain + $index}]
    set length [expr {$flop_count / $chain_count + ($index < $flop_count % $chain_count ? 1 : 0)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]
    set tail_master [stitch_chain $chain $members]
    puts "Scan stitch: chain $chain on $clock has $length flops, ends in $tail_master"
    puts $record "chain $chain $::env(SCAN_IN_PORT)\[$chain\] $::env(SCAN_OUT_PORT)\[$chain\] $length $clock"
    foreach member $members {
      puts $record "  [$member getName]"
    }
  }
}
close $record

# Remove the tie-offs that no longer drive anything
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          incr loads
        }
      }
    }
    if {$outputs > 0 && $loads == 0 && [regexp {^(TIE|BUF)} [$master getName]]} {
      odb::dbInst_destroy $inst
      incr removed
      set changed 1
    }
  }
}
puts "Scan stitch: $removed tie-off cells removed"

# Check that every scan pin is wired
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    foreach pin {SI SE} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        error "Scan stitch: [$inst getName]/$pin is open"
      }
    }
  }
}

# Report and save
report_design_area
save_checkpoint 3_2_scan_stitch
