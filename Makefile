# Channel-estimation array implementation

.PHONY: FORCE help ci-flow
.DELETE_ON_ERROR:
SHELL := /bin/bash

FLOW_BUILD ?= build/flow
LEVELS := ce_node ce_array

help:
	@echo "Targets: ci-flow, signoff, LEVEL-STAGE for LEVEL in $(LEVELS)"
	@echo "Stages: lint synth floorplan scan_swap pdn place scan_stitch spares detail_place"
	@echo "        cts cts_repair global_route detail_route eco final gds views"
	@echo "        report picture picture_route check check_selftest equivalence abstract"
	@echo "        power_sources power_sources_check power_sources_selftest count_cells count_cells_selftest probe"
	@echo "        electrical_check_selftest"
	@echo "        clock_check clock_check_selftest slvt_check slvt_check_selftest"
	@echo "        flat_timing flat_timing_selftest flat_clock_check flat_clock_check_selftest"
	@echo "        flat_input_arrival flat_input_arrival_selftest flat_worst_paths chain_hops"
	@echo "        view_correlation view_correlation_selftest view_correlation_paths"
	@echo "Checks: xcheck xcheck_selftest xcheck_netlist scan_check scan_check_selftest"
	@echo "        bench_checks bench_checks_selftest lane_banks lane_banks_selftest"
	@echo "        scan_check_top scan_check_top_selftest"

# Run the node through global placement and prove its netlist
ci-flow: ce_node-check ce_node-check_selftest ce_node-report ce_node-equivalence

# Build both assemblies to GDS, then run the own checks and the sign-off of
# all four configurations: the node and the top, frozen and after the late
# change. The nodes' sign-off comes before the tops', because a top's level
# check reads its node's verdict. The frozen and the ECO run of a level go side
# by side, each with its log in build/signoff_logs, except when they record,
# since both would write runs/signoff.csv. All four run even when one fails,
# and the target then fails at the end.
# The release bars compare every figure with runs/signoff.csv, which a run of
# its own writes first (make signoff SIGNOFF_FLAGS=--record).
SIGNOFF_FLAGS ?= --release
SIGNOFF_LOGS := build/signoff_logs
SIGNOFF_ORDER := "ce_node ce_node_eco" "ce_array ce_array_eco"
.PHONY: signoff signoff-checks signoff-eco-checks
signoff: signoff-checks signoff-eco-checks
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; for level in $(SIGNOFF_ORDER); do \
	  runs=""; \
	  for config in $$level; do \
	    echo "signoff run signoff/$$config.toml -j $(THREADS) $(SIGNOFF_FLAGS)"; \
	    signoff run signoff/$$config.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$$config.log 2>&1 & \
	    runs="$$runs $$!:$$config"; \
	    if test -n "$(filter --record,$(SIGNOFF_FLAGS))"; then wait $$!; fi; \
	  done; \
	  for run in $$runs; do \
	    wait $${run%%:*} || { status=1; echo "signoff: $${run#*:} failed"; }; \
	    cat $(SIGNOFF_LOGS)/$${run#*:}.log; \
	  done; \
	done; exit $$status

# Record runs: the four configurations one at a time, each a full run with
# --record after the own checks, the nodes before the tops, so that no run
# empties a folder that another run reads (a top's level check reads its
# node's report).
.PHONY: signoff-record
signoff-record:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--record

signoff-checks: ce_node-gds ce_node-views ce_array-gds
	$(MAKE) --no-print-directory ce_node-clock_check ce_node-slvt_check ce_node-count_cells ce_node-count_cells_selftest \
	  xcheck scan_check bench_checks
	$(MAKE) --no-print-directory ce_array-power_sources_check ce_array-flat_timing ce_array-flat_timing_selftest \
	  ce_array-flat_clock_check \
	  ce_array-flat_input_arrival ce_array-flat_input_arrival_selftest ce_array-view_correlation \
	  ce_array-view_correlation_selftest ce_array-slvt_check ce_array-count_cells \
	  ce_array-count_cells_selftest ce_array-electrical_check_selftest scan_check_top
signoff-eco-checks: signoff-checks
	$(MAKE) --no-print-directory eco-node-checks eco-node-except_check eco-node-except_selftest
	$(MAKE) --no-print-directory eco-array eco-array-flat_timing eco-array-flat_clock_check eco-array-flat_input_arrival \
	  eco-array-view_correlation eco-array-chain_hops eco-array-slvt_check
	$(MAKE) --no-print-directory pin_compare pin_compare_selftest

# Hand each level's targets to a run with its own settings
# LEVEL-STAGE runs that level up to that stage, as ce_node-place does through
# global placement. The array is built on the routed node's abstract and timing
# views, which the node's own run brings up to date first.
ce_array_BELOW := ce_node-views
define level_targets
$(1)-%: $$($(1)_BELOW) FORCE
	@$$(MAKE) --no-print-directory LEVEL=$(1) $$*
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

FORCE:

include ci.mk
include eco.mk
include handoff.mk
include formal.mk

# Reset and scan checks in simulation
ifeq ($(LEVEL),)

include tools/tools.mk

CHECKS_BUILD ?= build/checks
FLOW_HOME ?= /opt/orfs/flow
NODE_RESULTS := $(FLOW_BUILD)/ce_node/results
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODEL_FILES := $(wildcard tb/models/*.v)

# Cell models of the kit, with run-time copies for the LVT and SLVT cells
# The kit's models cover RVT only. The other thresholds share its functions, so
# copies with the names changed stand in for them, without the primitives that
# the RVT files already define.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_NAMES := asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 \
  asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty
CELL_COPY_DIR := $(CHECKS_BUILD)/cells
CELL_MODELS := $(foreach name,$(CELL_MODEL_NAMES),$(CELL_MODEL_DIR)/$(name).v \
  $(CELL_COPY_DIR)/$(name)_L.v $(CELL_COPY_DIR)/$(name)_SL.v)
$(CELL_COPY_DIR)/%_L.v $(CELL_COPY_DIR)/%_SL.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(CELL_COPY_DIR)
	awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $< | \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $(CELL_COPY_DIR)/$*_L.v
	awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $< | \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' > $(CELL_COPY_DIR)/$*_SL.v

# Show a simulation's progress and pass it only on its PASS line
# $(call simulation_result,LOG)
simulation_result = status=$$?; grep -E '^(X check|Scan shift|PASS|FAIL|FATAL)' $(1); \
  test $$status -eq 0 && grep -q '^PASS' $(1)

# Four-state reset check of the RTL
XCHECK_DIR := $(CHECKS_BUILD)/xcheck
xcheck: FORCE
	@echo "xcheck: RTL from X through both resets at their minimum length"
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(RTL_FILES) $(MODEL_FILES) tb/ce_xcheck_tb.sv > $(XCHECK_DIR)/rtl.f
	$(call simulate,$(XCHECK_DIR)/rtl.f,ce_xcheck_tb,1,$(XCHECK_DIR)/rtl.log); \
	  $(call simulation_result,$(XCHECK_DIR)/rtl.log)

# Show the reset check failing on a pilot input whose head_valid has no reset
XCHECK_BAD_RTL := $(XCHECK_DIR)/selftest/ce_pilot_in.sv
xcheck_selftest: FORCE
	@echo "xcheck: RTL with the reset of the pilot input's head_valid taken out, which must fail"
	@mkdir -p $(dir $(XCHECK_BAD_RTL))
	sed "/^      head_valid <= 1'b0;$$/d" rtl/ce_pilot_in.sv > $(XCHECK_BAD_RTL)
	! cmp -s rtl/ce_pilot_in.sv $(XCHECK_BAD_RTL)
	printf '%s\n' $(subst rtl/ce_pilot_in.sv,$(XCHECK_BAD_RTL),$(RTL_FILES)) $(MODEL_FILES) tb/ce_xcheck_tb.sv \
	  > $(XCHECK_DIR)/selftest/rtl.f
	if $(call simulate,$(XCHECK_DIR)/selftest/rtl.f,ce_xcheck_tb,1,$(XCHECK_DIR)/selftest/rtl.log); \
	  then echo "xcheck: the check passed a register without reset"; exit 1; fi
	grep -m3 '^FAIL: clk cycle' $(XCHECK_DIR)/selftest/rtl.log
	grep '^FATAL\|^FAIL: [0-9]' $(XCHECK_DIR)/selftest/rtl.log

# Internal assertions over every run of the testbench
# The sign-off's bench may not reach inside the design, so the assertions that
# are bound into the RTL run here: every clock gate open while its local reset
# is asserted, and the configuration unchanged from the synchronized enable rise
# to its copy. Each run must pass with all gate checks attached and no cut copy.
BENCH_CHECKS_DIR := $(CHECKS_BUILD)/bench_checks
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.split()[0].removeprefix("+test=") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
GATE_CHECKS := 53
CLK_PERIOD_NS := 0.941

# $(call bench_check_result,LOG)
bench_check_result = status=$$?; \
  gates=$$(awk '/^Gate check: .* held open in / && $$(NF - 4) == $$(NF - 2) && $$(NF - 2) > 0' $(1) | wc -l); \
  closed=$$(grep -c 'Gate check: .* closed during' $(1)); \
  copy=$$(grep -m1 '^Copy check:' $(1)); \
  echo "$$run: $$gates of $(GATE_CHECKS) gates open in every reset cycle, $$closed reports of a closed gate, $${copy\#Copy check: }"; \
  grep -m3 'ERROR\|Error' $(1); \
  test $$status -eq 0 && grep -q '^BENCH PASS' $(1) && test $$gates -eq $(GATE_CHECKS) && test $$closed -eq 0 && \
    grep -q '^Copy check: [0-9]* copies taken, 0 windows cut' $(1)

bench_checks: FORCE
	@echo "bench_checks: clock gates in reset and the configuration copy, over every run of the testbench"
	@mkdir -p $(BENCH_CHECKS_DIR)
	printf '%s\n' $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) tb/ce_array_checks.sv > $(BENCH_CHECKS_DIR)/rtl.f
	failed=0; \
	  for run in $(BENCH_RUNS); do \
	    $(call simulate_run,$(BENCH_CHECKS_DIR)/rtl.f,ce_array_tb,+test=$$run +period_ns=$(CLK_PERIOD_NS),$(BENCH_CHECKS_DIR)/$$run.log); \
	    ( $(call bench_check_result,$(BENCH_CHECKS_DIR)/$$run.log) ) || failed=$$((failed + 1)); \
	  done; \
	  echo "bench_checks: $$failed failing runs"; test $$failed -eq 0
	grep -h '^Copy check:' $(BENCH_CHECKS_DIR)/reset_cdc.log | grep -v '^Copy check: 0 copies'

# Show the assertions failing on a lane gate without its reset term and on the
# register file as frozen before design-review finding T1
BENCH_CHECKS_BAD := $(BENCH_CHECKS_DIR)/selftest
bench_checks_selftest: FORCE
	@echo "bench_checks: lane gate closed in reset, which must fail in the resets run"
	@mkdir -p $(BENCH_CHECKS_BAD)
	sed 's/^    \.enable      (enable || reset),$$/    .enable      (enable),/' rtl/ce_lane.sv > $(BENCH_CHECKS_BAD)/ce_lane.sv
	! cmp -s rtl/ce_lane.sv $(BENCH_CHECKS_BAD)/ce_lane.sv
	printf '%s\n' $(subst rtl/ce_lane.sv,$(BENCH_CHECKS_BAD)/ce_lane.sv,$(RTL_FILES)) $(MODEL_FILES) $(BENCH_FILES) \
	  tb/ce_array_checks.sv > $(BENCH_CHECKS_BAD)/gate.f
	run=resets; if $(call simulate_run,$(BENCH_CHECKS_BAD)/gate.f,ce_array_tb,+test=resets +period_ns=$(CLK_PERIOD_NS),$(BENCH_CHECKS_BAD)/gate.log); \
	  $(call bench_check_result,$(BENCH_CHECKS_BAD)/gate.log); \
	  then echo "bench_checks: the gate check passed a lane gate closed in reset"; exit 1; fi
	@echo "bench_checks: register file of commit ababbf0, which must fail in the reset_cdc run"
	git show ababbf0:rtl/ce_ahb_regs.sv > $(BENCH_CHECKS_BAD)/ce_ahb_regs.sv
	printf '%s\n' $(subst rtl/ce_ahb_regs.sv,$(BENCH_CHECKS_BAD)/ce_ahb_regs.sv,$(RTL_FILES)) $(MODEL_FILES) $(BENCH_FILES) \
	  tb/ce_array_checks.sv > $(BENCH_CHECKS_BAD)/copy.f
	run=reset_cdc; if $(call simulate_run,$(BENCH_CHECKS_BAD)/copy.f,ce_array_tb,+test=reset_cdc +period_ns=$(CLK_PERIOD_NS),$(BENCH_CHECKS_BAD)/copy.log); \
	  $(call bench_check_result,$(BENCH_CHECKS_BAD)/copy.log); \
	  then echo "bench_checks: the copy check passed a copy cut by hresetn"; exit 1; fi

# The same check with the routed node in place of its RTL
# The node's RTL modules are left out of the list, and the kit's ICG model
# replaces the testbench's.
NODE_ONLY_MODULES := ce_node ce_node_ctrl ce_node_memory ce_lane ce_complex_mult ce_residual_scale ce_bcast_regs \
  ce_chain_adder ce_pilot_writer ce_readout ce_sram_256x128 ce_sram_256x64
xcheck_netlist: $(NODE_RESULTS)/6_final.v $(CELL_MODELS) FORCE
	@echo "xcheck: RTL top with the routed node from X through both resets"
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(filter-out $(foreach module,$(NODE_ONLY_MODULES),rtl/$(module).sv),$(RTL_FILES)) \
	  tb/models/fakeram7_256x256.v $(NODE_RESULTS)/6_final.v tb/ce_xcheck_tb.sv > $(XCHECK_DIR)/netlist.f
	$(call simulate_netlist,$(XCHECK_DIR)/netlist.f,$(CELL_MODELS) tb/models/fakeram_256x128.v \
	  tb/models/fakeram_256x64.v,ce_xcheck_tb,,$(XCHECK_DIR)/netlist.log); \
	  $(call simulation_result,$(XCHECK_DIR)/netlist.log)

# Scan shift through every chain of the routed node
# Each chain's length comes from the record of the order by clock leaf.
SCAN_DIR := $(CHECKS_BUILD)/scan_check
SCAN_CHAINS := $(NODE_RESULTS)/4_1_scan_chains.txt
scan_lengths = $(shell awk '/^chain / {printf "+chain_length_%s=%s ", $$2, $$5}' $(SCAN_CHAINS))
SCAN_MODELS := $(CELL_MODELS) tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
scan_check: $(NODE_RESULTS)/6_final.v $(SCAN_CHAINS) $(CELL_MODELS) FORCE
	@echo "scan_check: shift through the routed node's chains at 10 ns"
	@mkdir -p $(SCAN_DIR)
	printf '%s\n' $(NODE_RESULTS)/6_final.v tb/ce_node_scan_tb.sv > $(SCAN_DIR)/node.f
	$(call simulate_netlist,$(SCAN_DIR)/node.f,$(SCAN_MODELS),ce_node_scan_tb,$(scan_lengths),$(SCAN_DIR)/node.log); \
	  $(call simulation_result,$(SCAN_DIR)/node.log)

# Show the scan check failing on a netlist with one flop's scan input cut
SCAN_CUT_CHAIN := 2
SCAN_CUT_FLOP := 900
SCAN_BAD_NETLIST := $(SCAN_DIR)/selftest/cut_chain.v
scan_check_selftest: $(NODE_RESULTS)/6_final.v $(SCAN_CHAINS) $(CELL_MODELS) FORCE
	@echo "scan_check: netlist with flop $(SCAN_CUT_FLOP) of chain $(SCAN_CUT_CHAIN) cut from its scan input, which must fail"
	@mkdir -p $(dir $(SCAN_BAD_NETLIST))
	flop=$$(awk '/^chain $(SCAN_CUT_CHAIN) / {on = 1; next} /^chain / {on = 0} \
	    on && ++count == $(SCAN_CUT_FLOP) {gsub(/\\/, ""); print $$1}' $(SCAN_CHAINS)); \
	  echo "scan_check: cutting $$flop"; \
	  awk -v name="$$flop" 'index($$0, " \\" name " ") {cut = 1} \
	    cut && /\.SI\(/ {sub(/\.SI\([^)]*\)/, ".SI()"); cut = 0; done = 1} 1; END {exit !done}' \
	    $(NODE_RESULTS)/6_final.v > $(SCAN_BAD_NETLIST)
	printf '%s\n' $(SCAN_BAD_NETLIST) tb/ce_node_scan_tb.sv > $(SCAN_DIR)/selftest/node.f
	if $(call simulate_netlist,$(SCAN_DIR)/selftest/node.f,$(SCAN_MODELS),ce_node_scan_tb,$(scan_lengths),$(SCAN_DIR)/selftest/node.log); \
	  then echo "scan_check: the check passed a cut chain"; exit 1; fi
	grep -m3 '^FAIL: chain $(SCAN_CUT_CHAIN) ' $(SCAN_DIR)/selftest/node.log
	grep '^Scan shift: chain .* compared\|^FATAL' $(SCAN_DIR)/selftest/node.log

# Scan shift through every chain of the routed array
# Top chain 4n + k runs through chain k of node n, so its length is that node
# chain's plus any top flops that the array's record lists for it. The other
# chains are the spine's own, and each chain keeps the clock of its record.
SCAN_TOP_DIR := $(CHECKS_BUILD)/scan_check_top
TOP_RESULTS := $(FLOW_BUILD)/ce_array/results
SCAN_TOP_CHAINS := $(TOP_RESULTS)/3_2_scan_chains.txt
SCAN_TOP_NODES := 4
scan_top_chains = $(shell awk -v nodes=$(SCAN_TOP_NODES) 'FNR == 1 {file++} !/^chain / {next} \
  file == 1 {node_length[$$2] = $$5; node_clock[$$2] = $$6; per_node++; next} \
  {top_length[$$2] = $$5; top_clock[$$2] = $$6; if ($$2 + 1 > count) count = $$2 + 1} \
  END {if (count < nodes * per_node) count = nodes * per_node; \
    for (chain = 0; chain < count; chain++) { \
      clock = top_clock[chain]; flops = top_length[chain]; \
      if (chain < nodes * per_node) {flops += node_length[chain % per_node]; \
        if (clock == "") clock = node_clock[chain % per_node]; \
        else if (clock != node_clock[chain % per_node]) {print "chain " chain " changes clock" > "/dev/stderr"; exit 1}} \
      line = line sprintf("+chain_length_%d=%d +chain_clock_%d=%s ", chain, flops, chain, clock)} \
    print line}' \
  $(SCAN_CHAINS) $(SCAN_TOP_CHAINS))
SCAN_TOP_MODELS := $(SCAN_MODELS) tb/models/fakeram7_256x256.v
scan_check_top: $(TOP_RESULTS)/6_final.v $(NODE_RESULTS)/6_final.v $(SCAN_CHAINS) $(SCAN_TOP_CHAINS) $(CELL_MODELS) FORCE
	@echo "scan_check_top: shift through the routed array's chains at 10 ns, one clock at a time"
	@mkdir -p $(SCAN_TOP_DIR)
	printf '%s\n' $(TOP_RESULTS)/6_final.v $(NODE_RESULTS)/6_final.v tb/ce_array_scan_tb.sv > $(SCAN_TOP_DIR)/array.f
	$(call simulate_netlist,$(SCAN_TOP_DIR)/array.f,$(SCAN_TOP_MODELS),ce_array_scan_tb,$(scan_top_chains),$(SCAN_TOP_DIR)/array.log); \
	  $(call simulation_result,$(SCAN_TOP_DIR)/array.log)

# Show the array scan check failing on a netlist with one spine flop's scan input cut
# A cut inside the node netlist would break the same chain in all four
# instances, and the node's own self-test covers it, so the cut is at the top.
SCAN_TOP_CUT_CHAIN := 17
SCAN_TOP_CUT_FLOP := 1000
SCAN_TOP_BAD_NETLIST := $(SCAN_TOP_DIR)/selftest/cut_chain.v
scan_check_top_selftest: $(TOP_RESULTS)/6_final.v $(NODE_RESULTS)/6_final.v $(SCAN_CHAINS) $(SCAN_TOP_CHAINS) \
  $(CELL_MODELS) FORCE
	@echo "scan_check_top: array netlist with flop $(SCAN_TOP_CUT_FLOP) of chain $(SCAN_TOP_CUT_CHAIN) cut from its scan input, which must fail"
	@mkdir -p $(dir $(SCAN_TOP_BAD_NETLIST))
	flop=$$(awk '/^chain $(SCAN_TOP_CUT_CHAIN) / {on = 1; next} /^chain / {on = 0} \
	    on && ++count == $(SCAN_TOP_CUT_FLOP) {gsub(/\\/, ""); print $$1}' $(SCAN_TOP_CHAINS)); \
	  echo "scan_check_top: cutting $$flop"; \
	  awk -v name="$$flop" 'index($$0, " \\" name " ") {cut = 1} \
	    cut && /\.SI\(/ {sub(/\.SI\([^)]*\)/, ".SI()"); cut = 0; done = 1} 1; END {exit !done}' \
	    $(TOP_RESULTS)/6_final.v > $(SCAN_TOP_BAD_NETLIST)
	printf '%s\n' $(SCAN_TOP_BAD_NETLIST) $(NODE_RESULTS)/6_final.v tb/ce_array_scan_tb.sv \
	  > $(SCAN_TOP_DIR)/selftest/array.f
	if $(call simulate_netlist,$(SCAN_TOP_DIR)/selftest/array.f,$(SCAN_TOP_MODELS),ce_array_scan_tb,$(scan_top_chains),$(SCAN_TOP_DIR)/selftest/array.log); \
	  then echo "scan_check_top: the check passed a cut chain"; exit 1; fi
	grep -m3 '^FAIL: chain $(SCAN_TOP_CUT_CHAIN) ' $(SCAN_TOP_DIR)/selftest/array.log
	grep '^Scan shift: chain .* compared\|^FATAL' $(SCAN_TOP_DIR)/selftest/array.log

endif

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

# Constraints that a stage reads: the flow SDC and the level's common file it sources
SDC_COMMON := $(wildcard constraints/$(LEVEL).common.sdc)
SDC_INPUTS := $(SDC_FILE) $(SDC_COMMON)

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
$(STAMPS)/synth.stamp: $(VERILOG_FILES) $(SDC_INPUTS) $(NODE_VIEWS) $(SYNTH_LIKE) tools/synth.tcl FORCE
	$(call stamp,$@,$(VERILOG_FILES) $(SDC_INPUTS) $(NODE_VIEWS) $(SYNTH_LIKE),tools/synth.tcl)

# Synthesize a level's sources of an earlier commit for the choices that its
# own synthesis follows, in a build folder of their own
# Sources and constraints come from the commit, the node's views and the
# scripts from this tree. The synthesis is redone only when their content changes.
ifneq ($(SYNTH_LIKE),)
LIKE_SOURCES := $(LIKE_BUILD)/src
$(SYNTH_LIKE): $(NODE_VIEWS) FORCE
	@echo "$(LEVEL): synthesis of commit $(SYNTH_LIKE_COMMIT) for its choices"
	rm -rf $(LIKE_SOURCES).new
	mkdir -p $(LIKE_SOURCES).new
	git archive $(SYNTH_LIKE_COMMIT) rtl constraints | tar -x -C $(LIKE_SOURCES).new
	if test -d $(LIKE_SOURCES) && diff -r -q $(LIKE_SOURCES).new $(LIKE_SOURCES) > /dev/null; \
	  then rm -rf $(LIKE_SOURCES).new; else rm -rf $(LIKE_SOURCES); mv $(LIKE_SOURCES).new $(LIKE_SOURCES); fi
	$(MAKE) --no-print-directory LEVEL=$(LEVEL) FLOW_BUILD=$(LIKE_BUILD)/flow NODE_RESULTS=$(NODE_RESULTS) SYNTH_LIKE= \
	  VERILOG_FILES="$(addprefix $(LIKE_SOURCES)/,$(VERILOG_FILES))" SDC_FILE=$(LIKE_SOURCES)/$(SDC_FILE) synth
endif
$(R)/1_synth.v: $(STAMPS)/synth.stamp
	@echo "$(LEVEL): synthesis"
	$(call synthesize,$(R),$(REPORTS_DIR),$(LOGS))
synth: $(R)/1_synth.v

# Layout stages, each from the checkpoint before it
# A level may name its own script for a stage, as the array does for its
# floorplan, power grid and repair. Stages from the clock tree on also source the
# two-corner set-up.
# $(call layout_stage,STAGE,SCRIPT,INPUT,OUTPUT[,MORE_SCRIPTS])
define layout_stage
$(STAMPS)/$(1).stamp: $(3) $(2) flow/common.tcl $(5) $(SDC_INPUTS) FORCE
	$$(call stamp,$$@,$(3) $(SDC_INPUTS),$(2) flow/common.tcl $(5))
$(4): $(STAMPS)/$(1).stamp
	@echo "$(LEVEL): $(1)"
	$$(call layout,$(2),$(LOGS)/$(1).log)
$(1): $(4)
endef
FLOORPLAN_TCL ?= flow/floorplan.tcl
PDN_TCL ?= flow/pdn.tcl
DETAIL_PLACE_TCL ?= flow/detail_place.tcl
CTS_TCL ?= flow/cts.tcl
CTS_REPAIR_TCL ?= flow/cts_repair.tcl
FINAL_TCL ?= flow/final.tcl
FINAL_SCRIPTS ?= flow/corners.tcl
FINAL_INPUT ?= 5_2_route
$(eval $(call layout_stage,floorplan,$(FLOORPLAN_TCL),$(R)/1_synth.v,$(R)/2_1_floorplan.odb))
$(eval $(call layout_stage,scan_swap,flow/scan_swap.tcl,$(R)/2_1_floorplan.odb,$(R)/2_2_scan_swap.odb))
$(eval $(call layout_stage,pdn,$(PDN_TCL),$(R)/2_2_scan_swap.odb,$(R)/2_3_pdn.odb))
$(eval $(call layout_stage,place,flow/place.tcl,$(R)/2_3_pdn.odb,$(R)/3_1_place_gp.odb))
$(eval $(call layout_stage,scan_stitch,flow/scan_stitch.tcl,$(R)/3_1_place_gp.odb,$(R)/3_2_scan_stitch.odb))
$(eval $(call layout_stage,spares,flow/spares.tcl,$(R)/3_2_scan_stitch.odb,$(R)/3_3_spares.odb))
$(eval $(call layout_stage,detail_place,$(DETAIL_PLACE_TCL),$(R)/3_3_spares.odb,$(R)/3_4_place.odb,$(DETAIL_PLACE_MORE_SCRIPTS)))
$(eval $(call layout_stage,place_report,flow/place_report.tcl,$(R)/3_4_place.odb,$(REPORTS_DIR)/place_wns.rpt))
report: place_report
$(eval $(call layout_stage,cts,$(CTS_TCL),$(R)/3_4_place.odb,$(R)/4_1_cts.odb,flow/corners.tcl $(CTS_MORE_SCRIPTS)))
$(eval $(call layout_stage,cts_repair,$(CTS_REPAIR_TCL),$(R)/4_1_cts.odb,$(R)/4_2_repair.odb,flow/corners.tcl))
$(eval $(call layout_stage,global_route,flow/global_route.tcl,$(R)/4_2_repair.odb,$(R)/5_1_grt.odb,flow/corners.tcl))
$(eval $(call layout_stage,detail_route,flow/detail_route.tcl,$(R)/5_1_grt.odb,$(R)/5_2_route.odb,flow/corners.tcl))
ifneq ($(ECO_TCL),)
# The timing ECO runs in two rounds, each in a session of its own, and a slew
# ECO that moves no cell or wire follows them
ECO_SCRIPTS := flow/corners.tcl flow/electrical_check.tcl
$(STAMPS)/eco.stamp $(R)/5_3_eco.odb: export ECO_INPUT := 5_2_route
$(STAMPS)/eco.stamp $(R)/5_3_eco.odb: export ECO_OUTPUT := 5_3_eco
$(eval $(call layout_stage,eco,$(ECO_TCL),$(R)/5_2_route.odb,$(R)/5_3_eco.odb,$(ECO_SCRIPTS)))
$(STAMPS)/eco_second.stamp $(R)/5_4_eco.odb: export ECO_INPUT := 5_3_eco
$(STAMPS)/eco_second.stamp $(R)/5_4_eco.odb: export ECO_OUTPUT := 5_4_eco
$(eval $(call layout_stage,eco_second,$(ECO_TCL),$(R)/5_3_eco.odb,$(R)/5_4_eco.odb,$(ECO_SCRIPTS)))
ifneq ($(ECO_SLEW_TCL),)
$(STAMPS)/eco_slew.stamp $(R)/5_5_eco.odb: export ECO_INPUT := 5_4_eco
$(STAMPS)/eco_slew.stamp $(R)/5_5_eco.odb: export ECO_OUTPUT := 5_5_eco
$(eval $(call layout_stage,eco_slew,$(ECO_SLEW_TCL),$(R)/5_4_eco.odb,$(R)/5_5_eco.odb,$(ECO_SCRIPTS)))
endif

# Show the electrical check of the final stage failing on the final layout
# with every slew limit at 50 ps
electrical_check_selftest: $(R)/6_final.odb FORCE
	@mkdir -p $(LOGS)
	@echo "$(LEVEL): electrical check with every slew limit at 50 ps, which must fail"
	if ELECTRICAL_SELFTEST_SLEW=0.05 $(call check_script,flow/electrical_selftest.tcl,$(LOGS)/electrical_check_selftest.log); \
	  then echo "$(LEVEL): the electrical check passed a slew limit of 50 ps"; exit 1; fi
	grep -q '^FAIL: pins over their slew' $(LOGS)/electrical_check_selftest.log
endif
$(eval $(call layout_stage,final,$(FINAL_TCL),$(R)/$(FINAL_INPUT).odb,$(R)/6_final.odb,$(FINAL_SCRIPTS)))

# GDS of the final layout, merged with the cells' layouts
export GDS_DEF := $(R)/6_final.def
export GDS_FILE := $(R)/6_final.gds
$(STAMPS)/gds.stamp: $(R)/6_final.odb flow/gds.py FORCE
	$(call stamp,$@,$(GDS_DEF) $(GDS_CELL_FILES),flow/gds.py)
$(GDS_FILE): $(STAMPS)/gds.stamp
	@echo "$(LEVEL): GDS"
	klayout -zz -r flow/gds.py > $(LOGS)/gds.log 2>&1 || { tail -5 $(LOGS)/gds.log; exit 1; }
gds: $(GDS_FILE)

# Pictures of the placed and the routed layout
# $(call picture,NAME,CHECKPOINT)
export PICTURE_RESOLUTION := 0.15
define picture
$(STAMPS)/picture_$(1).stamp: $(R)/$(2).odb flow/picture.tcl FORCE
	$$(call stamp,$$@,$(R)/$(2).def,flow/picture.tcl)
$(LEVEL_DIR)/$(LEVEL)_$(1).png: $(STAMPS)/picture_$(1).stamp
	@echo "$(LEVEL): picture of the $(1) layout"
	PICTURE_DEF=$(R)/$(2).def PICTURE_PNG=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture_$(1).log 2>&1
endef
$(eval $(call picture,place,3_4_place))
$(eval $(call picture,route,6_final))
picture: $(LEVEL_DIR)/$(LEVEL)_place.png
picture_route: $(LEVEL_DIR)/$(LEVEL)_route.png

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

# Feed points of the drop analysis, derived from the power grid's settings
# power_sources rewrites them in every sign-off configuration of the level
# (the top and the reassembled top), and power_sources_check fails when any of
# them holds others.
ifneq ($(CHIP_GRID_PITCH),)
POWER_SOURCES_TOML := $(wildcard signoff/$(LEVEL).toml signoff/$(LEVEL)_eco.toml)
power_sources: $(R)/2_1_floorplan.odb
	@echo "$(LEVEL): write the feed points"
	for toml in $(POWER_SOURCES_TOML); do \
	  python3 scripts/power_sources.py $(R)/2_1_floorplan.def $$toml --write || exit 1; \
	done
power_sources_check: $(R)/2_1_floorplan.odb
	@echo "$(LEVEL): feed points of $(POWER_SOURCES_TOML) against the power grid's settings"
	for toml in $(POWER_SOURCES_TOML); do \
	  python3 scripts/power_sources.py $(R)/2_1_floorplan.def $$toml || exit 1; \
	done

# Show the check failing on each configuration with one point moved
POWER_SOURCES_BAD_DIR := $(LEVEL_DIR)/power_sources_selftest
power_sources_selftest: $(R)/2_1_floorplan.odb
	@mkdir -p $(POWER_SOURCES_BAD_DIR)
	for toml in $(POWER_SOURCES_TOML); do \
	  echo "$(LEVEL): feed point check of $$toml with the first VDD point moved to y = 999.999, which must fail"; \
	  bad=$(POWER_SOURCES_BAD_DIR)/$$(basename $$toml); \
	  sed 's/^\(sources\.VDD = \[\["M7", [0-9.]*, \)[0-9.]*\]/\1999.999]/' $$toml > $$bad; \
	  ! cmp -s $$toml $$bad || exit 1; \
	  if python3 scripts/power_sources.py $(R)/2_1_floorplan.def $$bad > $(LOGS)/power_sources_selftest.log 2>&1; \
	    then echo "$(LEVEL): the check passed a moved point in $$bad"; exit 1; \
	    else grep -E '^(Power sources: VDD|FAIL)' $(LOGS)/power_sources_selftest.log; fi; \
	done
endif

# Clock insertion and skew on the routed layout, at both corners
CLOCK_CHECK_DIR := $(LEVEL_DIR)/clock_check
CLOCK_CHECK_INPUTS := $(R)/6_final.def $(R)/6_final.spef $(CLOCK_CHECK_SDC)
$(STAMPS)/clock_check.stamp: $(R)/6_final.odb scripts/check_clock_tree.tcl FORCE
	$(call stamp,$@,$(CLOCK_CHECK_INPUTS),scripts/check_clock_tree.tcl)
$(LOGS)/clock_check.log: $(STAMPS)/clock_check.stamp
	@echo "$(LEVEL): clock insertion and skew"
	@mkdir -p $(CLOCK_CHECK_DIR)
	rm -f $@.part
	for corner in slow fast; do \
	  CLOCK_CHECK_CORNER=$$corner CLOCK_CHECK_DEF=$(R)/6_final.def CLOCK_CHECK_SPEF=$(R)/6_final.spef \
	    CLOCK_CHECK_SDC=$(CLOCK_CHECK_SDC) CLOCK_CHECK_REPORT=$(CLOCK_CHECK_DIR)/$$corner.tsv \
	    openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl > $(CLOCK_CHECK_DIR)/$$corner.log 2>&1; \
	  status=$$?; grep -E '^(Clock check|  |PASS|FAIL|Error)' $(CLOCK_CHECK_DIR)/$$corner.log | tee -a $@.part; \
	  test $$status -eq 0 || exit 1; \
	done
	mv $@.part $@
clock_check: $(LOGS)/clock_check.log

# Show the clock check failing on a report with one sink made late
clock_check_selftest: $(LOGS)/clock_check.log
	@echo "$(LEVEL): clock check on a report with one sink 20 ps over the limit, which must fail"
	awk -F'\t' -v OFS='\t' '!/^#/ && !done && $$3 == "flop" { $$5 = $(CLOCK_MAX_INSERTION_PS) + 20; done = 1 } 1' \
	  $(CLOCK_CHECK_DIR)/slow.tsv > $(CLOCK_CHECK_DIR)/late_sink.tsv
	if CLOCK_CHECK_MEASURE=0 CLOCK_CHECK_CORNER=slow CLOCK_CHECK_REPORT=$(CLOCK_CHECK_DIR)/late_sink.tsv \
	    openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl > $(LOGS)/clock_check_selftest.log 2>&1; \
	  then echo "$(LEVEL): the clock check passed a late sink"; exit 1; \
	  else grep -m1 FAIL $(LOGS)/clock_check_selftest.log; fi

# SLVT share of the routed layout's cells, counted afresh on every call
slvt_check: $(R)/6_final.odb FORCE
	@echo "$(LEVEL): SLVT share"
	python3 scripts/check_slvt.py $(R)/6_final.def --max-share $(SLVT_MAX_SHARE) \
	  $(addprefix --block ,$(SLVT_BLOCKS)) 2>&1 | tee $(LOGS)/slvt_check.log.part; \
	  test $${PIPESTATUS[0]} -eq 0
	mv $(LOGS)/slvt_check.log.part $(LOGS)/slvt_check.log

# Show the SLVT check failing on a layout with every RVT cell made SLVT
# Hardened blocks get the same swap, so the top's check is tested on all cells.
SLVT_BAD_DIR := $(LEVEL_DIR)/slvt_check_selftest
SLVT_BAD_DEF := $(SLVT_BAD_DIR)/all_slvt.def
slvt_check_selftest: $(R)/6_final.odb
	@echo "$(LEVEL): SLVT check on a layout with every RVT cell swapped to SLVT, which must fail"
	@mkdir -p $(SLVT_BAD_DIR)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(R)/6_final.def > $(SLVT_BAD_DEF)
	blocks=""; \
	  for entry in $(SLVT_BLOCKS); do \
	    name=$${entry%%=*}; \
	    sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $${entry#*=} > $(SLVT_BAD_DIR)/$$name.def; \
	    blocks="$$blocks --block $$name=$(SLVT_BAD_DIR)/$$name.def"; \
	  done; \
	  if python3 scripts/check_slvt.py $(SLVT_BAD_DEF) --max-share $(SLVT_MAX_SHARE) $$blocks \
	    > $(LOGS)/slvt_check_selftest.log 2>&1; \
	  then echo "$(LEVEL): the SLVT check passed an SLVT-heavy layout"; exit 1; \
	  else grep -m1 FAIL $(LOGS)/slvt_check_selftest.log; fi

# Cells of the routed layout by the step that made them
# The count reads the level's final DEF as it stands and rebuilds nothing. A
# hardened block's cells count once for each of its instances. The table also
# goes to cell_count.rst in the level's folder, as the plan's table of cells.
COUNT_DEF ?= $(R)/6_final.def
COUNT_SPLIT_DEPTH ?= 2
count_cells = python3 scripts/count_cells.py $(1) $(addprefix --block ,$(COUNT_BLOCKS))
COUNT_GOALS = $(if $(COUNT_MAX_HOLD),--max-hold $(COUNT_MAX_HOLD)) $(if $(COUNT_MAX_HOLD_SRAM),--max-hold-sram $(COUNT_MAX_HOLD_SRAM)) \
  $(if $(COUNT_MAX_PLACED),--max-placed $(COUNT_MAX_PLACED))
count_cells: FORCE
	@echo "$(LEVEL): cells of $(COUNT_DEF) by class, hold buffers by place and logic by module"
	$(call count_cells,$(COUNT_DEF)) --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --split-depth $(COUNT_SPLIT_DEPTH) --rst $(LEVEL_DIR)/cell_count.rst $(COUNT_GOALS)

# Show the count failing on a layout with one hold buffer under a name of no class
COUNT_BAD_DEF := $(LEVEL_DIR)/count_cells_selftest/unknown_name.def
count_cells_selftest: FORCE
	@echo "$(LEVEL): cell count on a layout with one hold buffer renamed unnamed_buffer_N, which must fail"
	@mkdir -p $(dir $(COUNT_BAD_DEF))
	awk '!done && $$1 == "-" && $$2 ~ /^hold[0-9]+$$/ {sub(/- hold/, "- unnamed_buffer_"); done = 1} 1; \
	  END {exit !done}' $(COUNT_DEF) > $(COUNT_BAD_DEF)
	if $(call count_cells,$(COUNT_BAD_DEF)) > $(LOGS)/count_cells_selftest.log 2>&1; \
	  then echo "$(LEVEL): the count passed a cell of no class"; exit 1; \
	  else grep -m1 FAIL $(LOGS)/count_cells_selftest.log; fi
	@echo "$(LEVEL): cell count with goals of one cell less than counted, which must fail"
	if $(call count_cells,$(COUNT_DEF)) --max-hold $$(( $$(grep -c '^ *- hold[0-9]* ' $(COUNT_DEF)) - 1 )) \
	    --max-placed 1 > $(LOGS)/count_cells_goal_selftest.log 2>&1; \
	  then echo "$(LEVEL): the count passed missed goals"; exit 1; \
	  else grep -m1 FAIL $(LOGS)/count_cells_goal_selftest.log; fi
	@echo "$(LEVEL): cell count with a goal of one hold buffer before SRAM inputs less than counted, which must fail"
	count=$$($(call count_cells,$(COUNT_DEF)) --lef $(SC_LEF) $(ADDITIONAL_LEFS) --max-hold-sram 1000000 | \
	  sed -n 's/^Goal: \([0-9]*\) hold buffers before SRAM inputs.*/\1/p'); \
	  test -n "$$count" || { echo "$(LEVEL): no count of hold buffers before SRAM inputs"; exit 1; }; \
	  if $(call count_cells,$(COUNT_DEF)) --lef $(SC_LEF) $(ADDITIONAL_LEFS) --max-hold-sram $$((count - 1)) \
	    > $(LOGS)/count_cells_sram_selftest.log 2>&1; \
	  then echo "$(LEVEL): the count passed a missed goal before SRAM inputs"; exit 1; \
	  else grep -m1 FAIL $(LOGS)/count_cells_sram_selftest.log; fi

# Flat timing and clock tree over the top and the nodes inside it
# A level that holds hardened blocks names their instances, and its final
# netlist and SPEF are timed with each block's own, at both corners and in
# every mode. The clock check measures the sinks of every level the same way.
ifneq ($(FLAT_NODE_INSTANCES),)
FLAT_DIR := $(LEVEL_DIR)/flat
FLAT_BAD_DIR := $(FLAT_DIR)/selftest
FLAT_INPUTS := $(R)/6_final.v $(R)/6_final.spef $(FLAT_NODE_NETLIST) $(FLAT_NODE_SPEF)
# $(call flat_settings,CORNER,MODE,TOP_SPEF,NODE_SPEF)
flat_settings = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=constraints/$(DESIGN_NAME).$(2).sdc \
  FLAT_LIBS="$(filter-out $(NODE_DIR)/%,$(if $(filter slow,$(1)),$(SLOW_LIB_FILES),$(FAST_LIB_FILES))) \
    $(foreach macro,$(FLAT_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)" \
  FLAT_TOP_NETLIST=$(R)/6_final.v FLAT_TOP_SPEF=$(3) FLAT_NODE_NETLIST=$(FLAT_NODE_NETLIST) FLAT_NODE_SPEF=$(4)

# $(call flat_timing_run,MODE,CORNER)
define flat_timing_run
	@echo "$(LEVEL): flat timing in $(1) at $(2)"
	{ $(call flat_settings,$(2),$(1),$(R)/6_final.spef,$(FLAT_NODE_SPEF)) \
	  $(call check_script,scripts/flat_timing.tcl,$(FLAT_DIR)/timing_$(1)_$(2).log); } || echo $(1) $(2) >> $(FLAT_DIR)/failed

endef
flat_timing: $(R)/6_final.odb FORCE
	@mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/failed
	$(foreach mode,$(FLAT_MODES),$(foreach corner,slow fast,$(call flat_timing_run,$(mode),$(corner))))
	if test -e $(FLAT_DIR)/failed; then echo "$(LEVEL): flat timing failed in" `cat $(FLAT_DIR)/failed`; exit 1; fi

# Earliest arrival at each node input at the fast corner, flat, against the
# node's mean clock arrival: the minimum input delay that the top gives
flat_input_arrival: $(R)/6_final.odb FORCE
	@mkdir -p $(FLAT_DIR)
	@echo "$(LEVEL): earliest arrival at the node inputs, flat, at fast, against the budget of $(FLAT_INPUT_BUDGET_PS) ps"
	$(call flat_settings,fast,func,$(R)/6_final.spef,$(FLAT_NODE_SPEF)) FLAT_PROBE_REPORT=$(FLAT_DIR)/input_arrival_fast.tsv \
	  $(call check_script,scripts/flat_input_arrival.tcl,$(FLAT_DIR)/input_arrival_fast.log)

# Chain hop slack into each node of the frozen array, flat, at both corners
# (the reassembled array's is eco-array-chain_hops)
define flat_hops_run
	$(call flat_settings,$(1),func,$(R)/6_final.spef,$(FLAT_NODE_SPEF)) FLAT_HOPS_REPORT=$(FLAT_DIR)/chain_hops_$(1).tsv \
	  $(call check_script,scripts/flat_chain_hops.tcl,$(FLAT_DIR)/chain_hops_$(1).log)
	cat $(FLAT_DIR)/chain_hops_$(1).tsv

endef
chain_hops: $(R)/6_final.odb FORCE
	@mkdir -p $(FLAT_DIR)
	$(foreach corner,slow fast,$(call flat_hops_run,$(corner)))

# Show the arrival check failing against a budget of 200 ps
flat_input_arrival_selftest: $(R)/6_final.odb FORCE
	@mkdir -p $(FLAT_BAD_DIR)
	@echo "$(LEVEL): input arrival check against a budget of 200 ps, which must fail"
	if $(call flat_settings,fast,func,$(R)/6_final.spef,$(FLAT_NODE_SPEF)) FLAT_INPUT_BUDGET_PS=200 \
	    FLAT_PROBE_REPORT=$(FLAT_BAD_DIR)/input_arrival_fast.tsv \
	    $(call check_script,scripts/flat_input_arrival.tcl,$(FLAT_BAD_DIR)/input_arrival_fast.log); \
	  then echo "$(LEVEL): the check passed a budget of 200 ps"; exit 1; fi

# Show flat timing failing on a cut node SPEF and on a cut period
flat_timing_selftest: $(R)/6_final.odb
	@echo "$(LEVEL): flat timing on a node SPEF cut short, which must fail"
	@mkdir -p $(FLAT_BAD_DIR)
	head -c 2000000 $(FLAT_NODE_SPEF) > $(FLAT_BAD_DIR)/cut.spef
	if $(call flat_settings,slow,func,$(R)/6_final.spef,$(FLAT_BAD_DIR)/cut.spef) \
	    $(call check_script,scripts/flat_timing.tcl,$(FLAT_BAD_DIR)/cut_spef.log); \
	  then echo "$(LEVEL): flat timing passed a cut SPEF"; exit 1; fi
	@echo "$(LEVEL): flat timing at a core period of 700 ps, which must fail"
	sed -e 's/^set clk_period 941$$/set clk_period 700/' \
	  -e 's|\[file join \[file dirname \[info script\]\] \(.*\)\]$$|constraints/\1|' \
	  constraints/$(DESIGN_NAME).func.sdc > $(FLAT_BAD_DIR)/short_period.sdc
	grep -q '^set clk_period 700$$' $(FLAT_BAD_DIR)/short_period.sdc
	if $(call flat_settings,slow,func,$(R)/6_final.spef,$(FLAT_NODE_SPEF)) FLAT_SDC=$(FLAT_BAD_DIR)/short_period.sdc \
	    $(call check_script,scripts/flat_timing.tcl,$(FLAT_BAD_DIR)/short_period.log); \
	  then echo "$(LEVEL): flat timing passed a 700 ps period"; exit 1; fi
	@echo "$(LEVEL): flat timing with a setup goal of 100 ps, which must fail"
	if $(call flat_settings,slow,func,$(R)/6_final.spef,$(FLAT_NODE_SPEF)) FLAT_SETUP_GOAL_PS=100 \
	    $(call check_script,scripts/flat_timing.tcl,$(FLAT_BAD_DIR)/setup_goal.log); \
	  then echo "$(LEVEL): flat timing passed a setup slack under its goal"; exit 1; fi

# $(call flat_clock_run,CORNER)
define flat_clock_run
	@echo "$(LEVEL): flat clock insertion and skew at $(1)"
	$(call flat_settings,$(1),func,$(R)/6_final.spef,$(FLAT_NODE_SPEF)) \
	  CLOCK_CHECK_REPORT=$(FLAT_DIR)/clock_$(1).tsv CLOCK_SHARE_REPORT=$(FLAT_DIR)/clock_share_$(1).tsv \
	  $(call check_script,scripts/flat_clock_tree.tcl,$(FLAT_DIR)/clock_$(1).log)

endef
flat_clock_check: $(R)/6_final.odb FORCE
	@mkdir -p $(FLAT_DIR)
	$(foreach corner,slow fast,$(call flat_clock_run,$(corner)))

# Show the flat clock check failing on a report with one node sink made late
flat_clock_check_selftest: FORCE
	@echo "$(LEVEL): flat clock check with one node flop $(CLOCK_MAX_INSERTION_PS) + 20 ps late, which must fail"
	test -s $(FLAT_DIR)/clock_slow.tsv
	awk -F'\t' -v OFS='\t' '!/^#/ && !done && $$3 == "flop" && $$2 ~ /^u_node_/ { $$5 = $(CLOCK_MAX_INSERTION_PS) + 20; done = 1 } 1' \
	  $(FLAT_DIR)/clock_slow.tsv > $(FLAT_DIR)/late_sink.tsv
	if CLOCK_CHECK_MEASURE=0 CLOCK_CHECK_CORNER=slow CLOCK_CHECK_REPORT=$(FLAT_DIR)/late_sink.tsv \
	    openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl > $(FLAT_DIR)/late_sink.log 2>&1; \
	  then echo "$(LEVEL): the flat clock check passed a late sink"; exit 1; \
	  else grep -m1 FAIL $(FLAT_DIR)/late_sink.log; fi
	@echo "$(LEVEL): top share check with one node clock pin $(CLOCK_TOP_SHARE_PS) + 20 ps late, which must fail"
	test -s $(FLAT_DIR)/clock_share_slow.tsv
	awk -F'\t' -v OFS='\t' '!/^#/ && !done { $$3 = $(CLOCK_TOP_SHARE_PS) + 20; done = 1 } 1' \
	  $(FLAT_DIR)/clock_share_slow.tsv > $(FLAT_DIR)/late_node_pin.tsv
	if CLOCK_CHECK_CORNER=slow CLOCK_SHARE_REPORT=$(FLAT_DIR)/late_node_pin.tsv \
	    tclsh scripts/check_clock_share.tcl > $(FLAT_DIR)/late_node_pin.log 2>&1; \
	  then echo "$(LEVEL): the top share check passed a late node clock pin"; exit 1; \
	  else grep -m1 FAIL $(FLAT_DIR)/late_node_pin.log; fi

# The node's timing views against flat timing at every node pin
# Both analyses time the same top netlist, SPEF and constraints, once with
# the node's timing view and once flat with its netlist and SPEF, and
# scripts/view_correlation.py compares the worst slack through each node pin:
# setup at slow and hold at fast in the functional mode, hold at fast in the
# shift mode.
CORR_DIR := $(FLAT_DIR)/correlation
CORR_RUNS := func.slow.setup func.fast.hold shift.fast.hold
# $(call correlation_run,RUN,KIND,DIR,TOP_NETLIST,TOP_SPEF,VIEW_DIR)
correlation_words = $(subst ., ,$(1))
define correlation_run
	@echo "$(LEVEL): $(2), $(word 3,$(call correlation_words,$(1))) slack at every node pin in $(word 1,$(call correlation_words,$(1))) at $(word 2,$(call correlation_words,$(1)))"
	{ $(call flat_settings,$(word 2,$(call correlation_words,$(1))),$(word 1,$(call correlation_words,$(1))),$(5),$(FLAT_NODE_SPEF)) \
	  FLAT_TOP_NETLIST=$(4) CORR_CHECK=$(word 3,$(call correlation_words,$(1))) CORR_REPORT=$(3)/$(1).$(2).tsv \
	  $(if $(filter views,$(2)),FLAT_NODE_VIEW=$(6)/ce_node_$(word 2,$(call correlation_words,$(1))).lib) \
	  $(call check_script,scripts/view_correlation.tcl,$(3)/$(1).$(2).log); } || exit 1

endef
# $(call correlation,DIR,TOP_NETLIST,TOP_SPEF,VIEW_DIR)
define correlation
	@mkdir -p $(1)
	$(foreach run,$(CORR_RUNS),$(foreach kind,views flat,$(call correlation_run,$(run),$(kind),$(1),$(2),$(3),$(4))))
	python3 scripts/view_correlation.py --out $(1)/report.txt --tsv $(1)/groups.tsv \
	  $(foreach run,$(CORR_RUNS),$(run) $(1)/$(run).views.tsv $(1)/$(run).flat.tsv) > $(1)/compare.log; \
	  status=$$?; grep -E '^(FAIL|PASS)' $(1)/compare.log | head -20; test $$status -eq 0
endef
view_correlation: $(R)/6_final.odb FORCE
	$(call correlation,$(CORR_DIR),$(R)/6_final.v,$(R)/6_final.spef,$(NODE_DIR))

# The paths that the run record reads side by side, in both analyses
# $(call correlation_paths_run,CORNER,KIND)
define correlation_paths_run
	{ $(call flat_settings,$(1),func,$(R)/6_final.spef,$(FLAT_NODE_SPEF)) \
	  $(if $(filter views,$(2)),FLAT_NODE_VIEW=$(NODE_DIR)/ce_node_$(1).lib) \
	  $(call check_script,scripts/view_correlation_paths.tcl,$(CORR_DIR)/paths_$(1)_$(2).log); } || exit 1

endef
view_correlation_paths: $(R)/6_final.odb FORCE
	@mkdir -p $(CORR_DIR)
	$(foreach corner,slow fast,$(foreach kind,views flat,$(call correlation_paths_run,$(corner),$(kind))))

# The worst flat setup path at slow and hold path at fast in the functional
# mode, in full, for the run record
# $(call flat_worst_paths_run,DIR,TOP_SPEF,EXTRA_SETTINGS,CORNER)
define flat_worst_paths_run
	{ $(call flat_settings,$(4),func,$(2),$(FLAT_NODE_SPEF)) $(3) \
	  $(call check_script,scripts/flat_worst_paths.tcl,$(1)/worst_paths_$(4).log); } || exit 1

endef
# $(call flat_worst_paths,DIR,TOP_SPEF,EXTRA_SETTINGS)
define flat_worst_paths
	@mkdir -p $(1)
	$(foreach corner,slow fast,$(call flat_worst_paths_run,$(1),$(2),$(3),$(corner)))
endef
flat_worst_paths: $(R)/6_final.odb FORCE
	$(call flat_worst_paths,$(FLAT_DIR),$(R)/6_final.spef,)

# Show the view correlation failing on a slow view whose clock-to-output arc
# of one pin is 20 ps shorter
CORR_BAD_DIR := $(CORR_DIR)/selftest
CORR_BAD_PIN := basis_valid
view_correlation_selftest: FORCE
	@echo "$(LEVEL): view correlation with the $(CORR_BAD_PIN) arc of the slow view 20 ps shorter, which must fail"
	test -s $(CORR_DIR)/func.slow.setup.flat.tsv
	@mkdir -p $(CORR_BAD_DIR)
	python3 scripts/view_shorten_arc.py $(NODE_DIR)/ce_node_slow.lib $(CORR_BAD_DIR)/ce_node_slow.lib $(CORR_BAD_PIN) 20
	$(call correlation_run,func.slow.setup,views,$(CORR_BAD_DIR),$(R)/6_final.v,$(R)/6_final.spef,$(CORR_BAD_DIR))
	if python3 scripts/view_correlation.py --out $(CORR_BAD_DIR)/report.txt func.slow.setup \
	    $(CORR_BAD_DIR)/func.slow.setup.views.tsv $(CORR_DIR)/func.slow.setup.flat.tsv > $(CORR_BAD_DIR)/compare.log; \
	  then echo "$(LEVEL): the view correlation passed a shortened arc"; exit 1; \
	  else grep -m2 '^FAIL' $(CORR_BAD_DIR)/compare.log; fi
endif

# Equivalence of the placed netlist with the RTL
EQUIV_DIR := $(LEVEL_DIR)/equivalence
$(STAMPS)/equivalence.stamp: $(R)/1_synth.v $(R)/3_4_place.odb FORCE
	$(call stamp,$@,$(R)/reference.v $(R)/3_4_place.v,tools/tools.mk)
$(LOGS)/equivalence.log: $(STAMPS)/equivalence.stamp
	@echo "$(LEVEL): equivalence of the placed netlist"
	$(call prove,$(R)/3_4_place.v,$(EQUIV_DIR),$@)
equivalence: $(LOGS)/equivalence.log

# Abstract and timing views, one session a corner
# The placed node's views let the array start early. The routed node's views,
# timed on its tree and extracted wires, are the ones handed over.
# $(call views,NAME,CHECKPOINT,PARASITICS,FOLDER)
ifneq ($(ABSTRACT_SDC_FILE),)
define views
$(STAMPS)/$(1).stamp: $(R)/$(2).odb flow/abstract.tcl $(ABSTRACT_SDC_FILE) $(SDC_COMMON) FORCE
	$$(call stamp,$$@,$(R)/$(2).odb $(filter-out none,$(3)) $(ABSTRACT_SDC_FILE) $(SDC_COMMON),flow/abstract.tcl flow/common.tcl)
$(4)/$(LEVEL).lef: $(STAMPS)/$(1).stamp
	@echo "$(LEVEL): $(1) views from $(2)"
	@mkdir -p $(4)
	ABSTRACT_CORNER=slow ABSTRACT_CHECKPOINT=$(2) ABSTRACT_PARASITICS=$(3) ABSTRACT_DIR=$(4) \
	  $$(call layout,flow/abstract.tcl,$(LOGS)/$(1)_slow.log)
	ABSTRACT_CORNER=typical ABSTRACT_CHECKPOINT=$(2) ABSTRACT_PARASITICS=$(3) ABSTRACT_DIR=$(4) \
	  $$(call layout,flow/abstract.tcl,$(LOGS)/$(1)_typical.log)
	ABSTRACT_CORNER=fast ABSTRACT_CHECKPOINT=$(2) ABSTRACT_PARASITICS=$(3) ABSTRACT_DIR=$(4) \
	  $$(call layout,flow/abstract.tcl,$(LOGS)/$(1)_fast.log)
$(1): $(4)/$(LEVEL).lef
endef
$(eval $(call views,abstract,3_4_place,none,$(R)))
$(eval $(call views,views,6_final,$(R)/6_final.spef,$(R)/views))
endif

# Questions asked of a level's checkpoints, with the level's settings
# make LEVEL-probe PROBE=SCRIPT runs SCRIPT in the layout tool; its answers
# are in the level's logs/probe_NAME.log. It changes no checkpoint.
probe: FORCE
	@test -n "$(PROBE)" || { echo "probe: give PROBE=SCRIPT"; exit 1; }
	@mkdir -p $(LOGS)
	$(call layout,$(PROBE),$(LOGS)/probe_$(notdir $(basename $(PROBE))).log)

# Layout ECO stages of a level, on copies of its frozen database
ifneq ($(ECO_STAGES),)
include $(ECO_STAGES)
endif

endif
