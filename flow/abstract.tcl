# Abstract and timing view

source flow/common.tcl

# Load the node at one corner
# Each corner runs in a session of its own, since with several corners loaded
# every view takes the slow corner's clock-to-output. The views' constraints
# carry no input driver, which would else be counted into every arc.
set corner $::env(ABSTRACT_CORNER)
read_libraries $corner
read_db $results/$::env(ABSTRACT_CHECKPOINT).odb

# Time a placed node on estimated wires, a routed one on its tree and extraction
if {$::env(ABSTRACT_PARASITICS) eq "none"} {
  read_sdc $::env(ABSTRACT_SDC_FILE)
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
} else {
  read_spef $::env(ABSTRACT_PARASITICS)
  set ::clock_tree_built 1
  read_sdc $::env(ABSTRACT_SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Write the timing view
set folder $::env(ABSTRACT_DIR)
set view $::env(DESIGN_NAME)_$corner
write_timing_model -library_name $view $folder/$view.lib

# Add the views' guard bands to the hold and setup checks of the data inputs
# A view holds each input as one lumped capacitance, so the top times its
# driver into the node's whole input wire without the wire's resistance:
# the driver's delay comes out longer than flat timing finds it, and the
# hold check kinder. The views' setup checks at some inputs also come out
# shorter than the node's own timing at the same slews. The guard bands,
# which the views' constraints set, are added to every hold or setup
# constraint of every input but the clock.
proc add_input_guard {file guard types label} {
  set source [open $file]
  set lines [split [read $source] "\n"]
  close $source
  set output {}
  set pin ""
  set input 0
  set hit 0
  set inside 0
  set changed 0
  set pins {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set input 0
      set hit 0
    } elseif {[regexp {^\s*direction : input;} $line] && $pin ne "clk"} {
      set input 1
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
      set hit [expr {$input && $type in $types}]
      if {$hit} {
        dict set pins $pin 1
      }
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set hit 0
    }
    if {$hit && [string match *values(* $line]} {
      set inside 1
    }
    if {$hit && $inside} {
      set quoted [regexp -all -inline {"[^"]*"} $line]
      foreach text $quoted {
        set numbers [lmap value [split [string trim $text \"] ,] {format %.2f [expr {$value + $guard}]}]
        set line [string map [list $text "\"[join $numbers ,]\""] $line]
        incr changed [llength $numbers]
      }
      if {[string match *)* $line]} {
        set inside 0
      }
    }
    lappend output $line
  }
  set index [lsearch -regexp $output {^library \(}]
  if {$index < 0 || $changed == 0} {
    error "Views: no $label constraints of inputs found in $file"
  }
  set output [linsert $output [expr {$index + 1}] \
    "  /* $label checks of the data inputs carry a guard band of $guard ps, added by flow/abstract.tcl. */"]
  set sink [open $file w]
  puts -nonewline $sink [join $output "\n"]
  close $sink
  puts "Views: $label guard band of $guard ps on [dict size $pins] inputs, $changed table values"
}
if {[info exists ::view_hold_guard] && $::view_hold_guard != 0} {
  add_input_guard $folder/$view.lib $::view_hold_guard {hold_rising hold_falling} Hold
}
if {[info exists ::view_setup_guard] && $::view_setup_guard != 0} {
  add_input_guard $folder/$view.lib $::view_setup_guard {setup_rising setup_falling} Setup
}

# Write the mean register clock arrival behind the clock pin
# The node's port budgets count from it, so a top that holds the node to its
# minimum input delay needs it. Only the routed node's tree gives it.
if {$::env(ABSTRACT_PARASITICS) ne "none"} {
  set clock_file [open $folder/${view}_clock.tcl w]
  puts $clock_file "# Mean register clock arrival behind the clock pin at $corner, in ps, written by flow/abstract.tcl"
  puts $clock_file "set node_register_arrival($corner) [format %.1f [mean_clock_arrival clk]]"
  close $clock_file
}

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$::env(DESIGN_NAME).lef
}
