# Spare cells

source flow/common.tcl
load_checkpoint 3_2_scan_stitch

set db [ord::get_db]
set block [ord::get_db_block]

# Count the logic cells
set logic_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    incr logic_count
  }
}
set spare_count [expr {int(round($logic_count * $::env(SPARE_SHARE)))}]
if {$spare_count == 0} {
  puts "Spares: none asked for"
  save_checkpoint 3_3_spares
  exit
}

# Find the anchors
# The chain adder and the residual logic take the late change, so the spares
# sit among their registers, spread evenly over them.
set anchors {}
foreach inst [$block getInsts] {
  foreach pattern $::env(SPARE_ANCHORS) {
    if {[string match $pattern [$inst getName]] && [$inst isPlaced]} {
      lappend anchors $inst
      break
    }
  }
}
if {[llength $anchors] == 0} {
  error "Spares: no register matches SPARE_ANCHORS"
}
set anchors [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $anchors]

# Place the spares in clusters, inputs tied low, kept from repair
# Each cluster of four sits at one anchor register and shares one tie cell.
set masters $::env(SPARE_CELLS)
set group_size 4
set group_count [expr {($spare_count + $group_size - 1) / $group_size}]
set tie_name [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set made 0
for {set index 0} {$index < $spare_count} {incr index} {
  if {$index % $group_size == 0} {
    set group [expr {$index / $group_size}]
    set anchor [lindex $anchors [expr {$group * [llength $anchors] / $group_count}]]
    set location [$anchor getLocation]
    set tie [odb::dbInst_create $block [$db findMaster $tie_name] "spare_tie_$group"]
    set tie_net [odb::dbNet_create $block "spare_tie_net_$group"]
    [$tie findITerm $tie_pin] connect $tie_net
    $tie setLocation {*}$location
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
  }
  set master [$db findMaster [lindex $masters [expr {$index % [llength $masters]}]]]
  set spare [odb::dbInst_create $block $master "spare_$index"]
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $tie_net
    }
  }
  $spare setLocation {*}$location
  $spare setPlacementStatus PLACED
  $spare setDoNotTouch 1
  incr made
}
global_connect
puts "Spares: $made spare cells among [llength $anchors] anchor registers, $logic_count logic cells"

# Report and save
report_design_area
save_checkpoint 3_3_spares
