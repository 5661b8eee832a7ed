# Formal proofs

.PHONY: lane_banks lane_banks_selftest

FORMAL_BUILD := build/formal
LANE_BANKS_COMMIT ?= 8326b66
LANE_BANKS_DIR := $(FORMAL_BUILD)/lane_banks
LANE_BANKS_SBY := formal/ce_node_ctrl_banks.sby

# Take the package and the node control of a commit
# $(call lane_banks_sources,COMMIT,FOLDER)
define lane_banks_sources
	rm -rf $(2) && mkdir -p $(2)
	git show $(1):rtl/ce_pkg.sv > $(2)/ce_pkg.sv
	git show $(1):rtl/ce_node_ctrl.sv > $(2)/ce_node_ctrl.sv
endef

# Run the proof on the sources in a folder, logging to FOLDER.log
# $(call lane_banks_proof,FOLDER)
lane_banks_proof = LANE_BANKS_RTL=$(1) sby -f -d $(1)/proof $(LANE_BANKS_SBY) > $(1).log 2>&1

# Prove the lanes' fetch banks constant from the second edge at two lanes
LANE_BANKS_SOURCES = $(LANE_BANKS_DIR)/$(LANE_BANKS_COMMIT)
lane_banks: FORCE
	@echo "lane_banks: node control of $(LANE_BANKS_COMMIT), each lane on its own bank from the second edge"
	$(call lane_banks_sources,$(LANE_BANKS_COMMIT),$(LANE_BANKS_SOURCES))
	$(call lane_banks_proof,$(LANE_BANKS_SOURCES)); status=$$?; \
	  grep -E 'summary: engine_|failed assertion|DONE' $(LANE_BANKS_SOURCES).log; \
	  test $$status -eq 0 && grep -q 'DONE (PASS, rc=0)' $(LANE_BANKS_SOURCES).log && test -e $(LANE_BANKS_SOURCES)/proof/PASS

# Show the proof failing on two copies of the 1.0 node control
# Lane 1 following bank_antenna[3], as at three lanes, is no bad input here:
# lane 1's antennas are 8 to 15 from any state, so that bit is always 1 and
# the proof passes. The first copy selects on bit 2, which changes with the
# antenna. The second loads the bank flop only with a read, so it keeps its
# start value until the lane's first read.
LANE_BANKS_BAD := $(LANE_BANKS_DIR)/selftest
LANE_BANKS_BAD_COMMIT := 8326b66
LANE_BANKS_SELECT := assign bank_select\[lane\] = SINGLE_BANK ? 1'(lane_first_bank(LANES, lane)) : bank_antenna\[3\];

# $(call lane_banks_must_fail,FOLDER)
define lane_banks_must_fail
	! cmp -s $(LANE_BANKS_BAD)/ce_node_ctrl.sv $(1)/ce_node_ctrl.sv
	cp $(LANE_BANKS_BAD)/ce_pkg.sv $(1)/
	if $(call lane_banks_proof,$(1)); then echo "lane_banks: the proof passed $(notdir $(1))"; exit 1; fi
	grep -E 'summary: engine_|failed assertion|DONE' $(1).log
	grep -q 'DONE (FAIL, rc=2)' $(1).log
endef

lane_banks_selftest: FORCE
	$(call lane_banks_sources,$(LANE_BANKS_BAD_COMMIT),$(LANE_BANKS_BAD))
	@echo "lane_banks: lane 1 selecting its bank on bank_antenna[2], which must fail"
	mkdir -p $(LANE_BANKS_BAD)/antenna_bit
	sed "s/^    $(LANE_BANKS_SELECT)$$/    assign bank_select[lane] = lane == 1 ? bank_antenna[2] : 1'(lane_first_bank(LANES, lane));/" \
	  $(LANE_BANKS_BAD)/ce_node_ctrl.sv > $(LANE_BANKS_BAD)/antenna_bit/ce_node_ctrl.sv
	$(call lane_banks_must_fail,$(LANE_BANKS_BAD)/antenna_bit)
	@echo "lane_banks: bank flop loaded only with a read, which must fail"
	mkdir -p $(LANE_BANKS_BAD)/held_bank
	sed 's/^      fetch_pending_bank <= bank_select\[lane\];$$/      if (read_on)\n        fetch_pending_bank <= bank_select[lane];/' \
	  $(LANE_BANKS_BAD)/ce_node_ctrl.sv > $(LANE_BANKS_BAD)/held_bank/ce_node_ctrl.sv
	$(call lane_banks_must_fail,$(LANE_BANKS_BAD)/held_bank)
