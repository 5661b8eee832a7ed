# Node power grid

source flow/common.tcl
load_checkpoint 2_2_scan_swap

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and straps over the core
# Rails follow the rows on M1 and M2. M5 runs north to south over the logic
# and over the macro columns, M6 east to west, and the node's supply pins are
# the M6 straps, which the top's M7 straps cross.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) \
  -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the macros
# Their VDD and VSS pins are M4 bars across the whole macro, which the M5
# straps above them cross at every pitch.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells [list $::env(BASIS_MACRO) $::env(PILOT_MACRO)] -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid macros -layers {M4 M5}

# Build and check
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report and save
report_design_area
save_checkpoint 2_3_pdn
