# Nardoo-BGC build

PYTHON ?= python3
NUM_CORES ?= 8
METAL_FILL ?= 1
FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC ?= constraints/nardoo_flow.sdc
SDC_FILES = $(wildcard $(dir $(FLOW_SDC))*.sdc)

BUILD ?= build/flow
STAMPS = $(BUILD)/stamps
RESULTS = $(BUILD)/results/ihp-sg13g2/nardoo/base
REPORTS = $(BUILD)/reports/ihp-sg13g2/nardoo/base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD) \
  NUM_CORES=$(NUM_CORES) \
  NARDOO_RTL="$(addprefix $(CURDIR)/,$(RTL_FILES))" \
  NARDOO_SDC=$(CURDIR)/$(FLOW_SDC)
STAMP = $(PYTHON) flow/stamp.py

# Run-time copies of the SRAM Liberty with a usable A_DOUT capacitance limit
KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIBS = $(foreach m,RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist, \
  $(foreach c,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(BUILD)/lib/$(m)_$(c).lib))

$(BUILD)/lib/%.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	sed -e 's/max_capacitance *: *"6.4e-14"/max_capacitance : "0.064"/' $< > $@
	@grep -q 'max_capacitance : "0.064"' $@ || (rm $@; echo "$@: limit not found"; exit 1)

COMMON_INPUTS = flow/config.mk flow/parasitics.tcl
SYNTH_INPUTS = $(COMMON_INPUTS) flow/synth.mk flow/synth_names.tcl $(RTL_FILES) $(SDC_FILES) $(SRAM_LIBS)
FLOORPLAN_INPUTS = $(COMMON_INPUTS) flow/floorplan.mk $(STAMPS)/synth \
  flow/pad_ring.tcl flow/macros.tcl flow/scan_swap.tcl flow/pdn.tcl \
  flow/tracks.tcl flow/fastroute.tcl flow/pad_straps.tcl flow/pad_join_check.tcl
PLACE_INPUTS = $(COMMON_INPUTS) flow/place.mk $(STAMPS)/floorplan flow/strip_members.tcl flow/supply_connect.tcl \
  flow/post_global_place.tcl flow/scan_stitch.tcl flow/bist_fanout.tcl flow/dout_buffers.tcl
CHECK_INPUTS = $(STAMPS)/place flow/check_place.tcl $(SDC_FILES)
CTS_INPUTS = $(COMMON_INPUTS) flow/cts.mk $(STAMPS)/place flow/pre_cts.tcl flow/clock_layers.tcl flow/post_cts.tcl \
  flow/clock_fanout.tcl flow/clock_macros_off.tcl flow/clock_macros_on.tcl flow/clock_taps.tcl \
  flow/clock_balance.tcl flow/clock_groups.tcl flow/clock_leaf_repeat.tcl flow/clock_trunk.tcl flow/input_hold.tcl \
  flow/strip_members.tcl $(SDC_FILES)
GRT_INPUTS = $(COMMON_INPUTS) flow/route.mk $(STAMPS)/cts flow/pre_global_route.tcl flow/global_route_setup.tcl flow/macro_diodes.tcl \
  flow/post_global_route.tcl
ROUTE_INPUTS = $(COMMON_INPUTS) flow/route.mk $(STAMPS)/grt
FINAL_INPUTS = $(COMMON_INPUTS) flow/final.mk $(STAMPS)/route flow/final_timing.tcl
ECO_INPUTS = $(COMMON_INPUTS) $(STAMPS)/final flow/eco.tcl flow/eco_pin_hold.tcl flow/eco_clock.tcl flow/clock_groups.tcl flow/eco_pins.tcl flow/eco_extract.tcl \
  flow/global_route_setup.tcl $(SDC_FILES)
ECO_FINAL_INPUTS = $(COMMON_INPUTS) flow/final.mk $(STAMPS)/eco flow/final_timing.tcl
ECO_RESULTS = $(BUILD)/results/ihp-sg13g2/nardoo/eco
GDS_INPUTS = $(STAMPS)/eco_final flow/gds.mk flow/active_fill.py flow/metal_fill.py

.PHONY: synth floorplan place check_place image core_size size_check size_targets floorplan_check ci signoff handoff view_check docs clean antenna_strict ring_drc \
  cts grt route final eco eco_final gds clock_check route_image congestion_image

synth: $(SRAM_LIBS)
	@$(STAMP) $(STAMPS)/synth --inputs $(SYNTH_INPUTS) --values "$(RTL_FILES)" "$(FLOW_SDC)" \
	  --outputs $(RESULTS)/1_synth.odb $(RESULTS)/1_2_yosys.v \
	  -- $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: synth
	@$(STAMP) $(STAMPS)/floorplan --inputs $(FLOORPLAN_INPUTS) \
	  --outputs $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc \
	  -- $(ORFS) do-floorplan

place: floorplan
	@$(STAMP) $(STAMPS)/place --inputs $(PLACE_INPUTS) \
	  --outputs $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc \
	  -- $(ORFS) do-place
	@$(MAKE) --no-print-directory check_place

# Flow gate: constraints, legal placement and supply connections
check_place:
	@$(STAMP) $(STAMPS)/check_place --inputs $(CHECK_INPUTS) \
	  --outputs $(REPORTS)/check_place.rpt \
	  -- $(ORFS) do-check_place

# Clock tree, with timing repair on the built tree
cts: place
	@$(STAMP) $(STAMPS)/cts --inputs $(CTS_INPUTS) \
	  --outputs $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc \
	  -- $(ORFS) do-cts

# Global route, antenna repair included
grt: cts
	@$(STAMP) $(STAMPS)/grt --inputs $(GRT_INPUTS) \
	  --outputs $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc \
	  -- $(ORFS) do-5_1_grt

# Filler cells and detailed route
route: grt
	@$(STAMP) $(STAMPS)/route --inputs $(ROUTE_INPUTS) \
	  --outputs $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc \
	  -- $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, extracted timing and netlist
final: route
	@$(STAMP) $(STAMPS)/final --inputs $(FINAL_INPUTS) \
	  --outputs $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v \
	  -- $(ORFS) do-final

# ECO round on the routed database: clock balance and hold repair on
# extracted parasitics, incremental routing (flow variant eco)
eco: final
	@$(STAMP) $(STAMPS)/eco --inputs $(ECO_INPUTS) \
	  --outputs $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc \
	  -- $(ORFS) FLOW_VARIANT=eco do-eco

# Final database, extracted timing and netlist of the ECO variant
eco_final: eco
	@$(STAMP) $(STAMPS)/eco_final --inputs $(ECO_FINAL_INPUTS) \
	  --outputs $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v \
	  -- $(ORFS) FLOW_VARIANT=eco do-eco_final

# GDS streamed from the ECO's final database, then seal ring and metal fill
gds: eco_final
	@$(STAMP) $(STAMPS)/gds --inputs $(GDS_INPUTS) --values "METAL_FILL=$(METAL_FILL)" \
	  --outputs $(ECO_RESULTS)/6_final.gds \
	  -- $(ORFS) FLOW_VARIANT=eco do-gds do-seal_fill METAL_FILL=$(METAL_FILL)

# Routed chip picture for the run record
route_image: eco_final
	@$(STAMP) $(STAMPS)/route_image --inputs $(STAMPS)/eco_final flow/route_image.tcl \
	  --outputs $(REPORTS)/route_full.png \
	  -- $(ORFS) FLOW_VARIANT=eco do-route_image ROUTE_IMAGE=$(CURDIR)/$(REPORTS)/route_full.png
	convert $(REPORTS)/route_full.png -colors 64 -strip PNG8:runs/route.png

# Global route congestion picture for the run record
congestion_image: grt
	@$(STAMP) $(STAMPS)/congestion_image --inputs $(STAMPS)/grt flow/congestion_picture.tcl \
	  --outputs $(REPORTS)/congestion_full.png \
	  -- $(ORFS) do-congestion_image CONGESTION_IMAGE=$(CURDIR)/$(REPORTS)/congestion_full.png NUM_CORES=4
	convert $(REPORTS)/congestion_full.png -colors 64 -strip PNG8:runs/congestion.png

# Core clock insertion and skew: the tree database, and the final one with its extracted parasitics
clock_check: cts
	$(PYTHON) scripts/clock_check.py $(RESULTS)/4_cts.odb --build $(BUILD)
	@if [ -f $(ECO_RESULTS)/6_final.odb ]; then \
	  $(PYTHON) scripts/clock_check.py $(ECO_RESULTS)/6_final.odb --build $(BUILD) --spef $(ECO_RESULTS)/6_final.spef; \
	else \
	  echo "clock_check: no final database yet, the tree database alone was measured"; \
	fi

image: place
	@$(STAMP) $(STAMPS)/image --inputs $(STAMPS)/place flow/place_image.tcl \
	  --outputs runs/place.png \
	  -- $(ORFS) do-place_image PLACE_IMAGE=$(CURDIR)/runs/place.png

# Core outline for 52% utilisation from the synthesis statistics
core_size: synth
	$(PYTHON) flow/size_core.py $(REPORTS)/synth_stat.txt $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(filter %_slow_1p08V_125C.lib,$(SRAM_LIBS))

size_check: synth
	$(PYTHON) scripts/size_check.py $(RESULTS)/1_2_yosys.v

# The size targets: logic cells at synthesis and utilization at placement
# here; sign-off adds the final database's cell area
size_targets: place
	openroad -no_init -exit -python scripts/size_targets.py --netlist $(RESULTS)/1_2_yosys.v --placed $(RESULTS)/3_place.odb

floorplan_check: place
	openroad -no_init -exit -python scripts/floorplan_check.py $(RESULTS)/3_place.odb flow

# Hand-off views of the final chip: GDS, abstract LEF, a Liberty timing model
# for each corner, netlist, SPEF and the constraints. Each timing model is
# written in a session with only its own corner loaded, since with several
# corners loaded the fast view takes the slow corner's delays.
HANDOFF = $(BUILD)/handoff
# The models are written from 6_model.sdc, the final SDC with evt_clk as a
# plain output timed from clk (scripts/model_sdc.py), since an arc related to
# a clock defined on its own port is of no use to a timer.
handoff: gds
	$(PYTHON) scripts/model_sdc.py $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_model.sdc
	ln -sf 6_final.odb $(ECO_RESULTS)/6_model.odb
	ln -sf 6_final.spef $(ECO_RESULTS)/6_model.spef
	@for corner in slow typ fast; do \
	  $(ORFS) FLOW_VARIANT=eco CORNERS=$$corner ABSTRACT_SOURCE=6_model do-generate_abstract > $(BUILD)/handoff_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/handoff_$$corner.log; exit 1; }; \
	done
	mkdir -p $(HANDOFF)
	cp $(addprefix $(ECO_RESULTS)/,6_final.gds 6_final.v 6_final.spef 6_final.sdc 6_model.sdc nardoo_chip.lef \
	  nardoo_chip_slow.lib nardoo_chip_typ.lib nardoo_chip_fast.lib) $(SDC_FILES) $(HANDOFF)/
	echo 'source $$::env(FLOW_HOME)/scripts/util.tcl; foreach lib {$(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT_LIB)/sg13g2_io_typ_1p2V_3p3V_25C.lib $(filter %_typ_1p20V_25C.lib,$(SRAM_LIBS))} { read_liberty $$lib }; read_db $(ECO_RESULTS)/6_final.odb; write_verilog -include_pwr_gnd -remove_cells [find_physical_only_masters] $(HANDOFF)/6_final_pg.v' \
	  | FLOW_HOME=$(FLOW_HOME) REPORTS_DIR=$(CURDIR)/$(BUILD) openroad -no_init -exit -threads 1 /dev/stdin > $(BUILD)/handoff_pg.log 2>&1 \
	  || { tail -20 $(BUILD)/handoff_pg.log; exit 1; }
	ls -l $(HANDOFF)

# Each hand-off view against the database and sign-off's timing
view_check: handoff
	$(PYTHON) scripts/view_check.py --views $(HANDOFF) --build $(BUILD)/views --threads 2

# Pin list and scan description from the final routed database
docs: eco_final
	openroad -no_init -exit -threads 1 -python scripts/pin_list.py $(ECO_RESULTS)/6_final.odb --build $(BUILD)/docs
	openroad -no_init -exit -threads 1 -python scripts/scan_report.py $(ECO_RESULTS)/6_final.odb \
	  --record $(RESULTS)/scan_chains.json --build $(BUILD)/docs

# The kit's antenna deck without its diode test, on the final GDS (over half an hour)
antenna_strict: gds
	bash scripts/antenna_strict.sh $(ECO_RESULTS)/6_final.gds $(BUILD)/antenna

# The kit's main and extra DRC decks on strips of the pad ring and core ring
ring_drc: gds
	python3 scripts/ring_drc.py $(ECO_RESULTS)/6_final.gds $(BUILD)/ring_drc --jobs $(NUM_CORES)

# Sign-off: the signoff command with every group, and our own checks on the
# final routed netlist and database (RECORD=1 adds the figures to runs/signoff.csv)
signoff: gds
	BUILD=$(BUILD) bash scripts/signoff.sh

# Landing checks (the README's test command)
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)
