# Unit testbenches in Verilator, from the project's root: make -f tests/unit/unit.mk unit
# UNIT_ROOT is the source tree that holds rtl/, tb/kit_cells.sv and tests/unit/.

UNIT_ROOT ?= .
UNIT_BUILD ?= build/unit
UNIT_THREADS ?= 2
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

UNIT_BENCHES := lct_capture_tb lct_corr_tb lct_history_tb lct_regs_tb lct_seq_tb

UNIT_SOURCES = $(UNIT_ROOT)/tb/kit_cells.sv $(sort $(wildcard $(UNIT_ROOT)/rtl/*.sv)) \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: unit

# Every bench is built and run even after a failure. A bench passes when it builds, exits with 0 and
# its last line before the simulator's report is TEST PASS or BENCH PASS.
unit:
	@status=0; \
	for bench in $(UNIT_BENCHES); do \
	  dir=$(UNIT_BUILD)/$$bench; \
	  rm -rf $$dir; \
	  mkdir -p $$dir; \
	  start=$$(date +%s%N); \
	  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	       -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	       +define+FUNCTIONAL --top-module $$bench -j $(UNIT_THREADS) --build-jobs $(UNIT_THREADS) \
	       -Mdir $$dir/obj $(UNIT_ROOT)/tests/unit/$$bench.sv $(UNIT_SOURCES) > $$dir/build.log 2>&1; then \
	    $$dir/obj/V$$bench > $$dir/run.log 2>&1; \
	    code=$$?; \
	    verdict=$$(grep -v '^- \|^\s*$$' $$dir/run.log | tail -1); \
	  else \
	    code=1; \
	    verdict="build failed, see $$dir/build.log"; \
	  fi; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  printf '%-16s %7d ms  exit %d  %s\n' $$bench $$milliseconds $$code "$$verdict"; \
	  case "$$verdict" in \
	    "TEST PASS"|"BENCH PASS") [ $$code -eq 0 ] || status=1 ;; \
	    *) status=1; grep -m 3 'FAIL\|%Error\|%Fatal' $$dir/run.log 2>/dev/null | sed 's/^/  /' ;; \
	  esac; \
	done; \
	exit $$status

# The bank in a copy of the RTL raises its command request while the previous acknowledge is still
# high. The target passes only when lct_regs_tb fails on that copy with the handshake check's
# message, after it has passed on the RTL itself.
UNIT_FAULT_DIR   ?= build/unit_fault
UNIT_FAULT_PATCH ?= tests/cases/command_launch_fault.patch
UNIT_FAULT_TEXT  ?= command request raised while the previous command's acknowledge is still high

.PHONY: unit-launch-fault

unit-launch-fault:
	rm -rf $(UNIT_FAULT_DIR)
	mkdir -p $(UNIT_FAULT_DIR)/tree/tb $(UNIT_FAULT_DIR)/tree/tests/unit
	cp -r $(UNIT_ROOT)/rtl $(UNIT_FAULT_DIR)/tree/rtl
	cp $(UNIT_ROOT)/tb/kit_cells.sv $(UNIT_FAULT_DIR)/tree/tb
	cp $(UNIT_ROOT)/tests/unit/lct_regs_tb.sv $(UNIT_FAULT_DIR)/tree/tests/unit
	patch -d $(UNIT_FAULT_DIR)/tree -p1 --fuzz=0 --no-backup-if-mismatch < $(UNIT_FAULT_PATCH)
	$(MAKE) --no-print-directory -f tests/unit/unit.mk unit UNIT_BENCHES=lct_regs_tb UNIT_BUILD=$(UNIT_FAULT_DIR)/clean
	@if $(MAKE) --no-print-directory -f tests/unit/unit.mk unit UNIT_BENCHES=lct_regs_tb \
	     UNIT_ROOT=$(UNIT_FAULT_DIR)/tree UNIT_BUILD=$(UNIT_FAULT_DIR)/fault; then \
	  echo "lct_regs_tb passes on $(UNIT_FAULT_PATCH)"; exit 1; \
	fi
	@grep -q "$(UNIT_FAULT_TEXT)" $(UNIT_FAULT_DIR)/fault/lct_regs_tb/run.log || \
	  { echo "lct_regs_tb fails on $(UNIT_FAULT_PATCH), but not at the handshake check"; exit 1; }
	@echo "lct_regs_tb fails on $(UNIT_FAULT_PATCH) at the handshake check"
