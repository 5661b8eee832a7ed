# Flat chain hop slack

# Load the flat array
if {[catch {source scripts/flat_load.tcl} message]} {
  puts "FAIL: $message"
  exit 1
}

# Report the worst setup and hold into each node's chain register
# Each node's chain register takes the hop from the node before it, or from
# the spine for the first node, and the spine's sum register takes the last.
set report [open $::env(FLAT_HOPS_REPORT) w]
puts $report "# node\tcorner\tsetup_ps\thold_ps"
foreach node $::env(FLAT_NODE_INSTANCES) {
  set row [list $node $corner]
  foreach kind {max min} {
    set paths [find_timing_paths -to [get_pins $node/u_chain.chain_out_data*/D] -path_delay $kind -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "FAIL: no chain path into $node"
      exit 1
    }
    lappend row [format %.1f [get_property [lindex $paths 0] slack]]
  }
  puts $report [join $row "\t"]
  puts "Chain hops: [join $row {, }]"
}
close $report
puts "PASS: chain hops reported at $corner"
