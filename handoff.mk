# Hand-off views

ifeq ($(LEVEL),)

.PHONY: handoff handoff_frozen pin_compare pin_compare_selftest handoff_sdc_selftest pin_compare_release

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work

# Frozen design
FROZEN_NODE_RESULTS := $(FLOW_BUILD)/ce_node/results
FROZEN_ARRAY_RESULTS := $(FLOW_BUILD)/ce_array/results
FROZEN_FLAT_DIR := $(FLOW_BUILD)/ce_array/flat
FROZEN_ARRAY_SIGNOFF ?= build/signoff/ce_array

# ECO node and the reassembled top
# The reassembled top keeps the frozen top's netlist, wires and database,
# so only its GDS and the node inside it are its own.
ECO_NODE_RESULTS ?= $(ECO_FLOW_BUILD)/ce_node/results
ECO_NODE_CONFIG ?= signoff/ce_node_eco.toml
ECO_ARRAY_CONFIG ?= signoff/ce_array_eco.toml
ECO_ARRAY_DIR ?= $(ECO_FLOW_BUILD)/ce_array/reassembled
ECO_ARRAY_GDS ?= $(ECO_ARRAY_DIR)/6_final.gds
ECO_ARRAY_NETLIST ?= $(ECO_ARRAY_DIR)/6_final.v
ECO_ARRAY_SPEF ?= $(ECO_ARRAY_DIR)/6_final.spef
ECO_ARRAY_DB ?= $(FROZEN_ARRAY_RESULTS)/6_final.odb
ECO_ARRAY_SIGNOFF ?= build/signoff/ce_array_eco
ECO_ARRAY_FLAT_DIR ?= $(ECO_FLOW_BUILD)/ce_array/flat

# Constraints with port delays as numbers, one file a mode and corner
# $(call handoff_sdc,LEVEL,SET,DATABASE,SPEF,CONFIG,MORE_SETTINGS)
define handoff_sdc
	$(MAKE) --no-print-directory LEVEL=$(1) handoff_sdc HANDOFF_SDC_DIR=$(HANDOFF_WORK)/$(2) \
	  HANDOFF_DB=$(3) HANDOFF_SPEF=$(4) HANDOFF_CONFIG=$(5) $(6)
endef

# Files of each assembly: destination, source and the run that made it
# $(call node_files,SET,RESULTS,LAYOUT_RUN,VIEWS_RUN)
node_files = \
  --file $(1)/ce_node.gds $(2)/6_final.gds '$(3), GDS' \
  --file $(1)/ce_node.lef $(2)/views/ce_node.lef '$(4), abstract of the routed node' \
  $(foreach corner,slow typical fast,--file $(1)/ce_node_$(corner).lib $(2)/views/ce_node_$(corner).lib \
    '$(4), timing model of the routed node at $(corner)') \
  --file $(1)/ce_node.v $(2)/6_final.v '$(3), netlist after fill' \
  --file $(1)/ce_node.spef $(2)/6_final.spef '$(3), extraction of the routed wires' \
  $(call sdc_files,$(1),ce_node)
# $(call array_files,SET,GDS,NETLIST,SPEF,GDS_RUN,FLAT_DIR,SIGNOFF_DIR)
array_files = \
  --file $(1)/ce_array.gds $(2) '$(5), GDS' \
  --file $(1)/ce_array.v $(3) 'make ce_array-final, netlist after fill' \
  --file $(1)/ce_array.spef $(4) 'make ce_array-final, extraction of the routed wires' \
  $(call sdc_files,$(1),ce_array) \
  $(foreach mode,func shift,$(foreach corner,slow fast,--file $(1)/flat/timing_$(mode)_$(corner).log \
    $(6)/timing_$(mode)_$(corner).log 'flat timing over both levels in $(mode) at $(corner)')) \
  --file $(1)/flat/view_correlation.txt $(6)/correlation/report.txt 'the node views against flat timing at every node pin' \
  $(foreach net,VDD VSS,--file $(1)/ir/$(net).log $(7)/ir/$(net).log 'sign-off run in $(7), static IR drop of $(net)' \
    --file $(1)/ir/$(net).voltage.csv $(7)/ir/$(net).voltage.csv 'sign-off run in $(7), voltage at every $(net) pin')
# $(call sdc_files,SET,DESIGN)
sdc_files = $(foreach mode,func shift,$(foreach corner,slow typical fast,--file $(1)/$(2).$(mode).$(corner).sdc \
  $(HANDOFF_WORK)/$(1)/$(2).$(mode).$(corner).sdc 'scripts/handoff_sdc.tcl, port delays resolved at $(corner)'))

FROZEN_FILES = $(call node_files,ce_node,$(FROZEN_NODE_RESULTS),make ce_node-gds,make ce_node-views) \
  $(call array_files,ce_array,$(FROZEN_ARRAY_RESULTS)/6_final.gds,$(FROZEN_ARRAY_RESULTS)/6_final.v, \
    $(FROZEN_ARRAY_RESULTS)/6_final.spef,make ce_array-gds,$(FROZEN_FLAT_DIR),$(FROZEN_ARRAY_SIGNOFF))
ECO_FILES = $(call node_files,ce_node_eco,$(ECO_NODE_RESULTS),make eco-node,make eco-node) \
  --file ce_node_eco/pin_compare.txt $(PIN_COMPARE_LOG) 'make pin_compare, frozen against ECO node' \
  $(call array_files,ce_array_eco,$(ECO_ARRAY_GDS),$(ECO_ARRAY_NETLIST),$(ECO_ARRAY_SPEF),make eco-array, \
    $(ECO_ARRAY_FLAT_DIR),$(ECO_ARRAY_SIGNOFF))

# Resolve the frozen assemblies' constraints
define frozen_sdc
	$(call handoff_sdc,ce_node,ce_node,$(FROZEN_NODE_RESULTS)/6_final.odb,$(FROZEN_NODE_RESULTS)/6_final.spef,signoff/ce_node.toml)
	$(call handoff_sdc,ce_array,ce_array,$(FROZEN_ARRAY_RESULTS)/6_final.odb,$(FROZEN_ARRAY_RESULTS)/6_final.spef,signoff/ce_array.toml)
endef

# Resolve the ECO assemblies' constraints, the top with the ECO node's views
define eco_sdc
	$(call handoff_sdc,ce_node,ce_node_eco,$(ECO_NODE_RESULTS)/6_final.odb,$(ECO_NODE_RESULTS)/6_final.spef,$(ECO_NODE_CONFIG))
	$(call handoff_sdc,ce_array,ce_array_eco,$(ECO_ARRAY_DB),$(ECO_ARRAY_SPEF),$(ECO_ARRAY_CONFIG),NODE_DIR=$(ECO_NODE_RESULTS)/views)
endef

# Pins of the frozen and the ECO node, in the abstract and every timing model
PIN_COMPARE_FROM ?= $(FROZEN_NODE_RESULTS)/views
PIN_COMPARE_TO ?= $(ECO_NODE_RESULTS)/views
PIN_COMPARE_LOG := $(HANDOFF_WORK)/pin_compare.txt
# $(call compare_pins,FIRST_DIR,SECOND_DIR,FIRST_LEF,SECOND_LEF)
compare_pins = python3 scripts/compare_pins.py --macro ce_node --lef $(3) $(4) \
  $(foreach corner,slow typical fast,--liberty $(corner) $(1)/ce_node_$(corner).lib $(2)/ce_node_$(corner).lib)
pin_compare: FORCE
	@echo "pin_compare: $(PIN_COMPARE_FROM) against $(PIN_COMPARE_TO)"
	@mkdir -p $(HANDOFF_WORK)
	$(call compare_pins,$(PIN_COMPARE_FROM),$(PIN_COMPARE_TO),$(PIN_COMPARE_FROM)/ce_node.lef,$(PIN_COMPARE_TO)/ce_node.lef) \
	  > $(PIN_COMPARE_LOG).part; status=$$?; cat $(PIN_COMPARE_LOG).part; test $$status -eq 0
	mv $(PIN_COMPARE_LOG).part $(PIN_COMPARE_LOG)

# Compare the node's views with those of an earlier release
# RELEASE_VIEWS names the views folder of the earlier release's frozen node,
# built from its own commit, and RELEASE_ECO_VIEWS, if given, its ECO node's.
# No pin may move; changed loads and limits are listed.
pin_compare_release: FORCE
	@test -n "$(RELEASE_VIEWS)" || { echo "pin_compare_release: give RELEASE_VIEWS=FOLDER"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)
	@echo "pin_compare_release: frozen node, $(RELEASE_VIEWS) against $(FROZEN_NODE_RESULTS)/views"
	$(call compare_pins,$(RELEASE_VIEWS),$(FROZEN_NODE_RESULTS)/views,$(RELEASE_VIEWS)/ce_node.lef,$(FROZEN_NODE_RESULTS)/views/ce_node.lef) \
	  > $(HANDOFF_WORK)/pin_compare_release.txt; status=$$?; tail -3 $(HANDOFF_WORK)/pin_compare_release.txt; test $$status -eq 0
	if test -n "$(RELEASE_ECO_VIEWS)"; then \
	  echo "pin_compare_release: ECO node, $(RELEASE_ECO_VIEWS) against $(ECO_NODE_RESULTS)/views"; \
	  $(call compare_pins,$(RELEASE_ECO_VIEWS),$(ECO_NODE_RESULTS)/views,$(RELEASE_ECO_VIEWS)/ce_node.lef,$(ECO_NODE_RESULTS)/views/ce_node.lef) \
	    > $(HANDOFF_WORK)/pin_compare_release_eco.txt; status=$$?; tail -3 $(HANDOFF_WORK)/pin_compare_release_eco.txt; test $$status -eq 0; fi

# Show the comparison passing the frozen node against itself and failing on a moved pin and an unread line
PIN_SELFTEST_DIR := $(HANDOFF_WORK)/pin_compare_selftest
PIN_SELFTEST_PIN := chain_in_valid
PIN_SELFTEST_SHIFT := 0.096
pin_compare_selftest: FORCE
	@mkdir -p $(PIN_SELFTEST_DIR)
	@echo "pin_compare: frozen node against itself, which must pass"
	$(call compare_pins,$(PIN_COMPARE_FROM),$(PIN_COMPARE_FROM),$(PIN_COMPARE_FROM)/ce_node.lef,$(PIN_COMPARE_FROM)/ce_node.lef) \
	  > $(PIN_SELFTEST_DIR)/same.log; status=$$?; tail -1 $(PIN_SELFTEST_DIR)/same.log; test $$status -eq 0
	@echo "pin_compare: $(PIN_SELFTEST_PIN) moved up by $(PIN_SELFTEST_SHIFT) um, which must fail"
	awk -v name=$(PIN_SELFTEST_PIN) -v shift=$(PIN_SELFTEST_SHIFT) '$$1 == "PIN" {inside = ($$2 == name)} \
	  inside && $$1 == "RECT" {$$3 += shift; $$5 += shift; moved++} 1; END {exit !moved}' \
	  $(PIN_COMPARE_FROM)/ce_node.lef > $(PIN_SELFTEST_DIR)/moved_pin.lef
	if $(call compare_pins,$(PIN_COMPARE_FROM),$(PIN_COMPARE_FROM),$(PIN_COMPARE_FROM)/ce_node.lef,$(PIN_SELFTEST_DIR)/moved_pin.lef) \
	    > $(PIN_SELFTEST_DIR)/moved_pin.log; then echo "pin_compare: the comparison passed a moved pin"; exit 1; fi
	grep '^  pin $(PIN_SELFTEST_PIN):\|^FAIL' $(PIN_SELFTEST_DIR)/moved_pin.log
	@echo "pin_compare: a line that the reader does not know, which must fail"
	sed '0,/^    USE SIGNAL ;$$/s//    USE SIGNAL ;\n    WIDTH 0.1 ;/' $(PIN_COMPARE_FROM)/ce_node.lef > $(PIN_SELFTEST_DIR)/unread_line.lef
	if $(call compare_pins,$(PIN_COMPARE_FROM),$(PIN_COMPARE_FROM),$(PIN_COMPARE_FROM)/ce_node.lef,$(PIN_SELFTEST_DIR)/unread_line.lef) \
	    > $(PIN_SELFTEST_DIR)/unread_line.log; then echo "pin_compare: the comparison passed an unread line"; exit 1; fi
	grep '^FAIL' $(PIN_SELFTEST_DIR)/unread_line.log
	@echo "pin_compare: one timing table entry 1 ps larger, which must pass and list that arc"
	awk '!done && match($$0, /values\("-?[0-9.]+/) {head = substr($$0, 1, RSTART + 7); value = substr($$0, RSTART + 8, RLENGTH - 8); \
	  $$0 = head (value + 1) substr($$0, RSTART + RLENGTH); done = 1} 1; END {exit !done}' \
	  $(PIN_COMPARE_FROM)/ce_node_slow.lib > $(PIN_SELFTEST_DIR)/changed_arc.lib
	python3 scripts/compare_pins.py --macro ce_node --lef $(PIN_COMPARE_FROM)/ce_node.lef $(PIN_COMPARE_FROM)/ce_node.lef \
	  --liberty slow $(PIN_COMPARE_FROM)/ce_node_slow.lib $(PIN_SELFTEST_DIR)/changed_arc.lib > $(PIN_SELFTEST_DIR)/changed_arc.log
	grep -m1 '^  changed arc .*largest change +1.00' $(PIN_SELFTEST_DIR)/changed_arc.log
	grep -q '^Pin comparison: 1 of [0-9]* timing tables at slow changed' $(PIN_SELFTEST_DIR)/changed_arc.log
	@echo "pin_compare: a timing table with one entry missing, which must fail"
	sed '0,/values("-\?[0-9.]*,/s//values("/' $(PIN_COMPARE_FROM)/ce_node_slow.lib > $(PIN_SELFTEST_DIR)/short_table.lib
	if python3 scripts/compare_pins.py --macro ce_node --lef $(PIN_COMPARE_FROM)/ce_node.lef $(PIN_COMPARE_FROM)/ce_node.lef \
	    --liberty slow $(PIN_COMPARE_FROM)/ce_node_slow.lib $(PIN_SELFTEST_DIR)/short_table.lib \
	    > $(PIN_SELFTEST_DIR)/short_table.log; then echo "pin_compare: the comparison passed a short table"; exit 1; fi
	grep '^FAIL' $(PIN_SELFTEST_DIR)/short_table.log

# Show the SDC check failing, on the frozen node's files
handoff_sdc_selftest: FORCE
	$(MAKE) --no-print-directory LEVEL=ce_node handoff_sdc_selftest HANDOFF_SDC_DIR=$(HANDOFF_WORK)/ce_node \
	  HANDOFF_DB=$(FROZEN_NODE_RESULTS)/6_final.odb HANDOFF_SPEF=$(FROZEN_NODE_RESULTS)/6_final.spef

# Both assemblies, frozen and ECO
handoff: ce_node-gds ce_node-views ce_array-gds ce_array-flat_timing ce_array-view_correlation eco-node eco-array
	$(frozen_sdc)
	$(eco_sdc)
	$(MAKE) --no-print-directory eco-array-flat_timing eco-array-view_correlation pin_compare
	python3 scripts/handoff.py collect --out $(HANDOFF_DIR) --target handoff --sets ce_node ce_array ce_node_eco ce_array_eco \
	  --signoff $(FROZEN_ARRAY_SIGNOFF)/report.json --signoff $(ECO_ARRAY_SIGNOFF)/report.json \
	  $(FROZEN_FILES) $(ECO_FILES)

# The frozen assemblies alone, for use before the ECO is built
handoff_frozen: ce_node-gds ce_node-views ce_array-gds ce_array-flat_timing ce_array-view_correlation
	$(frozen_sdc)
	python3 scripts/handoff.py collect --out $(HANDOFF_DIR) --target handoff_frozen --sets ce_node ce_array \
	  --signoff $(FROZEN_ARRAY_SIGNOFF)/report.json $(FROZEN_FILES)

endif

ifneq ($(LEVEL),)

# Write and check one level's constraints at every corner
# The caller names the routed database, its SPEF and the sign-off
# configuration whose modes list the SDC files and their variables.
HANDOFF_CORNERS := slow typical fast
handoff_sdc: FORCE
	@mkdir -p $(HANDOFF_SDC_DIR)
	python3 scripts/handoff.py modes $(HANDOFF_CONFIG) > $(HANDOFF_SDC_DIR)/modes.tsv
	@while IFS=$$'\t' read -r mode sdc vars; do \
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "$(LEVEL): hand-off SDC of $$mode at $$corner from $(HANDOFF_DB)"; \
	    export HANDOFF_CORNER=$$corner HANDOFF_SDC="$$sdc" HANDOFF_VARS="$$vars" HANDOFF_DB=$(HANDOFF_DB) \
	      HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_OUT=$(HANDOFF_SDC_DIR)/$(DESIGN_NAME).$$mode.$$corner.sdc; \
	    { HANDOFF_STEP=write $(call check_script,scripts/handoff_sdc.tcl,$(HANDOFF_SDC_DIR)/$$mode.$$corner.write.log); } || exit 1; \
	    grep -h '^Hand-off SDC: largest' $(HANDOFF_SDC_DIR)/$$mode.$$corner.write.log; \
	    { HANDOFF_STEP=check $(call check_script,scripts/handoff_sdc.tcl,$(HANDOFF_SDC_DIR)/$$mode.$$corner.check.log); } || exit 1; \
	  done; \
	done < $(HANDOFF_SDC_DIR)/modes.tsv

# Show the check failing on a file with one input delay 5 ps late and on one that keeps its reference pins
HANDOFF_SELFTEST_DIR = $(HANDOFF_SDC_DIR)/selftest
HANDOFF_SELFTEST_FROM = $(HANDOFF_SDC_DIR)/$(DESIGN_NAME).func.slow
handoff_sdc_selftest: FORCE
	@mkdir -p $(HANDOFF_SELFTEST_DIR)
	@echo "$(LEVEL): hand-off SDC with one input delay 5 ps late, which must fail"
	awk '!done && $$1 == "set_input_delay" && / -max / {$$2 = sprintf("%.4f", $$2 + 5); done = 1} 1; END {exit !done}' \
	  $(HANDOFF_SELFTEST_FROM).sdc > $(HANDOFF_SELFTEST_DIR)/late_input.sdc
	cp $(HANDOFF_SELFTEST_FROM).slack.tsv $(HANDOFF_SELFTEST_DIR)/late_input.slack.tsv
	if HANDOFF_STEP=check HANDOFF_CORNER=slow HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=none \
	    HANDOFF_OUT=$(HANDOFF_SELFTEST_DIR)/late_input.sdc $(call check_script,scripts/handoff_sdc.tcl,$(HANDOFF_SELFTEST_DIR)/late_input.log); \
	  then echo "$(LEVEL): the check passed a late input delay"; exit 1; fi
	@echo "$(LEVEL): hand-off SDC that keeps its reference pins, which must fail"
	cp $(HANDOFF_SELFTEST_FROM).raw.sdc $(HANDOFF_SELFTEST_DIR)/reference_pins.sdc
	cp $(HANDOFF_SELFTEST_FROM).slack.tsv $(HANDOFF_SELFTEST_DIR)/reference_pins.slack.tsv
	if HANDOFF_STEP=check HANDOFF_CORNER=slow HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=none \
	    HANDOFF_OUT=$(HANDOFF_SELFTEST_DIR)/reference_pins.sdc $(call check_script,scripts/handoff_sdc.tcl,$(HANDOFF_SELFTEST_DIR)/reference_pins.log); \
	  then echo "$(LEVEL): the check passed a reference pin"; exit 1; fi

endif
