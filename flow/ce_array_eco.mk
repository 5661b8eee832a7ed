# Reassembled array after the node ECO

# The reassembled array keeps the frozen array's layout, netlist and
# extraction, and takes the ECO node's abstract, timing views, netlist, SPEF
# and GDS, which this level's settings find under the ECO build folder.
ECO_FROZEN_TOP_RESULTS ?= build/flow/ce_array/results
ECO_TOP_DIR := $(LEVEL_DIR)/reassembled
ECO_TOP_GDS := $(ECO_TOP_DIR)/6_final.gds

# Copy the frozen array's layout, netlist and extraction as the reassembled array's
# Sign-off compares the copy with the frozen array, which must be a file of
# its own.
ECO_TOP_FILES := 6_final.def 6_final.v 6_final.spef
$(STAMPS)/eco_copy.stamp: FORCE
	$(call stamp,$@,$(addprefix $(ECO_FROZEN_TOP_RESULTS)/,$(ECO_TOP_FILES)),flow/ce_array_eco.mk)
$(ECO_TOP_DIR)/6_final.def: $(STAMPS)/eco_copy.stamp
	@echo "$(LEVEL): frozen array from $(ECO_FROZEN_TOP_RESULTS)"
	@mkdir -p $(ECO_TOP_DIR)
	cp $(addprefix $(ECO_FROZEN_TOP_RESULTS)/,$(ECO_TOP_FILES)) $(ECO_TOP_DIR)/

# GDS of the reassembled array's DEF, merged with the ECO node's GDS
$(STAMPS)/eco_gds.stamp: $(ECO_TOP_DIR)/6_final.def FORCE
	$(call stamp,$@,$(ECO_TOP_DIR)/6_final.def $(GDS_CELL_FILES) $(ADDITIONAL_LEFS),flow/gds.py)
$(ECO_TOP_GDS): $(STAMPS)/eco_gds.stamp
	@echo "$(LEVEL): GDS of the frozen array with the ECO node"
	GDS_DEF=$(ECO_TOP_DIR)/6_final.def GDS_FILE=$@ \
	  klayout -zz -r flow/gds.py > $(LOGS)/eco_gds.log 2>&1 || { tail -5 $(LOGS)/eco_gds.log; exit 1; }
eco_gds: $(ECO_TOP_GDS)

# Flat timing of the frozen array with the ECO node in each copy
# $(call eco_flat_run,MODE,CORNER)
ECO_FLAT_DIR := $(LEVEL_DIR)/flat
ECO_FLAT_SETTINGS = FLAT_TOP_NETLIST=$(ECO_FROZEN_TOP_RESULTS)/6_final.v
define eco_flat_run
	@echo "$(LEVEL): flat timing of the reassembled array in $(1) at $(2)"
	{ $(call flat_settings,$(2),$(1),$(ECO_FROZEN_TOP_RESULTS)/6_final.spef,$(FLAT_NODE_SPEF)) $(ECO_FLAT_SETTINGS) \
	  $(call check_script,scripts/flat_timing.tcl,$(ECO_FLAT_DIR)/timing_$(1)_$(2).log); } || echo $(1) $(2) >> $(ECO_FLAT_DIR)/failed

endef
eco_flat_timing: $(ECO_FROZEN_TOP_RESULTS)/6_final.v $(FLAT_NODE_NETLIST) FORCE
	@mkdir -p $(ECO_FLAT_DIR)
	rm -f $(ECO_FLAT_DIR)/failed
	$(foreach mode,$(FLAT_MODES),$(foreach corner,slow fast,$(call eco_flat_run,$(mode),$(corner))))
	if test -e $(ECO_FLAT_DIR)/failed; then echo "$(LEVEL): flat timing failed in" `cat $(ECO_FLAT_DIR)/failed`; exit 1; fi

# The worst flat paths of the reassembled array, for the run record
eco_flat_worst_paths: $(ECO_FROZEN_TOP_RESULTS)/6_final.v $(FLAT_NODE_NETLIST) FORCE
	$(call flat_worst_paths,$(ECO_FLAT_DIR),$(ECO_FROZEN_TOP_RESULTS)/6_final.spef,$(ECO_FLAT_SETTINGS))

# The ECO node's timing views against flat timing at every node pin
eco_view_correlation: $(ECO_FROZEN_TOP_RESULTS)/6_final.v $(FLAT_NODE_NETLIST) FORCE
	$(call correlation,$(ECO_FLAT_DIR)/correlation,$(ECO_FROZEN_TOP_RESULTS)/6_final.v,$(ECO_FROZEN_TOP_RESULTS)/6_final.spef,$(NODE_DIR))

# Earliest arrival at each node input, flat, with the ECO node in each copy
eco_flat_input_arrival: $(ECO_FROZEN_TOP_RESULTS)/6_final.v $(FLAT_NODE_NETLIST) FORCE
	@mkdir -p $(ECO_FLAT_DIR)
	@echo "$(LEVEL): earliest arrival at the node inputs of the reassembled array, flat, at fast"
	$(call flat_settings,fast,func,$(ECO_FROZEN_TOP_RESULTS)/6_final.spef,$(FLAT_NODE_SPEF)) $(ECO_FLAT_SETTINGS) \
	  FLAT_PROBE_REPORT=$(ECO_FLAT_DIR)/input_arrival_fast.tsv \
	  $(call check_script,scripts/flat_input_arrival.tcl,$(ECO_FLAT_DIR)/input_arrival_fast.log)

# Chain hop slack into each node, flat, at both corners
# $(call eco_hops_run,CORNER)
define eco_hops_run
	$(call flat_settings,$(1),func,$(ECO_FROZEN_TOP_RESULTS)/6_final.spef,$(FLAT_NODE_SPEF)) $(ECO_FLAT_SETTINGS) \
	  FLAT_HOPS_REPORT=$(ECO_FLAT_DIR)/chain_hops_$(1).tsv \
	  $(call check_script,scripts/flat_chain_hops.tcl,$(ECO_FLAT_DIR)/chain_hops_$(1).log)
	cat $(ECO_FLAT_DIR)/chain_hops_$(1).tsv

endef
eco_chain_hops: $(ECO_FROZEN_TOP_RESULTS)/6_final.v $(FLAT_NODE_NETLIST) FORCE
	@mkdir -p $(ECO_FLAT_DIR)
	$(foreach corner,slow fast,$(call eco_hops_run,$(corner)))

# SLVT share of the frozen array's cells with the ECO node's in each copy
eco_slvt_check: $(ECO_FROZEN_TOP_RESULTS)/6_final.def $(NODE_RESULTS)/6_final.def FORCE
	@echo "$(LEVEL): SLVT share of the reassembled array"
	@mkdir -p $(LOGS)
	python3 scripts/check_slvt.py $(ECO_FROZEN_TOP_RESULTS)/6_final.def --max-share $(SLVT_MAX_SHARE) \
	  $(addprefix --block ,$(SLVT_BLOCKS)) 2>&1 | tee $(LOGS)/eco_slvt_check.log; test $${PIPESTATUS[0]} -eq 0

# Clock insertion, skew and the top's share, flat, with the ECO node in each copy
# The node's tree keeps its cells and places, but the ECO's route may move its
# wires, so the flat figures are measured again.
define eco_clock_run
	@echo "$(LEVEL): flat clock insertion and skew of the reassembled array at $(1)"
	$(call flat_settings,$(1),func,$(ECO_FROZEN_TOP_RESULTS)/6_final.spef,$(FLAT_NODE_SPEF)) $(ECO_FLAT_SETTINGS) \
	  CLOCK_CHECK_REPORT=$(ECO_FLAT_DIR)/clock_$(1).tsv CLOCK_SHARE_REPORT=$(ECO_FLAT_DIR)/clock_share_$(1).tsv \
	  $(call check_script,scripts/flat_clock_tree.tcl,$(ECO_FLAT_DIR)/clock_$(1).log)

endef
eco_flat_clock_check: $(ECO_FROZEN_TOP_RESULTS)/6_final.v $(FLAT_NODE_NETLIST) FORCE
	@mkdir -p $(ECO_FLAT_DIR)
	$(foreach corner,slow fast,$(call eco_clock_run,$(corner)))
