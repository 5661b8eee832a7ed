# Array power grid

source flow/common.tcl
load_checkpoint 2_2_scan_swap

# Connect every supply pin, the nodes' too
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and straps over the spine and channels, M7 over everything
# M5 and M6 stop at the nodes, whose abstracts block those layers. M7 runs
# north to south over nodes and spine alike and carries the array's supply
# pins, where the chip grid's vias land.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) \
  -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -spacing $::env(PDN_M7_SPACING) \
  -pitch $::env(PDN_M7_PITCH) -offset $::env(PDN_M7_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 cuts apart, or they break the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(PDN_M7_CUT_PITCH)

# Join the nodes' M6 supply straps to the M7 straps above them
define_pdn_grid -name nodes -voltage_domains CORE -macro -cells $::env(NODE_MACRO) \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid nodes -layers {M6 M7} -cut_pitch $::env(PDN_M7_CUT_PITCH)

# Reach the P memory's M4 supply bars from M5
define_pdn_grid -name memory -voltage_domains CORE -macro -cells $::env(P_MACRO) \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid memory -layers {M4 M5}

# Build and check
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report and save
report_design_area
save_checkpoint 2_3_pdn
