# Hold of the hand-off constraints with and without reconvergence pessimism removal
#
# Loads a level's routed database with its SPEF at one corner as
# scripts/handoff_sdc.tcl does, reads one hand-off SDC (HANDOFF_OUT, the
# written file with numeric port delays) and reports the worst hold slack of
# the register-to-register paths with clock reconvergence pessimism removal
# and without it, and the worst setup and hold slack of the signal ports. Run
# it with make LEVEL-probe PROBE=scripts/handoff_crpr.tcl and the HANDOFF_*
# settings of that file. It judges nothing: it gives the figures of the
# integration notes.

source flow/common.tcl

foreach name {HANDOFF_CORNER HANDOFF_DB HANDOFF_SPEF HANDOFF_OUT} {
  if {![info exists ::env($name)] || ![file readable [lindex $::env($name) 0]] && $name ne "HANDOFF_CORNER"} {
    puts "FAIL: $name is not set or can't be read"
    exit 1
  }
}
read_libraries $::env(HANDOFF_CORNER)
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_OUT)

# Worst hold slack from register to register: both ends are register pins
proc worst_register_hold {} {
  set worst ""
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -sort_by_slack] {
    if {[get_property [get_property $path startpoint] is_port] || [get_property [get_property $path endpoint] is_port]} {
      continue
    }
    set worst [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    break
  }
  if {$worst eq ""} {
    puts "FAIL: no register-to-register hold path among the 5,000 worst"
    exit 1
  }
  return $worst
}

set ::sta_crpr_enabled 1
lassign [worst_register_hold] with with_pin
set ::sta_crpr_enabled 0
lassign [worst_register_hold] without without_pin
puts [format "Hand-off CRPR: %s at %s, register-to-register hold %.1f ps with pessimism removal (%s), %.1f ps without (%s)" \
  [file tail $::env(HANDOFF_OUT)] $::env(HANDOFF_CORNER) $with $with_pin $without $without_pin]

# Worst slack of the signal ports, with pessimism removal, as the sign-off times
set ::sta_crpr_enabled 1
set setup ""
set hold ""
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact {VDD VSS} $name] >= 0} {
    continue
  }
  if {[get_property $port direction] eq "input" && [llength [get_clocks -quiet $name]] > 0} {
    continue
  }
  foreach kind {max min} {
    set slack [get_property $port slack_$kind]
    if {![string is double -strict $slack]} {
      continue
    }
    set variable [expr {$kind eq "max" ? "setup" : "hold"}]
    if {[set $variable] eq "" || $slack < [lindex [set $variable] 0]} {
      set $variable [list $slack $name]
    }
  }
}
puts [format "Hand-off CRPR: worst signal port setup %.1f ps at %s, hold %.1f ps at %s" \
  [lindex $setup 0] [lindex $setup 1] [lindex $hold 0] [lindex $hold 1]]
puts "PASS: figures reported"
