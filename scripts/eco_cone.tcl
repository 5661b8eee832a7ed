# Fan-in cones of the late change's registers

# Counts the cells of a level's checkpoint (PROBE_CHECKPOINT) in the fan-in
# cones of the registers that the late change rewrites (ECO_REGISTERS of the late change's settings,
# name patterns), back to registers, macros and ports, and how many of them
# feed only those cones, which the change removes. The plan's estimate of the
# change's goals starts from these counts.
source flow/common.tcl
set checkpoint [expr {[info exists ::env(PROBE_CHECKPOINT)] ? $::env(PROBE_CHECKPOINT) : "5_2_route"}]
read_libraries
read_db $::results/$checkpoint.odb
set block [ord::get_db_block]

proc is_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}
}

# Find the changed registers
set changed {}
foreach inst [$block getInsts] {
  foreach pattern $::env(ECO_REGISTERS) {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [is_sequential $inst]} {
      dict set changed [$inst getName] 1
    }
  }
}
if {[dict size $changed] == 0} {
  puts "FAIL: no changed register found"
  exit 1
}

# Walk the fan-in of their data inputs
set cone {}
set stack {}
foreach name [dict keys $changed] {
  set iterm [[$block findInst $name] findITerm D]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend stack [$iterm getNet]
  }
}
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_sequential $inst] || [dict exists $cone [$inst getName]]} {
      continue
    }
    dict set cone [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend stack [$input getNet]
      }
    }
  }
}

# Keep the cone cells whose every load is in a cone or a changed register
set only 0
set masters {}
foreach name [dict keys $cone] {
  set inst [$block findInst $name]
  set inside 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set other [[$load getInst] getName]
      if {![dict exists $cone $other] && ![dict exists $changed $other]} {
        set inside 0
      }
    }
    if {[llength [[$iterm getNet] getBTerms]] > 0} {
      set inside 0
    }
  }
  if {$inside} {
    incr only
    if {[regexp {^(hold|rebuffer|load_slew)\d+$} $name -> kind]} {
      dict incr masters $kind
    }
  }
}
puts "ECO cone: [dict size $changed] changed registers in $checkpoint"
puts "ECO cone: [dict size $cone] cells in their fan-in cones, $only of them feed only those cones"
dict for {kind count} $masters {
  puts "ECO cone: $count of those are $kind cells"
}
puts "PASS: cones counted"
