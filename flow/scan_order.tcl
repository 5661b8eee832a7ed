# Scan chain order by clock leaf

# Walk each chain again leaf by leaf once the clock tree is built
# Stitching after global placement follows a serpentine over the core, so
# consecutive flops often sit on different leaves of the tree, and a link whose
# capture flop is clocked later than its launch flop needs hold buffers. Each
# chain keeps its flops, its length, its scan_in buffer and its scan_out cell;
# its flops are grouped by the net on their clock pin, the groups follow the
# serpentine order of their first flop, and the flops of a group keep their
# serpentine order.
set block [ord::get_db_block]

# Read the stitching record
set chains {}
set record [open $results/3_2_scan_chains.txt r]
while {[gets $record line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+) (\S+)$} $line -> chain in_port out_port length clock]} {
    lappend chains [list $chain $in_port $out_port $length $clock]
    set members($chain) {}
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "Scan order: no flop $name of chain $chain"
    }
    lappend members($chain) $inst
  }
}
close $record

proc leaf_of {inst} {
  [[$inst findITerm CLK] getNet] getName
}

# Count the links that change leaf
proc leaf_changes {flops} {
  set changes 0
  foreach previous [lrange $flops 0 end-1] current [lrange $flops 1 end] {
    if {[leaf_of $previous] ne [leaf_of $current]} {
      incr changes
    }
  }
  return $changes
}

# Link one flop's output to the next flop's scan input
proc link_net {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_link_[$flop getId]"]
    [$flop findITerm QN] connect $net
  }
  return $net
}

set ordered_record [open $results/4_1_scan_chains.txt w]
foreach entry $chains {
  lassign $entry chain in_port out_port length clock
  set flops $members($chain)
  if {[llength $flops] != $length} {
    error "Scan order: chain $chain lists [llength $flops] flops for a length of $length"
  }

  # Group the flops by leaf, in serpentine order
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [leaf_of $flop] $flop
  }
  set ordered [concat {*}[dict values $leaves]]

  # Rewire the chain in the new order
  set head_net [[[lindex $flops 0] findITerm SI] getNet]
  set out_cell [$block findInst "scan_out_cell_$chain"]
  if {$head_net eq "NULL" || $out_cell eq "NULL"} {
    error "Scan order: chain $chain has no scan_in head or scan_out cell"
  }
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  [$out_cell findITerm A] disconnect
  [[lindex $ordered 0] findITerm SI] connect $head_net
  foreach previous [lrange $ordered 0 end-1] current [lrange $ordered 1 end] {
    [$current findITerm SI] connect [link_net $previous]
  }
  [$out_cell findITerm A] connect [link_net [lindex $ordered end]]
  puts "Scan order: chain $chain, $length flops on [dict size $leaves] leaves, leaf changes [leaf_changes $flops] before and [leaf_changes $ordered] after"

  puts $ordered_record "chain $chain $in_port $out_port $length $clock"
  foreach flop $ordered {
    puts $ordered_record "  [$flop getName]"
  }
}
close $ordered_record

# Remove link nets that no longer reach a scan input
set removed 0
foreach net [$block getNets] {
  if {![string match scan_link_* [$net getName]] && ![string match scan_tail_* [$net getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "Scan order: $removed unused link nets removed"
