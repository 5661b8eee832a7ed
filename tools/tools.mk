# Team tools
#
# Every call of the synthesis, layout, simulation and equivalence tools stands
# here, so that a change of tools touches this folder alone.

THREADS ?= 6

# Synthesis and the reference for the equivalence check
# $(call synthesize,RESULTS_DIR,REPORTS_DIR,LOGS)
define synthesize
	RESULTS_DIR=$(1) REPORTS_DIR=$(2) NUM_CORES=$(THREADS) \
	  gatesyn --run-record $(2)/synth.run.json tools/synth.tcl > $(3)/synth.log 2>&1
	grep -h "FLOW-040\|FLOW-047\|FLOW-063\|PROOF-001" $(3)/synth.log
	gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIB_FILES) $(ADDITIONAL_LIBS),--lib $(lib)) \
	  --remove-port $(SCAN_OUT_PORT) --threads $(THREADS) \
	  --findings $(1)/reference.findings -o $(1)/reference.v $(VERILOG_FILES) > $(3)/reference.log 2>&1
endef

# Elaboration of the RTL that synthesis reads, with the cells it instantiates
# $(call lint,TOP,OUTPUT,LOG)
define lint
	gatesyn elab --top $(1) $(foreach lib,$(SLOW_LIB_FILES) $(ADDITIONAL_LIBS),--lib $(lib)) \
	  -o $(2) $(VERILOG_FILES) > $(3) 2>&1
endef

# Options of the layout tool's own, which the stage scripts pass on
# Its tree builder spends skew on timing unless a limit bounds it.
export CTS_TOOL_OPTIONS = -max_skew $(CTS_MAX_SKEW)

# Its repair on routed wires resizes every cell for slack and area unless
# told to change only the cells of failing paths, and the reroute of that
# many nets did not converge.
export ECO_TOOL_OPTIONS := -few_cells

# Setup repair on global routes sized some 3,000 cells of the node for 14
# failing ends, most on paths that met, and the hold repair after it then
# spent 867 buffers on the paths that it had made faster; the same option
# keeps it to the cells of failing paths.
export GRT_TOOL_OPTIONS := -few_cells

# Hold repair pads by default also the ends that already meet the hold
# margin: on the node's global routes it put 817 buffers on 12 ends that missed
# the margin by 1.2 ps at most. This option keeps it to the ends that miss.
export HOLD_TOOL_OPTIONS := -hold_missed_only

# Its repair also moves cells that it did not change, for shorter wires,
# unless told not to, and the node ECO must leave every unchanged cell where
# the frozen node has it.
export ECO_KEEP_PLACE_OPTIONS := -skip_cell_moves

# Settings of the layout tool's own, which a stage script sources where a
# level names them and which the database then keeps
export LAYOUT_TOOL_SETTINGS := tools/layout_settings.tcl

# Procedures that stage scripts call for steps that the layout tool does with
# commands of its own
export LAYOUT_TOOL_HOOKS := tools/layout_hooks.tcl

# Layout: one stage script in a fresh session
# $(call layout,SCRIPT,LOG)
# A name in the constraints that matches nothing fails the stage.
define layout
	laypnr -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1
	! grep -E -m5 '^\[WARNING STA-[0-9]+\] .* not found\.' $(2)
endef

# Equivalence of a netlist with the reference of its synthesis
# The checker refuses linked paths and inputs in its own folder, so it runs in
# the real folder with its inputs one level below. Scan outputs are taken off
# both sides and scan_en is held at 0, so the chains are not compared.
# $(call prove,NETLIST,FOLDER,LOG)
define prove
	rm -rf $(2) && mkdir -p $(2)/in
	cp $(RESULTS_DIR)/reference.v $(RESULTS_DIR)/reference.v.boxes $(2)/in/
	cp -r $(RESULTS_DIR)/1_synth_stages $(2)/in/stages
	python3 tools/strip_ports.py $(1) $(2)/in/netlist.v $(SCAN_OUT_PORT)
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIB_FILES) $(ADDITIONAL_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {$(SCAN_ENABLE_PORT): 0}"; \
	  echo "ignored_cells: ['$(TAP_CELL_NAME)']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; } > $(2)/job.yaml
	cd "$$(realpath $(2))" && eqcheck --config job.yaml > $(abspath $(3)).part 2>&1; \
	  status=$$?; tail -5 $(abspath $(3)).part; test $$status -eq 0
	mv $(3).part $(3)
endef
comma := ,
empty :=
space := $(empty) $(empty)

# Simulation of a testbench, compiled and run at once in four states
# $(call simulate,FILE_LIST,TOP,SEED,LOG)
define simulate
	poppy sim -f $(1) --top $(2) --threads $(THREADS) +seed=$(3) > $(4) 2>&1
endef

# Simulation of a testbench's run, chosen by its plusargs
# $(call simulate_run,FILE_LIST,TOP,PLUSARGS,LOG)
define simulate_run
	poppy sim -f $(1) --top $(2) --threads $(THREADS) $(3) > $(4) 2>&1
endef

# Simulation of a testbench on a netlist from X, with the cell models read as
# libraries and their specify blocks left out
# $(call simulate_netlist,FILE_LIST,CELL_MODELS,TOP,PLUSARGS,LOG)
define simulate_netlist
	poppy sim -f $(1) $(addprefix -v ,$(2)) -nospecify --top $(3) --threads $(THREADS) $(4) > $(5) 2>&1
endef

# A check script in a fresh session of the layout tool
# It passes only on its PASS line, and shows its FAIL lines otherwise.
# $(call check_script,SCRIPT,LOG)
define check_script
	laypnr -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1; \
	  status=$$?; grep -h -E '^(Flat timing: .*worst slack|Clock check: |FAIL|PASS)' $(2); \
	  test $$status -eq 0 && grep -q '^PASS' $(2) && ! grep -q -E '^\[WARNING STA-[0-9]+\] .* not found\.' $(2)
endef
