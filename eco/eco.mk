# release 1.1: the 1.0 sources with the patches of eco/1v1 applied to a copy

ECO_DIR     = build/eco_1v1
ECO_SRC     = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/1v1/*.patch))

.PHONY: eco-src

eco-src: $(ECO_SRC)/applied $(ECO_DIR)/design.json

$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tests/unit/*.sv) design.json
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb design.json $(ECO_SRC)/
	cp -r tests/unit $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# the design description of 1.1, with its paths from the project's root
$(ECO_DIR)/design.json: $(ECO_SRC)/applied eco/design.py
	$(PYTHON) eco/design.py $(ECO_SRC)/design.json $(ECO_SRC) > $@

# resynthesis of the 1.1 RTL
ECO_RESULTS = build/lct_tuner_1v1
ECO_REPORTS = $(ECO_RESULTS)/reports
ECO_LOGS    = $(ECO_RESULTS)/logs
ECO_VERILOG = $(addprefix $(ECO_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_SDC     = constraints/func_1v1.sdc
ECO_TIMED   = /usr/bin/time -f '%e s, %M kB peak' -o $(ECO_LOGS)/$(notdir $@).time
ECO_ENV     = RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) ECO_SDC=$(ECO_SDC)

.PHONY: eco eco-synth eco-gds eco-views eco-layers eco-check-views

# the 1.1 rules stand only in the 1.0 build, whose results they start from
ifneq ($(RESULTS_DIR),$(ECO_RESULTS))

eco: eco-gds eco-views eco-layers eco-check-views

eco-check-views: eco-views
	$(MAKE) --no-print-directory RESULTS_DIR=$(ECO_RESULTS) -o $(ECO_RESULTS)/final.odb -o $(ECO_RESULTS)/final.gds check-views

$(ECO_REPORTS) $(ECO_LOGS):
	mkdir -p $@

eco-synth: $(ECO_RESULTS)/synth.v

$(ECO_RESULTS)/synth.v: $(ECO_SRC)/applied $(SDC_FILE) tools/synth.tcl
	$(MAKE) --no-print-directory RESULTS_DIR=$(ECO_RESULTS) VERILOG_FILES="$(ECO_VERILOG)" $@

# the added logic, cut where the routed 1.0 netlist already has its nets
$(ECO_RESULTS)/patch.tcl: $(FINAL) $(ECO_RESULTS)/synth.v eco/patch_cones.py eco/netlist_sim.py eco/spare_map.py | $(ECO_REPORTS)
	$(PYTHON) eco/patch_cones.py --liberty $(word 1,$(SLOW_LIB_FILES)) --routed $(RESULTS_DIR)/final.v \
	  --new $(ECO_RESULTS)/synth.v --hold scan_en=0 scan_mode=0 --inserted 'scan_out*' --width 32768 \
	  --output $(ECO_RESULTS)/patch.json --tcl $@ > $(ECO_REPORTS)/patch.rpt

# ADC link paths of 1.0 under the hand-off constraints, one corner a session
$(ECO_RESULTS)/adc_%.tsv: $(FINAL) $(VIEW_DIR)/lct_tuner_func_%.sdc eco/adc_ports.tcl | $(ECO_LOGS)
	ADC_CORNER=$* ADC_DEF=$(RESULTS_DIR)/final.def ADC_SPEF=$(RESULTS_DIR)/final_$(if $(filter slow,$*),max,min).spef \
	  ADC_SDC=$(VIEW_DIR)/lct_tuner_func_$*.sdc ADC_OUT=$@ openroad -exit -no_init eco/adc_ports.tcl > $(ECO_LOGS)/adc_$*.log 2>&1

$(ECO_RESULTS)/adc_window.tcl: $(ECO_RESULTS)/adc_slow.tsv $(ECO_RESULTS)/adc_fast.tsv eco/adc_window.py | $(ECO_REPORTS)
	$(PYTHON) eco/adc_window.py --slow $(ECO_RESULTS)/adc_slow.tsv --fast $(ECO_RESULTS)/adc_fast.tsv \
	  --def $(RESULTS_DIR)/final.def --report $(ECO_REPORTS)/adc_window_plan.rpt --tcl $@

# the patch and the ADC bypasses on the routed 1.0 database, in metal only
$(ECO_RESULTS)/9_eco.odb: $(FINAL) $(ECO_RESULTS)/patch.tcl $(ECO_RESULTS)/adc_window.tcl eco/eco_1v1.tcl eco/spare_eco.tcl eco/adc_window.tcl
	$(ECO_ENV) ECO_START=$(FINAL) ECO_PATCH=$(ECO_RESULTS)/patch.tcl ECO_ADC=$(ECO_RESULTS)/adc_window.tcl \
	  $(ECO_TIMED) $(PNR) -exit eco/eco_1v1.tcl > $(ECO_LOGS)/eco_1v1.log 2>&1

$(ECO_RESULTS)/final.odb: $(ECO_RESULTS)/9_eco.odb eco/eco_final.tcl flow/report.tcl flow/shift_mode.tcl $(ECO_SDC)
	$(ECO_ENV) $(ECO_TIMED) $(PNR) -exit eco/eco_final.tcl > $(ECO_LOGS)/eco_final.log 2>&1

$(ECO_RESULTS)/klayout.lyt: $(KLAYOUT_TECH)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(abspath $(ECO_RESULTS)) \
	  --map-files $(wildcard $(PLATFORM_DIR)/*.map)

$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/final.odb $(ECO_RESULTS)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(ECO_TIMED) klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(ECO_RESULTS)/final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(ECO_RESULTS)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LOGS)/gds.log 2>&1

eco-gds: $(ECO_RESULTS)/final.gds

# hand-off views of 1.1, by the same rules as 1.0's
eco-views: $(ECO_RESULTS)/views/written

$(ECO_RESULTS)/views/written: $(ECO_RESULTS)/final.gds
	rm -rf $(ECO_RESULTS)/views
	$(MAKE) --no-print-directory RESULTS_DIR=$(ECO_RESULTS) -o $(ECO_RESULTS)/final.odb -o $(ECO_RESULTS)/final.gds views
	touch $@

# Masks that the ECO may change, against the rebuilt 1.0 layout. The patch's own nets stay on
# Metal1 to Metal3, but the router completes the nets of 1.0 that gain a pin on their own layers
# and moves some neighbours, so Via3 to Metal5 change too. The grid on TopVia1 and TopMetal1 and
# every base layer must stay.
ECO_MASKS = Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

$(ECO_REPORTS)/layers.rpt: $(GDS) $(ECO_RESULTS)/final.gds eco/compare_layers.py
	$(PYTHON) eco/compare_layers.py $(GDS) $(ECO_RESULTS)/final.gds --allowed $(ECO_MASKS) --threads $(THREADS) > $@.tmp
	mv $@.tmp $@

eco-layers: $(ECO_REPORTS)/layers.rpt

# the comparison must fail when no layer may differ, and on a file that can't be read
.PHONY: eco-layers-fault
eco-layers-fault: $(GDS) $(ECO_RESULTS)/final.gds
	mkdir -p build/layers_fault
	! $(PYTHON) eco/compare_layers.py $(GDS) $(ECO_RESULTS)/final.gds --threads $(THREADS) > build/layers_fault/none.log
	grep -q "not allowed" build/layers_fault/none.log
	head -c 100000 $(ECO_RESULTS)/final.gds > build/layers_fault/cut.gds
	! $(PYTHON) eco/compare_layers.py $(GDS) build/layers_fault/cut.gds > build/layers_fault/cut.log
	grep -q "can't be read" build/layers_fault/cut.log

endif
