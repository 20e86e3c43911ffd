# LANES check at elaboration, from the project's root:
#   make -f tests/lanes/lanes.mk lanes
# lanes-fault expects 9 to be accepted and passes only if the check then fails.

include flow/config.mk
include tools/tools.mk
include tools/simulator.mk

PYTHON ?= python3

LANES_BUILD    ?= build/lanes
LANES_REFUSED  ?= 9
LANES_ACCEPTED ?= 8

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_SOURCES := $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
RTL_SOURCES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# the bench's own Verilator options, under which warnings stop nothing
VERILATOR_ELAB = verilator --lint-only --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  +define+FUNCTIONAL --top-module lct_tuner -GLANES=$(1) tb/kit_cells.sv

.PHONY: lanes lanes-fault

# A refused value passes only when elaboration stops with the LANES message, so that a missing
# tool or file is never taken for a refusal.
lanes:
	@mkdir -p $(LANES_BUILD); \
	status=0; \
	for run in $(addprefix refused:,$(LANES_REFUSED)) $(addprefix accepted:,$(LANES_ACCEPTED)); do \
	  expect=$${run%%:*}; \
	  lanes=$${run#*:}; \
	  for step in verilator four-state synthesis; do \
	    log=$(LANES_BUILD)/$$step.$$lanes.log; \
	    case $$step in \
	      verilator) $(call VERILATOR_ELAB,$$lanes) $(RTL_SOURCES) $(SRAM_SOURCES) ;; \
	      four-state) $(call FOUR_STATE_ELAB,$$lanes) $(RTL_SOURCES) $(SRAM_SOURCES) ;; \
	      synthesis) $(call SYNTH_ELAB,$$lanes,$(LANES_BUILD)/elab.$$lanes.v) $(RTL_SOURCES) ;; \
	    esac > $$log 2>&1; \
	    code=$$?; \
	    if [ $$code -ne 0 ] && grep -q "LANES = $$lanes," $$log; then seen=refused; \
	    elif [ $$code -eq 0 ]; then seen=accepted; \
	    else seen=failed; fi; \
	    if [ $$seen = $$expect ]; then verdict=pass; else verdict=FAIL; status=1; fi; \
	    printf '%-10s LANES = %-3s exit %-3d %-9s %s\n' $$step $$lanes $$code $$seen $$verdict; \
	  done; \
	done; \
	exit $$status

lanes-fault:
	! $(MAKE) --no-print-directory -f tests/lanes/lanes.mk lanes LANES_REFUSED= LANES_ACCEPTED="8 9"
