include flow/config.mk
include tools/tools.mk

PYTHON      ?= python3
RESULTS_DIR  = build/$(DESIGN_NAME)
REPORTS_DIR  = $(RESULTS_DIR)/reports
LOG_DIR      = $(RESULTS_DIR)/logs

VERILOG_FILES ?= $(if $(wildcard design.json),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))
SDC_FILE      ?= constraints/func.sdc

export DESIGN_NAME PDK_ROOT PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES SETRC_TCL
export CAPTURE_SRAM HISTORY_SRAM DONT_USE_CELLS
export CORE_UTILIZATION CORE_WIDTH_TO_HEIGHT PLACE_SITE CORE_MARGIN
export MACRO_CHANNEL MACRO_PIN_HALO MACRO_BACK_GAP MACRO_SIDE_HALO ADC_STRIP HISTORY_EAST_GAP
export IO_PLACER_H IO_PLACER_V MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export PDN_STRAP_LAYER PDN_MACRO_LAYER CHIP_GRID_LAYER CHIP_GRID_PITCH CHIP_GRID_OFFSET
export SCAN_CHAINS PLACE_DENSITY GPL_TIMING_DRIVEN
export RESULTS_DIR REPORTS_DIR VERILOG_FILES SDC_FILE

SYNTH_V   = $(RESULTS_DIR)/synth.v
FLOORPLAN = $(RESULTS_DIR)/2_floorplan.odb
GRID      = $(RESULTS_DIR)/3_pdn.odb
FIRST_GPL = $(RESULTS_DIR)/4_1_global_place.odb
SCAN      = $(RESULTS_DIR)/4_scan.odb
PLACED    = $(RESULTS_DIR)/5_place.odb

.PHONY: all synth floorplan pdn scan place image check_floorplan clean_layout clean

all: place image check_floorplan

synth: $(SYNTH_V)
floorplan: $(FLOORPLAN)
pdn: $(GRID)
scan: $(SCAN)
place: $(PLACED)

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

$(FLOORPLAN): $(RESULTS_DIR)/outline.tcl $(RESULTS_DIR)/pins.tcl flow/load.tcl flow/floorplan.tcl flow/macros.tcl flow/scan_swap.tcl
	$(PNR_RUN) flow/floorplan.tcl > $(LOG_DIR)/floorplan.log 2>&1

# power grid

$(GRID): $(FLOORPLAN) flow/pdn.tcl
	$(PNR_RUN) flow/pdn.tcl > $(LOG_DIR)/pdn.log 2>&1

$(RESULTS_DIR)/power_sources.toml: $(GRID) flow/power_sources.py
	$(PYTHON) flow/power_sources.py $(RESULTS_DIR)/3_pdn.def $@

# scan chains, stitched by location after a first global placement

$(FIRST_GPL): $(GRID) flow/global_place.tcl
	$(PNR_RUN) flow/global_place.tcl > $(LOG_DIR)/global_place.log 2>&1

$(RESULTS_DIR)/scan_chains.tcl: $(FIRST_GPL) flow/scan_chains.py flow/netlist.py
	$(PYTHON) flow/scan_chains.py $(RESULTS_DIR)/4_1_global_place.def $@ > $(REPORTS_DIR)/scan_chains.rpt

$(SCAN): $(RESULTS_DIR)/scan_chains.tcl flow/scan_stitch.tcl
	$(PNR_RUN) flow/scan_stitch.tcl > $(LOG_DIR)/scan_stitch.log 2>&1

# placement

$(PLACED): $(SCAN) flow/place.tcl $(RESULTS_DIR)/power_sources.toml
	$(PNR_RUN) flow/place.tcl > $(LOG_DIR)/place.log 2>&1

image: $(RESULTS_DIR)/5_place.png

$(RESULTS_DIR)/5_place.png: $(PLACED) flow/image.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/image.tcl > $(LOG_DIR)/image.log 2>&1

check_floorplan: $(PLACED)
	$(PYTHON) flow/check_floorplan.py $(RESULTS_DIR)/5_place.def

clean_layout:
	rm -f $(RESULTS_DIR)/*.odb $(RESULTS_DIR)/*.def $(RESULTS_DIR)/*.tcl

clean:
	rm -rf $(RESULTS_DIR)
-include ci.mk
