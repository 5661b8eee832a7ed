# Pins over their slew or capacitance limit, on the wires as timed
#
# Counts the pins over their limits at every corner and lists them. With
# must_pass set, a count over zero ends the session with an error, so that a
# stage that must leave no such pin fails.
proc check_electrical {must_pass} {
  set slew_over [sta::max_slew_violation_count]
  set cap_over [sta::max_capacitance_violation_count]
  puts "Electrical check: $slew_over pins over their slew limit, $cap_over over their capacitance limit"
  if {$slew_over + $cap_over > 0} {
    report_check_types -max_slew -max_capacitance -violators
  }
  if {$must_pass} {
    if {$slew_over + $cap_over > 0} {
      puts "FAIL: pins over their slew or capacitance limit"
      exit 1
    }
    puts "PASS: no pin over its slew or capacitance limit"
  }
}
