# equivalence of the last netlist with the RTL

EQUIV_NETLIST ?= $(RESULTS_DIR)/final.v
EQUIV_STAGES  ?= $(RESULTS_DIR)/synth_stages
EQUIV_THREADS ?= 4

# The final netlist comes with the final database. Any other netlist, such as synth.v, is
# compared as it stands, without building the layout.
EQUIV_SOURCE = $(if $(filter $(RESULTS_DIR)/final.v,$(EQUIV_NETLIST)),$(FINAL),$(EQUIV_NETLIST))

# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs
# in the resolved build folder with every input one level down.
EQUIV_DIR := $(shell realpath -m $(or $(EQUIV_FOLDER),build/equiv))

comma := ,
space := $(subst x,,x x)
EQUIV_LIBERTY = $(subst $(space),$(comma)$(space),$(strip $(SLOW_LIB_FILES)))

.PHONY: equiv

equiv: $(EQUIV_SOURCE) $(SYNTH_V) tools/equiv.yaml tools/drop_ports.py | $(LOG_DIR)
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/eqcheck.log $(EQUIV_DIR)/report.json
	mkdir -p $(EQUIV_DIR)/in

# reference and netlist without the scan outputs, which the RTL leaves open
	$(SYNTH) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SLOW_LIB_FILES)) --remove-port scan_out \
	  --threads $(EQUIV_THREADS) --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(VERILOG_FILES) \
	  > $(LOG_DIR)/equiv_ref.log 2>&1
	$(PYTHON) tools/drop_ports.py --top $(DESIGN_NAME) $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v scan_out
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	sed -e 's|@LIBERTY@|$(EQUIV_LIBERTY)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml

# Exit 2 is no answer and fails like a difference, so only a proof passes.
	$(TIMED) env -C $(EQUIV_DIR) $(EQUIV) --config job.yaml > $(LOG_DIR)/equiv.log 2>&1; \
	  status=$$?; grep -hs Verdict $(EQUIV_DIR)/eqcheck.log $(LOG_DIR)/equiv.log | tail -n 1; exit $$status
