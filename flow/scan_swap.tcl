# Scan flop swap

source flow/common.tcl
load_checkpoint 2_1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# Swap every flop for its scan twin
# The twins have two pins more, so each flop is made anew under its own name
# and rewired. Flops that match SCAN_EXCLUDE, such as synchronizers, stay plain.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[0-9])} $master_name {SDFH\1} twin_name]} {
    continue
  }
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "Scan swap: no master $twin_name for $name"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_flop setOrient $orientation
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}
if {$swapped == 0} {
  error "Scan swap: no flop found"
}
puts "Scan swap: $swapped flops swapped, $kept kept off the chains"

# Report and save
report_design_area
save_checkpoint 2_2_scan_swap
