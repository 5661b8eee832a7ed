# Channel-estimation array implementation

.PHONY: FORCE help ci-flow
.DELETE_ON_ERROR:
SHELL := /bin/bash

FLOW_BUILD ?= build/flow
LEVELS := ce_node ce_array

help:
	@echo "Targets: ci-flow, LEVEL-STAGE for LEVEL in $(LEVELS)"
	@echo "Stages: lint synth floorplan scan_swap pdn place scan_stitch spares detail_place"
	@echo "        report picture check check_selftest equivalence abstract"

# Run the node through global placement and prove its netlist
ci-flow: ce_node-check ce_node-check_selftest ce_node-report ce_node-equivalence

# Hand each level's targets to a run with its own settings
# LEVEL-STAGE runs that level up to that stage, as ce_node-place does through
# global placement. The array is built on the node's abstract and timing
# views, which the node's own run brings up to date first.
ce_array_BELOW := ce_node-abstract
define level_targets
$(1)-%: $$($(1)_BELOW) FORCE
	@$$(MAKE) --no-print-directory LEVEL=$(1) $$*
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

FORCE:

ifneq ($(LEVEL),)

include flow/asap7.mk
include flow/$(LEVEL).mk
include tools/tools.mk

LEVEL_DIR := $(FLOW_BUILD)/$(LEVEL)
export RESULTS_DIR := $(LEVEL_DIR)/results
export REPORTS_DIR := $(LEVEL_DIR)/reports
export NUM_CORES := $(THREADS)
LOGS := $(LEVEL_DIR)/logs
STAMPS := $(LEVEL_DIR)/stamps
R := $(RESULTS_DIR)

# Settings that a script reads, found by their names in it
script_settings = $(sort $(patsubst env(%),%,$(shell grep -oh 'env([A-Z0-9_]*)' $(1))))

# Stamp the content of a stage's inputs, rewritten only when it changes
# A stage is redone when its stamp changes, never for a file's date alone:
# the stamp holds the scripts, the settings that they read, the constraints
# and the checkpoint before it.
# $(call stamp,STAMP,FILES,SCRIPTS)
define stamp
	@mkdir -p $(STAMPS) $(LOGS) $(RESULTS_DIR) $(REPORTS_DIR)
	@{ sha256sum $(2) $(3); \
	   $(foreach name,$(call script_settings,$(3)),printf '%s=%s\n' '$(name)' '$($(name))';) } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "$(LEVEL): inputs of $(notdir $(basename $(1))) changed"; fi
endef

# Lint
lint: FORCE
	@mkdir -p $(LOGS)
	@echo "$(LEVEL): lint"
	$(call lint,$(DESIGN_NAME),$(LOGS)/elaborated.v,$(LOGS)/lint.log)

# Synthesis
$(STAMPS)/synth.stamp: $(VERILOG_FILES) $(SDC_FILE) $(NODE_VIEWS) tools/synth.tcl FORCE
	$(call stamp,$@,$(VERILOG_FILES) $(SDC_FILE) $(NODE_VIEWS),tools/synth.tcl)
$(R)/1_synth.v: $(STAMPS)/synth.stamp
	@echo "$(LEVEL): synthesis"
	$(call synthesize,$(R),$(REPORTS_DIR),$(LOGS))
synth: $(R)/1_synth.v

# Layout stages, each from the checkpoint before it
# A level may name its own script for a stage, as the array does for its
# floorplan and power grid.
# $(call layout_stage,STAGE,SCRIPT,INPUT,OUTPUT)
define layout_stage
$(STAMPS)/$(1).stamp: $(3) $(2) flow/common.tcl $(SDC_FILE) FORCE
	$$(call stamp,$$@,$(3) $(SDC_FILE),$(2) flow/common.tcl)
$(4): $(STAMPS)/$(1).stamp
	@echo "$(LEVEL): $(1)"
	$$(call layout,$(2),$(LOGS)/$(1).log)
$(1): $(4)
endef
FLOORPLAN_TCL ?= flow/floorplan.tcl
PDN_TCL ?= flow/pdn.tcl
$(eval $(call layout_stage,floorplan,$(FLOORPLAN_TCL),$(R)/1_synth.v,$(R)/2_1_floorplan.odb))
$(eval $(call layout_stage,scan_swap,flow/scan_swap.tcl,$(R)/2_1_floorplan.odb,$(R)/2_2_scan_swap.odb))
$(eval $(call layout_stage,pdn,$(PDN_TCL),$(R)/2_2_scan_swap.odb,$(R)/2_3_pdn.odb))
$(eval $(call layout_stage,place,flow/place.tcl,$(R)/2_3_pdn.odb,$(R)/3_1_place_gp.odb))
$(eval $(call layout_stage,scan_stitch,flow/scan_stitch.tcl,$(R)/3_1_place_gp.odb,$(R)/3_2_scan_stitch.odb))
$(eval $(call layout_stage,spares,flow/spares.tcl,$(R)/3_2_scan_stitch.odb,$(R)/3_3_spares.odb))
$(eval $(call layout_stage,detail_place,flow/detail_place.tcl,$(R)/3_3_spares.odb,$(R)/3_4_place.odb))
$(eval $(call layout_stage,place_report,flow/place_report.tcl,$(R)/3_4_place.odb,$(REPORTS_DIR)/place_wns.rpt))
report: place_report

# Picture of the placed layout
export PICTURE_DEF := $(R)/3_4_place.def
export PICTURE_PNG := $(LEVEL_DIR)/$(LEVEL)_place.png
export PICTURE_RESOLUTION := 0.15
$(STAMPS)/picture.stamp: $(R)/3_4_place.odb flow/picture.tcl FORCE
	$(call stamp,$@,$(PICTURE_DEF),flow/picture.tcl)
$(PICTURE_PNG): $(STAMPS)/picture.stamp
	@echo "$(LEVEL): picture"
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
picture: $(PICTURE_PNG)

# Floorplan and scan targets on the placed layout
CHECK_INPUTS := $(R)/3_4_place.def $(R)/3_2_scan_chains.txt
$(STAMPS)/check.stamp: $(R)/3_4_place.odb scripts/check_floorplan.py FORCE
	$(call stamp,$@,$(CHECK_INPUTS),scripts/check_floorplan.py)
$(LOGS)/check.log: $(STAMPS)/check.stamp
	@echo "$(LEVEL): floorplan check"
	python3 scripts/check_floorplan.py $(CHECK_INPUTS) 2>&1 | tee $@.part; test $${PIPESTATUS[0]} -eq 0
	mv $@.part $@
check: $(LOGS)/check.log

# Show the check failing on a pin moved off its track
BAD_DEF := $(LEVEL_DIR)/check_selftest/off_track_pin.def
check_selftest: $(R)/3_4_place.odb
	@echo "$(LEVEL): floorplan check on a pin moved off track, which must fail"
	@mkdir -p $(dir $(BAD_DEF))
	python3 scripts/check_floorplan.py --move-pin clk 0.010 --write-def $(BAD_DEF) $(CHECK_INPUTS) > /dev/null
	if python3 scripts/check_floorplan.py $(BAD_DEF) $(R)/3_2_scan_chains.txt > $(LOGS)/check_selftest.log 2>&1; \
	  then echo "$(LEVEL): the check passed a pin off its track"; exit 1; \
	  else grep -m1 FAIL $(LOGS)/check_selftest.log; fi

# Equivalence of the placed netlist with the RTL
EQUIV_DIR := $(LEVEL_DIR)/equivalence
$(STAMPS)/equivalence.stamp: $(R)/1_synth.v $(R)/3_4_place.odb FORCE
	$(call stamp,$@,$(R)/reference.v $(R)/3_4_place.v,tools/tools.mk)
$(LOGS)/equivalence.log: $(STAMPS)/equivalence.stamp
	@echo "$(LEVEL): equivalence of the placed netlist"
	$(call prove,$(R)/3_4_place.v,$(EQUIV_DIR),$@)
equivalence: $(LOGS)/equivalence.log

# Abstract and timing views, one session a corner
ifneq ($(ABSTRACT_SDC_FILE),)
$(STAMPS)/abstract.stamp: $(R)/3_4_place.odb flow/abstract.tcl $(ABSTRACT_SDC_FILE) FORCE
	$(call stamp,$@,$(R)/3_4_place.odb $(ABSTRACT_SDC_FILE),flow/abstract.tcl flow/common.tcl)
$(R)/$(LEVEL).lef: $(STAMPS)/abstract.stamp
	@echo "$(LEVEL): abstract and timing views"
	ABSTRACT_CORNER=slow $(call layout,flow/abstract.tcl,$(LOGS)/abstract_slow.log)
	ABSTRACT_CORNER=typical $(call layout,flow/abstract.tcl,$(LOGS)/abstract_typical.log)
	ABSTRACT_CORNER=fast $(call layout,flow/abstract.tcl,$(LOGS)/abstract_fast.log)
abstract: $(R)/$(LEVEL).lef
endif

endif
