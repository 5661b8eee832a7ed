# Node ECO settings and stages

# Start
# The ECO starts from copies of the frozen node's routed database and its
# extraction, before fill, so that the frozen flow's final stage fills the
# rows around the new cells as it did around the old ones.
ECO_FROZEN_RESULTS ?= build/flow/ce_node/results
$(STAMPS)/eco_start.stamp: $(ECO_FROZEN_RESULTS)/5_2_route.odb $(ECO_FROZEN_RESULTS)/5_2_route.spef FORCE
	$(call stamp,$@,$(ECO_FROZEN_RESULTS)/5_2_route.odb $(ECO_FROZEN_RESULTS)/5_2_route.spef,flow/ce_node_eco.mk)
$(R)/7_0_frozen_route.odb: $(STAMPS)/eco_start.stamp
	@echo "$(LEVEL): ECO start from $(ECO_FROZEN_RESULTS)/5_2_route"
	cp $(ECO_FROZEN_RESULTS)/5_2_route.odb $(R)/7_0_frozen_route.odb
	cp $(ECO_FROZEN_RESULTS)/5_2_route.spef $(R)/7_0_frozen_route.spef

# Constraints
# Synthesis keeps the frozen node's constraints, so the new cones are built
# for the chain input's reserve as well. The layout stages read the ECO's own,
# which give the chain input the reserve that the frozen node kept for the
# saturating adder.
ECO_SDC_FILE := constraints/ce_node_eco.flow.sdc
$(R)/7_1_eco_netlist.odb $(R)/7_2_eco_route.odb $(R)/7_3_eco_repair.odb $(R)/6_final.odb: \
  private export SDC_FILE := $(ECO_SDC_FILE)

# Netlist
# The changed registers' cones come from the patched synthesis. A new cell
# takes a free spare of its master within the radius (um) of its place.
export ECO_NETLIST := $(R)/1_synth.v
export ECO_REGISTERS := u_chain.chain_out_data* *u_lane.residual?[0-9]*
export ECO_SPARE_PATTERN := spare_[0-9]*
export ECO_SPARE_RADIUS := 20

# Repair
# Repair aims 25 ps above zero at SS: on release 1.3's frozen node a margin
# of 10 ps left the chain input through the saturating adder at +19.7 ps in
# the flow and +28.2 ps in the sign-off, under the ECO node's goal of +30 ps.
export ECO_SETUP_MARGIN := 25
export ECO_TEST_CONTROLS := scan_en
export ECO_HOLD_MARGIN := 6

ECO_SCRIPTS := flow/corners.tcl flow/eco_node.tcl $(ECO_SDC_FILE)
$(eval $(call layout_stage,eco_netlist,flow/eco_node_netlist.tcl,$(R)/7_0_frozen_route.odb $(R)/1_synth.v,$(R)/7_1_eco_netlist.odb,$(ECO_SCRIPTS)))
$(eval $(call layout_stage,eco_route,flow/eco_node_route.tcl,$(R)/7_1_eco_netlist.odb,$(R)/7_2_eco_route.odb,$(ECO_SCRIPTS)))
$(eval $(call layout_stage,eco_repair,flow/eco_node_repair.tcl,$(R)/7_2_eco_route.odb,$(R)/7_3_eco_repair.odb,$(ECO_SCRIPTS)))
