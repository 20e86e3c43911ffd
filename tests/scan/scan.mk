# Scan shift through all sixteen chains of the routed netlist, from the project's root:
#   make -f tests/scan/scan.mk scan-shift
# scan-shift-fault ties one scan input low in a copy of the netlist and passes only if the
# shift run then fails on that chain. scan-gate-fault ties one clock gate's test enable low in a
# copy and passes only if the run then names that gate for a missed edge.

PDK_ROOT ?= /opt/pdk
PYTHON   ?= python3

include tools/simulator.mk
include tools/scan_sim.mk

SCAN_DIR        ?= build/scan
SCAN_NETLIST    ?= build/lct_tuner/final.v
SCAN_CHAIN_FILE ?= build/lct_tuner/scan_chains.tcl
SCAN_CUT_CHAIN  ?= 5
SCAN_TIED_GATE  ?= u_seq.u_tap_gate

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_SOURCES = tests/scan/scan_shift_tb.sv tests/scan/scan_gate_check.sv \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: scan-shift scan-shift-fault scan-gate-fault

scan-shift:
	mkdir -p $(SCAN_DIR)
	$(PYTHON) tests/scan/chains.py $(SCAN_CHAIN_FILE) $(SCAN_NETLIST) $(SCAN_DIR)/chains.svh
	$(SCAN_SIM) +incdir+$(SCAN_DIR) $(SCAN_SOURCES) $(SCAN_NETLIST) > $(SCAN_DIR)/scan_shift.log 2>&1; \
	  status=$$?; cat $(SCAN_DIR)/scan_shift.log; exit $$status

scan-shift-fault:
	mkdir -p $(SCAN_DIR)/cut
	$(PYTHON) tests/scan/chains.py $(SCAN_CHAIN_FILE) $(SCAN_NETLIST) $(SCAN_DIR)/cut/chains.svh \
	  --cut $(SCAN_CUT_CHAIN) --cut-netlist $(SCAN_DIR)/cut/final.v
	! $(SCAN_SIM) +incdir+$(SCAN_DIR)/cut $(SCAN_SOURCES) $(SCAN_DIR)/cut/final.v > $(SCAN_DIR)/cut/scan_shift.log 2>&1
	cat $(SCAN_DIR)/cut/scan_shift.log
	grep -q "FAIL chain *$(SCAN_CUT_CHAIN) " $(SCAN_DIR)/cut/scan_shift.log

scan-gate-fault:
	mkdir -p $(SCAN_DIR)/gate
	$(PYTHON) tests/scan/chains.py $(SCAN_CHAIN_FILE) $(SCAN_NETLIST) $(SCAN_DIR)/gate/chains.svh \
	  --tie-gate $(SCAN_TIED_GATE) --tie-netlist $(SCAN_DIR)/gate/final.v
	! $(SCAN_SIM) +incdir+$(SCAN_DIR)/gate $(SCAN_SOURCES) $(SCAN_DIR)/gate/final.v > $(SCAN_DIR)/gate/scan_shift.log 2>&1
	cat $(SCAN_DIR)/gate/scan_shift.log
	grep -qF "FAIL gate $(SCAN_TIED_GATE): missed" $(SCAN_DIR)/gate/scan_shift.log
