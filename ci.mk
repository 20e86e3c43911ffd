# continuous integration: every step runs, and the summary line counts them

SIGNOFF       ?= signoff
SIGNOFF_CFG    = signoff/lct_tuner_1v1.toml
LAYOUT_CHECKS  = rebuilt,frozen,structure,crossings,placement,macros,grid,routing,antenna,slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics
CI_STEPS       = ci-model ci-signoff-rtl ci-bench ci-unit ci-four-state ci-flow ci-floorplan ci-views ci-early ci-eco \
                 ci-layout ci-equiv ci-scan ci-path-groups
CI_DIR         = build/ci

.PHONY: ci ci-steps $(CI_STEPS)

# Steps run side by side as far as their inputs allow: the RTL checks beside the flow, the early
# check once the design is placed, and the layout checks together once the GDS is written. Each
# step leaves a marker when it passes, and a step that could not start counts as failed.
ci:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	touch $(CI_DIR)/start
	-$(MAKE) --no-print-directory -k -j 6 --output-sync=target ci-steps THREADS=8
	@failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_DIR)/$$step.passed ]; then echo "== $$step passed $$(cat $(CI_DIR)/$$step.passed)"; \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$(( $(words $(CI_STEPS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

ci-steps: $(CI_STEPS)

# $(call ci_pass): marker with the step's wall time since the CI run began
ci_pass = echo "$$(( $$(date +%s) - $$(stat -c %Y $(CI_DIR)/start) )) s after start" > $(CI_DIR)/$@.passed

ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py tests/test_solver.py
	$(ci_pass)

# release 1.1: the RTL and testbench are the 1.0 files with the patches of eco/1v1 applied
ci-signoff-rtl: eco-src
	$(SIGNOFF) run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out build/signoff_rtl -j 3
	$(ci_pass)

# the testbench with the clock checks at the memory and clock gate cells, which sign-off's own
# runs leave out because they reach inside the design
ci-bench: eco-src
	$(MAKE) --no-print-directory -f $(ECO_SRC)/tb/bench.mk bench BENCH_THREADS=2 BENCH_ROOT=$(ECO_SRC)
	$(ci_pass)

ci-unit: eco-src
	$(MAKE) --no-print-directory -f tests/unit/unit.mk unit UNIT_ROOT=$(ECO_SRC)
	$(ci_pass)

ci-four-state: eco-src
	$(MAKE) --no-print-directory -f tests/four_state/four_state.mk four-state FOUR_STATE_RTL=$(ECO_SRC)/rtl
	$(ci_pass)

# the layout through GDS, at full size, with its views
ci-flow: gds views image check_floorplan $(RESULTS_DIR)/power_sources.toml
	$(ci_pass)

ci-floorplan: $(PLACED)
	$(PYTHON) flow/check_floorplan.py $(RESULTS_DIR)/5_place.def
	$(ci_pass)

ci-views: $(VIEWS)
	$(MAKE) --no-print-directory check-views
	$(ci_pass)

ci-early: $(PLACED)
	$(SIGNOFF) run signoff/lct_tuner.toml --early $(RESULTS_DIR)/5_place.def --out build/signoff_early -j 2
	$(ci_pass)

# the 1.1 layout on the routed 1.0 database, its views and its masks against 1.0, once the
# 1.0 flow has finished, so that two makes never build the same files
ci-eco: eco-src ci-flow
	$(MAKE) --no-print-directory eco
	$(ci_pass)

# unconstrained ends, unmatched constraints, illegal macros, unconnected supplies, unrouted
# nets, router violations, negative slack and changes outside the frozen table, each open only
# where signoff/pending lists it
ci-layout: ci-eco $(RESULTS_DIR)/power_sources.toml
	$(SIGNOFF) run $(SIGNOFF_CFG) --only $(LAYOUT_CHECKS) --out build/signoff_layout -j 6
	$(ci_pass)

ci-equiv: ci-eco
	$(MAKE) --no-print-directory equiv RESULTS_DIR=$(ECO_RESULTS) VERILOG_FILES="$(ECO_VERILOG)" \
	  -o $(ECO_RESULTS)/final.odb -o $(ECO_RESULTS)/synth.v
	$(ci_pass)

ci-scan: ci-eco
	$(MAKE) --no-print-directory -f tests/scan/scan.mk scan-shift SCAN_NETLIST=$(ECO_RESULTS)/final.v
	$(ci_pass)

ci-path-groups: ci-eco
	$(MAKE) --no-print-directory -f tests/timing/timing.mk path-groups TIMING_DEF=$(ECO_RESULTS)/final.def \
	  TIMING_SPEF=$(ECO_RESULTS)/final.spef TIMING_LATENCY=$(ECO_REPORTS)/final_latency.rpt
	$(ci_pass)

# the whole sign-off: every stage from a clean checkout, then the command beside the project's
# own checks
SIGNOFF_STEPS = ci-flow ci-views ci-eco ci-equiv ci-scan ci-path-groups ci-bench ci-unit ci-four-state signoff-command

.PHONY: signoff signoff-steps signoff-command

signoff:
	rm -rf build/signoff_steps
	mkdir -p build/signoff_steps
	touch build/signoff_steps/start
	-$(MAKE) --no-print-directory -k -j 5 --output-sync=target signoff-steps THREADS=8 CI_DIR=build/signoff_steps
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ -f build/signoff_steps/$$step.passed ]; then echo "== $$step passed $$(cat build/signoff_steps/$$step.passed)"; \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

signoff-steps: $(SIGNOFF_STEPS)

signoff-command: ci-eco
	$(SIGNOFF) run $(SIGNOFF_CFG) -j 8 $(SIGNOFF_FLAGS)
	$(ci_pass)
