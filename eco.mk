# Late change on copies of the frozen sources

.PHONY: eco-sources eco-synth eco-verilog-files

ECO_BUILD := build/eco
ECO_SOURCE_DIR := $(ECO_BUILD)/src
ECO_SOURCE_FOLDERS := $(strip rtl model tb $(wildcard tests))
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_SOURCE_STAMP := $(ECO_BUILD)/sources.stamp
ECO_SOURCE_DONE := $(ECO_SOURCE_DIR)/.patched

# Stamp the frozen sources, the patches and this file by content
$(ECO_SOURCE_STAMP): FORCE
	@mkdir -p $(ECO_BUILD)
	@{ find $(ECO_SOURCE_FOLDERS) -type f -print0 | sort -z | xargs -0 sha256sum; \
	   for patch in $(ECO_PATCHES); do \
	     if test -e $$patch; then sha256sum $$patch; else echo "absent $$patch"; fi; \
	   done; \
	   sha256sum eco.mk; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "eco: inputs of the patched sources changed"; fi

# Copy the frozen sources afresh and apply each patch in order
# Patches must apply exactly, with no fuzz, because the frozen sources never
# change and a hunk that needs fuzz was made against other sources.
$(ECO_SOURCE_DONE): $(ECO_SOURCE_STAMP)
	@echo "eco: copying $(ECO_SOURCE_FOLDERS) to $(ECO_SOURCE_DIR)"
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)
	cp -r $(ECO_SOURCE_FOLDERS) $(ECO_SOURCE_DIR)/
	@for patch in $(ECO_PATCHES); do \
	  if test -e $$patch; then \
	    echo "eco: applying $$patch"; \
	    patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p1 \
	      -d $(ECO_SOURCE_DIR) -i $(CURDIR)/$$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	  else \
	    echo "eco: $$patch absent, skipped"; \
	  fi; \
	done
	touch $@

# Point the design files at the patched copies
$(ECO_BUILD)/design.json: design.json scripts/eco_design.py $(ECO_SOURCE_DONE)
	python3 scripts/eco_design.py $< $(ECO_SOURCE_DIR) $@
$(ECO_BUILD)/ce_node.json: designs/ce_node.json scripts/eco_design.py $(ECO_SOURCE_DONE)
	python3 scripts/eco_design.py $< $(ECO_SOURCE_DIR) $@

eco-sources: $(ECO_SOURCE_DONE) $(ECO_BUILD)/design.json $(ECO_BUILD)/ce_node.json

# Print a level's synthesis sources, for the patched list below
eco-verilog-files: FORCE
	@echo $(VERILOG_FILES)

# Synthesize the patched node as the frozen one, in a build folder of its own
# The node's source list comes from its flow settings, with each file taken
# from the patched copy.
ECO_FLOW_BUILD := $(ECO_BUILD)/flow
ECO_NODE_VERILOG = $(addprefix $(ECO_SOURCE_DIR)/,$(shell $(MAKE) -s --no-print-directory LEVEL=ce_node eco-verilog-files))
eco-synth: eco-sources
	@echo "eco: synthesis of the patched node in $(ECO_FLOW_BUILD)"
	$(MAKE) --no-print-directory LEVEL=ce_node FLOW_BUILD=$(ECO_FLOW_BUILD) VERILOG_FILES="$(ECO_NODE_VERILOG)" synth

# Layout ECO of the node on its frozen routed database
# The frozen flow's final stage, GDS and views then run on the ECO's last
# checkpoint, in the same build folder as the patched synthesis; the final
# stage fails on any pin over its slew or capacitance limit, as the top's does.
ECO_NODE_MAKE = $(MAKE) --no-print-directory LEVEL=ce_node FLOW_BUILD=$(ECO_FLOW_BUILD) \
  VERILOG_FILES="$(ECO_NODE_VERILOG)" ECO_STAGES=flow/ce_node_eco.mk ECO_FROZEN_RESULTS=$(FLOW_BUILD)/ce_node/results \
  FINAL_TCL=flow/top_final.tcl FINAL_SCRIPTS="flow/corners.tcl flow/electrical_check.tcl" \
  FINAL_INPUT=7_3_eco_repair
.PHONY: eco-node eco-node-checks eco-node-except eco-node-except_selftest
eco-node-%: eco-synth FORCE
	$(ECO_NODE_MAKE) $*
eco-node: eco-synth
	$(ECO_NODE_MAKE) gds views

# Clock insertion, skew and SLVT share of the ECO node, with their self-tests
eco-node-checks: eco-node
	$(ECO_NODE_MAKE) clock_check clock_check_selftest slvt_check slvt_check_selftest

# Write the ECO's removed cells into the [frozen] except list of its sign-off
# The list is committed, and the check fails when the ECO's record differs.
ECO_NODE_RECORD := $(ECO_FLOW_BUILD)/ce_node/reports/eco_cells.tsv
ECO_NODE_CONFIG := signoff/ce_node_eco.toml
eco-node-except: eco-node
	python3 scripts/eco_frozen_except.py $(ECO_NODE_RECORD) $(ECO_NODE_CONFIG)
eco-node-except_check: eco-node
	python3 scripts/eco_frozen_except.py --check $(ECO_NODE_RECORD) $(ECO_NODE_CONFIG)

# Show the list check failing on a record with one more removed cell
ECO_BAD_RECORD := $(ECO_BUILD)/selftest/eco_cells.tsv
eco-node-except_selftest: eco-node
	@echo "eco: except list against a record with one more removed cell, which must fail"
	@mkdir -p $(dir $(ECO_BAD_RECORD))
	{ cat $(ECO_NODE_RECORD); printf 'removed\t_selftest_\tINVx1_ASAP7_75t_R\t\n'; } > $(ECO_BAD_RECORD)
	if python3 scripts/eco_frozen_except.py --check $(ECO_BAD_RECORD) $(ECO_NODE_CONFIG); \
	  then echo "eco: the check passed a stale list"; exit 1; fi

# Reassembled array on the frozen array's layout with the ECO node
# The frozen array's results are read where the frozen flow left them, so a
# rebuilt array is taken up by the next call.
ECO_TOP_MAKE = $(MAKE) --no-print-directory LEVEL=ce_array FLOW_BUILD=$(ECO_FLOW_BUILD) \
  ECO_STAGES=flow/ce_array_eco.mk ECO_FROZEN_TOP_RESULTS=$(FLOW_BUILD)/ce_array/results
.PHONY: eco-array eco-array-flat_timing eco-array-flat_clock_check eco-array-chain_hops eco-array-slvt_check \
  eco-array-flat_input_arrival eco-array-view_correlation eco-array-flat_worst_paths
eco-array: eco-node
	$(ECO_TOP_MAKE) eco_gds
eco-array-flat_timing: eco-node
	$(ECO_TOP_MAKE) eco_flat_timing
eco-array-flat_clock_check: eco-node
	$(ECO_TOP_MAKE) eco_flat_clock_check
eco-array-flat_input_arrival: eco-node
	$(ECO_TOP_MAKE) eco_flat_input_arrival
eco-array-view_correlation: eco-node
	$(ECO_TOP_MAKE) eco_view_correlation
eco-array-flat_worst_paths: eco-node
	$(ECO_TOP_MAKE) eco_flat_worst_paths
eco-array-chain_hops: eco-node
	$(ECO_TOP_MAKE) eco_chain_hops
eco-array-slvt_check: eco-node
	$(ECO_TOP_MAKE) eco_slvt_check
