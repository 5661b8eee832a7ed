# Node ECO procedures

# Read a flat gate-level netlist into a dict of cells and a list of inputs
# Each cell maps to its master and a dict of pin to net, and each net keeps
# its name as written, escaped names without the backslash and space.
proc read_gate_netlist {path} {
  set file [open $path]
  set cells [dict create]
  set inputs {}
  set cell ""
  while {[gets $file line] >= 0} {
    if {$cell eq ""} {
      if {[regexp {^\s*input\s+(\[(\d+):(\d+)\]\s*)?([^;\s]+)\s*;} $line -> range high low name]} {
        if {$range eq ""} {
          lappend inputs $name
        } else {
          for {set bit $low} {$bit <= $high} {incr bit} {
            lappend inputs "$name\[$bit\]"
          }
        }
      } elseif {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s+\($} $line -> master name]} {
        set cell $name
        dict set cells $cell master $master
        dict set cells $cell pins {}
      }
      continue
    }
    if {[regexp {^\s*\.(\w+)\(\s*\\?([^\s)]*)\s*\),?\s*$} $line -> pin net]} {
      if {$net ne ""} {
        dict set cells $cell pins $pin $net
      }
    } elseif {[regexp {^\s*\);} $line]} {
      set cell ""
    }
  }
  close $file
  return [list $cells $inputs]
}

# Tell whether a master bounds a cone: registers, clock gates, latches and macros
proc is_cone_boundary {master} {
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}
}

# Follow a net through buffers that are its only load
# A port's net first passes its port buffer, and a register's output may pass
# a repair buffer, before it reaches the logic.
proc net_behind_buffers {net} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return $net
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
}

# Worst setup and hold slack of the chain and residual paths at both corners
# Each group is a set of start points and a set of end points, and a group
# with no timed path shows as none.
proc report_eco_paths {label file} {
  set residual_pins {}
  foreach pin [get_pins *u_lane.residual*/D] {
    if {[string match {*residual\[*} [get_full_name $pin]]} {
      lappend residual_pins $pin
    }
  }
  set groups [list \
    "chain input to chain register" [get_ports chain_in_data*] [get_pins u_chain.chain_out_data*/D] \
    "partial to chain register" [get_cells partial*] [get_pins u_chain.chain_out_data*/D] \
    "chain register to chain output" [get_cells u_chain.chain_out_data*] [get_ports chain_out_data*] \
    "error to residual register" [get_cells *u_lane.error_*] $residual_pins]
  set out [open $file a]
  puts $out "# $label"
  puts $out "# path\tcorner\tsetup_ps\thold_ps"
  foreach {name from to} $groups {
    foreach corner {slow fast} {
      set row [list $name $corner]
      foreach delay {max min} {
        set paths [find_timing_paths -from $from -to $to -path_delay $delay -corner $corner -group_path_count 1]
        if {[llength $paths] == 0} {
          lappend row none
        } else {
          lappend row [format %.3f [get_property [lindex $paths 0] slack]]
        }
      }
      puts $out [join $row "\t"]
      puts "ECO paths, $label: [join $row {, }]"
    }
  }
  close $out
}

# Unroute every signal net on a pin of the given cells
# The router keeps the wires that it finds, so a net whose pins changed must
# lose its old wires to be routed again.
proc unroute_cell_nets {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    unroute_net $net
  }
  return [dict keys $nets]
}

proc unroute_net {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route the open nets in detail, once more with more nets unrouted on a pin without access
# The router can stop on a pin of an untouched net that it finds no way into
# (DRT-1231). The nets that its message names lose their wires, and the route
# is run again.
proc route_eco {report} {
  set options [list -output_drc $report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1]
  if {![catch {detailed_route {*}$options} message]} {
    return
  }
  puts "ECO: detailed route stopped: $message"
  set block [ord::get_db_block]
  set unrouted 0
  foreach word [regexp -all -inline {[^\s,;:'"]+} $message] {
    set net [$block findNet $word]
    if {$net ne "NULL"} {
      unroute_net $net
      incr unrouted
    }
  }
  if {$unrouted == 0} {
    error "ECO: no net named in the router's message"
  }
  puts "ECO: $unrouted nets named in the message unrouted, routing again"
  detailed_route {*}$options
}
