# ASAP7 platform settings

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEF_DIR := $(PLATFORM_DIR)/lef

# Technology and cells
export TECH_LEF := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export PLACE_SITE := asap7sc7p5t
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Liberty by corner and threshold voltage
# The first threshold named gives flops and clock buffers, so LVT leads.
asap7_libs = $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
             $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
             $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
             $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
             $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
ASAP7_USE_VT ?= LVT RVT
export SLOW_LIB_FILES := $(foreach vt,$(ASAP7_USE_VT),$(call asap7_libs,$(vt),SS))
export FAST_LIB_FILES := $(foreach vt,$(ASAP7_USE_VT),$(call asap7_libs,$(vt),FF))
export TYPICAL_LIB_FILES := $(foreach vt,$(ASAP7_USE_VT),$(call asap7_libs,$(vt),TT))

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, scan flops come in by the swap after the floorplan,
# and the smallest drive strengths crowd the pins.
export DONT_USE_CELLS := DFFHQx4_ASAP7* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*

# Physical cells
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_L
export TIEHI_CELL_AND_PORT := TIEHIx1_ASAP7_75t_L H
export TIELO_CELL_AND_PORT := TIELOx1_ASAP7_75t_L L
export FILL_CELLS := $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# Cell layouts for the GDS merge
# The SRAMs have no layout and stay empty cells, which the checks take as
# black boxes with their LEF pins.
export KLAYOUT_TECH_FILE := $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_CELL_FILES := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_EMPTY_CELLS := fakeram.*
