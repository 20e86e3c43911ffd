# Testbench runs in Verilator, from the project's root: make -f tb/bench.mk bench
# BENCH_ROOT names another source tree with rtl/ and tb/.
# bench-four-state repeats them in the four-state simulator of the tools include, with the kit's
# own cell models in place of tb/kit_cells.sv.

include tools/simulator.mk

BENCH_ROOT ?= .
BENCH_BUILD := build/bench
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_THREADS := 2
CLK_CORE_NS := 6.25

# tb/lct_clock_checks.sv binds into the kit's cells and is left out of sign-off's bench
BENCH_SOURCES := $(addprefix $(BENCH_ROOT)/,tb/lct_tuner_tb.sv tb/lct_clock_checks.sv tb/kit_cells.sv) \
  $(sort $(wildcard $(BENCH_ROOT)/rtl/*.sv)) \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# one line a run, plusargs joined by commas
BENCH_RUNS := \
  test=workload,seed=1 \
  test=gaps,seed=2 \
  test=core_reset,seed=3 \
  test=apb_reset,seed=4 \
  test=random_start,seed=5,verilator+rand+reset+2 \
  test=clipping,seed=6 \
  test=retune_clip,seed=7 \
  test=masking,seed=8 \
  test=range_end,seed=9 \
  test=scan_clocks,seed=10 \
  test=rejected,seed=11 \
  test=stop_judgement,seed=12

BENCH_BINARY := $(BENCH_BUILD)/obj/Vlct_tuner_tb

.PHONY: bench bench-build bench-four-state

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES)
	mkdir -p $(BENCH_BUILD)/obj
# Each test is a process of its own and the C++ is split into functions of at most 1000
# statements, so that -O1 builds in about two minutes.
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	  +define+FUNCTIONAL --top-module lct_tuner_tb -j $(BENCH_THREADS) --build-jobs $(BENCH_THREADS) \
	  -Mdir $(BENCH_BUILD)/obj $(BENCH_SOURCES)

# A run passes when its last line before the simulator's report is BENCH PASS.
bench: $(BENCH_BINARY)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/$$run.log; \
	  start=$$(date +%s%N); \
	  ./$(BENCH_BINARY) $$(echo $$run | sed 's/^/+/; s/,/ +/g') +period_ns=$(CLK_CORE_NS) > $$log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(grep -v '^- \|^FIGURE ' $$log | grep -v '^\s*$$' | tail -1); \
	  printf '%-48s %6d ms  %s\n' $$run $$milliseconds "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

bench-four-state:
	@mkdir -p $(BENCH_BUILD)/four_state; \
	status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/four_state/$$run.log; \
	  seed=$$(echo $$run | sed 's/.*seed=\([0-9]*\).*/\1/'); \
	  start=$$(date +%s%N); \
	  $(call BENCH_SIM,$$seed,$$(echo $$run | sed 's/^/+/; s/,/ +/g')) $(filter-out $(BENCH_ROOT)/tb/kit_cells.sv,$(BENCH_SOURCES)) > $$log 2>&1; \
	  code=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(grep -x 'BENCH PASS\|BENCH FAIL' $$log | tail -1); \
	  printf '%-48s %6d ms  exit %d  %s\n' $$run $$milliseconds $$code "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] && [ $$code -eq 0 ] || status=1; \
	done; \
	exit $$status
