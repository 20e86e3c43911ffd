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
