# Nardoo-BGC flat chip level for OpenROAD-flow-scripts
FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = nardoo_chip
export DESIGN_NICKNAME = nardoo
export PLATFORM = ihp-sg13g2

# Sources, passed in by the top Makefile
export VERILOG_FILES ?= $(NARDOO_RTL)
export SDC_FILE ?= $(NARDOO_SDC)

# SRAM macros
# The kit's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF, which
# stops the resizer (RSZ-0169). The top Makefile writes run-time copies to
# $(WORK_HOME)/lib with 0.064 pF, the largest load of the pin's own tables.
SRAM_MACROS = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_DIR = $(PLATFORM_HOME)/$(PLATFORM)
SRAM_LIB_DIR = $(WORK_HOME)/lib
export ADDITIONAL_LEFS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# Corners
# Repair sees setup at the slow corner and hold at the fast one in one session.
export CORNERS = slow fast
# Synthesis maps against the slow corner, where the 88 MHz paths close.
export LIB_FILES = $(SLOW_LIB_FILES)

# Estimated wire parasitics, fitted to the kit's extraction
export LAYER_PARASITICS_FILE = $(FLOW_DIR)parasitics.tcl

# Slew and capacitance repair aims 20% inside every limit, since sign-off
# extracts 12% more capacitance at the slow corner and long nets detour
# around the macros.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# Pad cells are placed by the ring script only, never by mapping or repair.
export DONT_USE_CELLS += sg13g2_IOPad*

include $(FLOW_DIR)synth.mk
include $(FLOW_DIR)floorplan.mk
include $(FLOW_DIR)place.mk
include $(FLOW_DIR)cts.mk
include $(FLOW_DIR)route.mk
include $(FLOW_DIR)final.mk
include $(FLOW_DIR)gds.mk

# Own steps, run in the flow's environment
export NARDOO_SDC

.PHONY: do-check_place do-place_image
do-check_place:
	mkdir -p $(REPORTS_DIR)
	$(OPENROAD_CMD) -no_splash $(FLOW_DIR)check_place.tcl

do-place_image:
	mkdir -p $(REPORTS_DIR)
	QT_QPA_PLATFORM=offscreen $(OPENROAD_CMD) -no_splash $(FLOW_DIR)place_image.tcl

# ECO on the routed database (flow variant eco): two rounds of slew, setup
# and hold repair, each on parasitics extracted from the database it starts
# from. Round 1 works on the base route (eco0 extraction) and routes every
# net again; round 2 works on round 1's own extraction (eco1), for what that
# route moved. The flow's final report and GDS continue from 6_1_fill.odb.
ECO_SOURCE ?= ../base/6_final
ECO2_SOURCE ?= 6_1_eco1
ECO_EXTRACT = $(OPENROAD_CMD) -no_splash $(FLOW_DIR)eco_extract.tcl
.PHONY: do-eco do-eco1 do-eco2 do-eco_final
do-eco: do-eco1 do-eco2

do-eco1:
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR) $(OBJECTS_DIR)
	EXTRACT_INPUT=$(ECO_SOURCE).odb EXTRACT_INPUT_SDC=$(ECO_SOURCE).sdc EXTRACT_TAG=eco0 \
	  $(ECO_EXTRACT) > $(LOG_DIR)/6_0_eco0_extract.log 2>&1 || (tail -20 $(LOG_DIR)/6_0_eco0_extract.log; exit 1)
	ECO_ROUND=1 ECO_INPUT=$(ECO_SOURCE).odb ECO_INPUT_SDC=$(ECO_SOURCE).sdc ECO_PARASITICS=eco0 \
	  ECO_OUTPUT=6_1_eco1 $(OPENROAD_CMD) -no_splash $(FLOW_DIR)eco.tcl > $(LOG_DIR)/6_0_eco.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/6_0_eco.log; exit 1)
	grep -h -E "FLW-10[45]" $(LOG_DIR)/6_0_eco.log

do-eco2:
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR) $(OBJECTS_DIR)
	EXTRACT_INPUT=$(ECO2_SOURCE).odb EXTRACT_INPUT_SDC=$(ECO2_SOURCE).sdc EXTRACT_TAG=eco1 \
	  $(ECO_EXTRACT) > $(LOG_DIR)/6_0_eco1_extract.log 2>&1 || (tail -20 $(LOG_DIR)/6_0_eco1_extract.log; exit 1)
	ECO_ROUND=2 ECO_INPUT=$(ECO2_SOURCE).odb ECO_INPUT_SDC=$(ECO2_SOURCE).sdc ECO_PARASITICS=eco1 \
	  ECO_OUTPUT=6_1_fill $(OPENROAD_CMD) -no_splash $(FLOW_DIR)eco.tcl > $(LOG_DIR)/6_0_eco2.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/6_0_eco2.log; exit 1)
	EXTRACT_INPUT=6_1_fill.odb EXTRACT_INPUT_SDC=6_1_fill.sdc EXTRACT_TAG=eco2 \
	  $(ECO_EXTRACT) > $(LOG_DIR)/6_0_eco2_extract.log 2>&1 || (tail -20 $(LOG_DIR)/6_0_eco2_extract.log; exit 1)
	grep -h -E "FLW-10[45]" $(LOG_DIR)/6_0_eco2.log

do-eco_final:
	cp $(RESULTS_DIR)/6_1_fill.sdc $(RESULTS_DIR)/6_final.sdc
	$(UNSET_AND_MAKE) do-6_report
