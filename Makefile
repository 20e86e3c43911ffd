include flow/config.mk
include tools/tools.mk

PYTHON      ?= python3
RESULTS_DIR  = build/$(DESIGN_NAME)
REPORTS_DIR  = $(RESULTS_DIR)/reports
LOG_DIR      = $(RESULTS_DIR)/logs

VERILOG_FILES ?= $(if $(wildcard design.json),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))
SDC_FILE      ?= constraints/func.sdc
SHIFT_SDC_FILE ?= constraints/shift.sdc

export DESIGN_NAME PDK_ROOT PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES SETRC_TCL
export LAYOUT_SLOW_LIB_FILES LAYOUT_FAST_LIB_FILES
export CAPTURE_SRAM HISTORY_SRAM DONT_USE_CELLS
export CORE_UTILIZATION CORE_WIDTH_TO_HEIGHT FROZEN_CORE_WIDTH FROZEN_CORE_HEIGHT PLACE_SITE CORE_MARGIN
export MACRO_CHANNEL MACRO_PIN_HALO MACRO_BACK_GAP MACRO_SIDE_HALO ADC_STRIP HISTORY_EAST_GAP
export IO_PLACER_H IO_PLACER_V MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export PDN_STRAP_LAYER PDN_MACRO_LAYER CHIP_GRID_LAYER CHIP_GRID_PITCH CHIP_GRID_OFFSET
export SCAN_CHAINS PLACE_DENSITY GPL_TIMING_DRIVEN CLOCK_DIVIDER_CELL SPARE_GROUPS SPARE_GROUP_CELLS
export CTS_CLUSTER_SIZE CTS_MAX_SKEW CTS_ARGS CLOCK_TRIM_CELL CLOCK_TRIM_STEP CLOCK_SRAM_CELL CLOCK_SRAM_SPACING CLOCK_SRAM_STAGE HOLD_SLACK_MARGIN ECO_HOLD_MARGIN ADC_WINDOW SETUP_SLACK_MARGIN
export GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 GRT_ADJUST_UPPER ANTENNA_MARGIN RCX_RULES RCX_MAX_SCALE RCX_MIN_SCALE FILL_CELLS
export RESULTS_DIR REPORTS_DIR VERILOG_FILES SDC_FILE SHIFT_SDC_FILE

SYNTH_V   = $(RESULTS_DIR)/synth.v
FLOORPLAN = $(RESULTS_DIR)/2_floorplan.odb
GRID      = $(RESULTS_DIR)/3_pdn.odb
FIRST_GPL = $(RESULTS_DIR)/4_1_global_place.odb
SCAN      = $(RESULTS_DIR)/4_scan.odb
PLACED    = $(RESULTS_DIR)/5_place.odb
TREE      = $(RESULTS_DIR)/6_cts.odb
GLOBAL_ROUTED = $(RESULTS_DIR)/7_1_global_route.odb
ROUTED    = $(RESULTS_DIR)/7_route.odb
ECO       = $(RESULTS_DIR)/8_eco.odb
FINAL     = $(RESULTS_DIR)/final.odb
GDS       = $(RESULTS_DIR)/final.gds

.DELETE_ON_ERROR:

.PHONY: all synth floorplan pdn scan place cts global_route route eco final gds views image check_floorplan sources clean_layout clean

all: gds views image check_floorplan $(RESULTS_DIR)/power_sources.toml $(REPORTS_DIR)/hold_cells.rpt

synth: $(SYNTH_V)
floorplan: $(FLOORPLAN)
pdn: $(GRID)
scan: $(SCAN)
place: $(PLACED)
cts: $(TREE)
global_route: $(GLOBAL_ROUTED)
route: $(ROUTED)
eco: $(ECO)
final: $(FINAL)
gds: $(GDS)

$(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR):
	mkdir -p $@

# synthesis

$(SYNTH_V): $(VERILOG_FILES) $(SDC_FILE) tools/synth.tcl | $(REPORTS_DIR) $(LOG_DIR)
	$(SYNTH_RUN) > $(LOG_DIR)/synth.log 2>&1
	$(PYTHON) flow/cell_report.py $(SYNTH_V) > $(REPORTS_DIR)/synth_count.rpt

# floorplan, macros, pins and scan flops

$(RESULTS_DIR)/outline.tcl: $(SYNTH_V) flow/outline.py flow/config.mk
	$(PYTHON) flow/outline.py $(SYNTH_V) $@ > $(REPORTS_DIR)/outline.rpt

$(RESULTS_DIR)/pins.tcl: $(RESULTS_DIR)/outline.tcl flow/pins.py
	$(PYTHON) flow/pins.py $(SYNTH_V) $(RESULTS_DIR)/outline.tcl $@

$(MACRO_LIB_DIR)/%.lib: $(KIT)/sg13g2_sram/lib/%.lib
	mkdir -p $(MACRO_LIB_DIR)
	sed 's/^\(cell *(RM_IHPSG13[^)]*) *{\)/\1\n    is_macro_cell : true;/' $< > $@
	grep -q is_macro_cell $@

$(FLOORPLAN): $(RESULTS_DIR)/outline.tcl $(RESULTS_DIR)/pins.tcl flow/load.tcl flow/floorplan.tcl flow/macros.tcl flow/scan_swap.tcl \
  $(filter $(MACRO_LIB_DIR)/%,$(LAYOUT_SLOW_LIB_FILES) $(LAYOUT_FAST_LIB_FILES))
	$(PNR_RUN) flow/floorplan.tcl > $(LOG_DIR)/floorplan.log 2>&1

# power grid

$(GRID): $(FLOORPLAN) flow/pdn.tcl
	$(PNR_RUN) flow/pdn.tcl > $(LOG_DIR)/pdn.log 2>&1

$(RESULTS_DIR)/power_sources.toml: $(GRID) flow/power_sources.py
	$(PYTHON) flow/power_sources.py $(RESULTS_DIR)/3_pdn.def $@

# the committed feed points for sign-off's IR drop, checked against this build by [[rebuilt]]
sources: $(RESULTS_DIR)/power_sources.toml
	cp $< signoff/lct_tuner.sources.toml

# scan chains, stitched by location after a first global placement

$(FIRST_GPL): $(GRID) flow/global_place.tcl
	$(PNR_RUN) flow/global_place.tcl > $(LOG_DIR)/global_place.log 2>&1

$(RESULTS_DIR)/scan_chains.tcl: $(FIRST_GPL) flow/scan_chains.py flow/netlist.py
	$(PYTHON) flow/scan_chains.py $(RESULTS_DIR)/4_1_global_place.def $@ > $(REPORTS_DIR)/scan_chains.rpt

$(SCAN): $(RESULTS_DIR)/scan_chains.tcl flow/scan_stitch.tcl
	$(PNR_RUN) flow/scan_stitch.tcl > $(LOG_DIR)/scan_stitch.log 2>&1

# placement

$(PLACED): $(SCAN) flow/place.tcl flow/clock_root.tcl flow/clock_keep.tcl flow/spares.tcl
	$(PNR_RUN) flow/place.tcl > $(LOG_DIR)/place.log 2>&1

# clock tree, root trim and repair at both corners

$(TREE): $(PLACED) flow/cts.tcl flow/shift_mode.tcl flow/shift_balance.tcl flow/clock_balance.tcl flow/clock_keep.tcl flow/report.tcl flow/scale_spef.py
	$(PNR_RUN) flow/cts.tcl > $(LOG_DIR)/cts.log 2>&1

# routing

$(GLOBAL_ROUTED): $(TREE) flow/global_route.tcl flow/shift_mode.tcl flow/clock_keep.tcl flow/report.tcl
	$(PNR_RUN) flow/global_route.tcl > $(LOG_DIR)/global_route.log 2>&1

$(ROUTED): $(GLOBAL_ROUTED) flow/detail_route.tcl flow/shift_mode.tcl flow/report.tcl
	$(PNR_RUN) flow/detail_route.tcl > $(LOG_DIR)/detail_route.log 2>&1

# setup misses, hold under the margin and the ADC clock window, on the extracted routed database

$(ECO): $(ROUTED) flow/eco.tcl flow/adc_window.tcl flow/virtual_clocks.tcl flow/shift_mode.tcl flow/clock_keep.tcl flow/report.tcl
	$(PNR_RUN) flow/eco.tcl > $(LOG_DIR)/eco.log 2>&1

# fill, final database and netlist

$(FINAL): $(ECO) flow/final.tcl flow/shift_mode.tcl flow/report.tcl
	$(PNR_RUN) flow/final.tcl > $(LOG_DIR)/final.log 2>&1

# hold cells by kind and by the endpoints that they serve
$(REPORTS_DIR)/hold_cells.rpt: $(FINAL) flow/hold_report.py
	$(PYTHON) flow/hold_report.py $(RESULTS_DIR)/final.v --output $@

# hold cells by the stage that inserted them, the endpoints' launch and capture trees in each mode and
# the endpoints' units, from the worst hold path of every endpoint in the four scenes
.PHONY: hold-paths
hold-paths: $(FINAL) flow/hold_paths.tcl flow/hold_report.py
	$(PNR_RUN) flow/hold_paths.tcl > $(LOG_DIR)/hold_paths.log 2>&1
	$(PYTHON) flow/hold_report.py $(RESULTS_DIR)/final.v --paths $(REPORTS_DIR)/hold_paths.tsv \
	  --stage cts=$(RESULTS_DIR)/6_cts.def --stage global_route=$(RESULTS_DIR)/7_1_global_route.def \
	  --stage eco=$(RESULTS_DIR)/8_eco.def --output $(REPORTS_DIR)/hold_paths.rpt

# sign-off's instance power grouped by kind, by unit and by clock gate
POWER_TABLE ?= build/signoff/$(DESIGN_NAME)/power/instances.tsv

.PHONY: power-breakdown

power-breakdown:
	$(PYTHON) flow/power_breakdown.py $(POWER_TABLE) $(RESULTS_DIR)/final.v --output $(REPORTS_DIR)/power_breakdown.rpt
	cat $(REPORTS_DIR)/power_breakdown.rpt

# stream out with the kit's cell and SRAM layouts

$(RESULTS_DIR)/klayout.lyt: $(KLAYOUT_TECH)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(abspath $(RESULTS_DIR)) \
	  --map-files $(wildcard $(PLATFORM_DIR)/*.map)

# The SRAM views name bit-cell parts whose layout lies inside the macro's own cell.
$(GDS): $(FINAL) $(RESULTS_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' /usr/bin/time -f '%e s, %M kB peak' -o $(LOG_DIR)/gds.time klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(RESULTS_DIR)/final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(RESULTS_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/gds.log 2>&1

# hand-off views: abstract, timing models and constraints of both modes at both corners,
# netlist, parasitics and layout
VIEW_DIR = $(RESULTS_DIR)/views
VIEWS    = $(VIEW_DIR)/lct_tuner.lef \
           $(VIEW_DIR)/lct_tuner_slow.lib $(VIEW_DIR)/lct_tuner_fast.lib \
           $(VIEW_DIR)/lct_tuner_shift_slow.lib $(VIEW_DIR)/lct_tuner_shift_fast.lib \
           $(VIEW_DIR)/lct_tuner_func_slow.sdc $(VIEW_DIR)/lct_tuner_func_fast.sdc \
           $(VIEW_DIR)/lct_tuner_shift_slow.sdc $(VIEW_DIR)/lct_tuner_shift_fast.sdc \
           $(VIEW_DIR)/lct_tuner.v $(VIEW_DIR)/lct_tuner.spef $(VIEW_DIR)/lct_tuner.gds
export VIEW_DIR

.PHONY: check-views check-views-fault

views: $(VIEWS)

$(VIEW_DIR)/model_func.sdc: $(SDC_FILE)
	mkdir -p $(VIEW_DIR)
	grep -v -e '^set_driving_cell' -e '^set_load' $< > $@

$(VIEW_DIR)/model_shift.sdc: $(SHIFT_SDC_FILE)
	mkdir -p $(VIEW_DIR)
	grep -v -e '^set_driving_cell' -e '^set_load' $< > $@

# timing models and the abstract, one mode and corner a session
$(VIEW_DIR)/lct_tuner_slow.lib $(VIEW_DIR)/lct_tuner.lef &: $(FINAL) $(VIEW_DIR)/model_func.sdc flow/views.tcl
	VIEW_MODE=func VIEW_CORNER=slow $(PNR_RUN) flow/views.tcl > $(LOG_DIR)/views_func_slow.log 2>&1

$(VIEW_DIR)/lct_tuner_fast.lib: $(FINAL) $(VIEW_DIR)/model_func.sdc flow/views.tcl
	VIEW_MODE=func VIEW_CORNER=fast $(PNR_RUN) flow/views.tcl > $(LOG_DIR)/views_func_fast.log 2>&1

$(VIEW_DIR)/lct_tuner_shift_%.lib: $(FINAL) $(VIEW_DIR)/model_shift.sdc flow/views.tcl
	VIEW_MODE=shift VIEW_CORNER=$* $(PNR_RUN) flow/views.tcl > $(LOG_DIR)/views_shift_$*.log 2>&1

# constraints, one mode and corner a session
$(VIEW_DIR)/lct_tuner_func_%.sdc: $(FINAL) $(SDC_FILE) flow/sdc_view.tcl flow/virtual_clocks.tcl
	mkdir -p $(VIEW_DIR)
	VIEW_MODE=func VIEW_CORNER=$* VIEW_SDC=$(SDC_FILE) $(PNR_RUN) flow/sdc_view.tcl > $(LOG_DIR)/sdc_func_$*.log 2>&1

$(VIEW_DIR)/lct_tuner_shift_%.sdc: $(FINAL) $(SHIFT_SDC_FILE) flow/sdc_view.tcl flow/virtual_clocks.tcl
	mkdir -p $(VIEW_DIR)
	VIEW_MODE=shift VIEW_CORNER=$* VIEW_SDC=$(SHIFT_SDC_FILE) $(PNR_RUN) flow/sdc_view.tcl > $(LOG_DIR)/sdc_shift_$*.log 2>&1

$(VIEW_DIR)/lct_tuner.v: $(FINAL)
	mkdir -p $(VIEW_DIR)
	cp $(RESULTS_DIR)/final.v $@

$(VIEW_DIR)/lct_tuner.spef: $(FINAL)
	mkdir -p $(VIEW_DIR)
	cp $(RESULTS_DIR)/final.spef $@

$(VIEW_DIR)/lct_tuner.gds: $(GDS)
	mkdir -p $(VIEW_DIR)
	cp $< $@

# layers, files, clocks and pins of the views, and the pin table of the integration notes
check-views: $(VIEWS)
	$(PYTHON) flow/check_views.py --lef $(VIEW_DIR)/lct_tuner.lef --doc doc/integration.rst $(VIEWS)

# the check must fail on an abstract with one signal pin moved up to TopMetal2
check-views-fault:
	mkdir -p build/views_fault
	sed '0,/^ *LAYER Metal3 ;/s//      LAYER TopMetal2 ;/' $(VIEW_DIR)/lct_tuner.lef > build/views_fault/lct_tuner.lef
	! $(PYTHON) flow/check_views.py --lef build/views_fault/lct_tuner.lef --doc doc/integration.rst $(VIEWS) > build/views_fault/check.log 2>&1
	grep -q "FAIL pin .* on TopMetal2" build/views_fault/check.log

# pictures

image: $(RESULTS_DIR)/5_place.png $(RESULTS_DIR)/final.png

$(RESULTS_DIR)/5_place.png: $(PLACED) flow/image.tcl
	IMAGE_DEF=$(RESULTS_DIR)/5_place.def $(DRAW_RUN) flow/image.tcl > $(LOG_DIR)/image.log 2>&1

$(RESULTS_DIR)/final.png: $(FINAL) flow/image.tcl
	IMAGE_DEF=$(RESULTS_DIR)/final.def $(DRAW_RUN) flow/image.tcl > $(LOG_DIR)/final_image.log 2>&1

check_floorplan: $(PLACED)
	$(PYTHON) flow/check_floorplan.py $(RESULTS_DIR)/5_place.def

clean_layout:
	rm -f $(RESULTS_DIR)/*.odb $(RESULTS_DIR)/*.def $(RESULTS_DIR)/*.tcl $(RESULTS_DIR)/*.spef $(RESULTS_DIR)/final.*

clean:
	rm -rf $(RESULTS_DIR)

-include ci.mk

-include eco/eco.mk

-include tools/equiv.mk

-include tools/gate_equiv.mk

-include tools/survivor_equiv.mk
