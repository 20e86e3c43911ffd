# continuous integration: every step runs, and the summary line counts them

SIGNOFF       ?= signoff
SIGNOFF_CFG    = signoff/lct_tuner.toml
LAYOUT_CHECKS  = rebuilt,structure,crossings,placement,macros,grid,routing,antenna,slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics
CI_STEPS       = ci-model ci-signoff-rtl ci-bench ci-unit ci-four-state ci-flow ci-floorplan ci-views ci-adc-window ci-early \
                 ci-eco ci-layout ci-equiv ci-scan ci-path-groups
CI_DIR         = build/ci

.PHONY: ci ci-steps $(CI_STEPS) ci-gate-equiv ci-gate-equiv-gates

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

ci-signoff-rtl:
	$(SIGNOFF) run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out build/signoff_rtl -j 3
	$(ci_pass)

# the testbench with the clock checks at the memory and clock gate cells, which sign-off's own
# runs leave out because they reach inside the design
ci-bench:
	$(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_THREADS=2
	$(ci_pass)

ci-unit:
	$(MAKE) --no-print-directory -f tests/unit/unit.mk unit
	$(ci_pass)

ci-four-state:
	$(MAKE) --no-print-directory -f tests/four_state/four_state.mk four-state
	$(ci_pass)

# the layout through GDS, at full size, with its views
ci-flow: gds views image check_floorplan $(RESULTS_DIR)/power_sources.toml $(REPORTS_DIR)/hold_cells.rpt
	$(ci_pass)

ci-floorplan: $(PLACED)
	$(PYTHON) flow/check_floorplan.py $(RESULTS_DIR)/5_place.def
	$(ci_pass)

ci-views: $(VIEWS)
	$(MAKE) --no-print-directory check-views
	$(ci_pass)

# the ADC clock window on the hand-off views, against the floor or the pending list's best figure
ci-adc-window: $(VIEWS)
	$(MAKE) --no-print-directory -f tests/timing/timing.mk adc-window
	$(ci_pass)

ci-early: $(PLACED)
	$(SIGNOFF) run signoff/lct_tuner.toml --early $(RESULTS_DIR)/5_place.def --out build/signoff_early -j 2
	$(ci_pass)

# the metal-ECO scripts on this layout's own netlists and GDS, once the flow has finished
ci-eco: ci-flow
	$(MAKE) --no-print-directory eco-check
	$(ci_pass)

# unconstrained ends, unmatched constraints, illegal macros, unconnected supplies, unrouted
# nets, router violations, negative slack and changes outside the frozen table, each open only
# where signoff/pending lists it
ci-layout: ci-flow $(RESULTS_DIR)/power_sources.toml
	$(SIGNOFF) run $(SIGNOFF_CFG) --only $(LAYOUT_CHECKS) --out build/signoff_layout -j 6
	$(ci_pass)

ci-equiv: ci-flow
	$(MAKE) --no-print-directory equiv -o $(FINAL) -o $(SYNTH_V)
	$(ci_pass)

ci-scan: ci-flow
	$(MAKE) --no-print-directory -f tests/scan/scan.mk scan-shift SCAN_NETLIST=$(RESULTS_DIR)/final.v
	$(ci_pass)

ci-path-groups: ci-flow
	$(MAKE) --no-print-directory -f tests/timing/timing.mk path-groups
	$(ci_pass)

# each unit changed since release 1.2 against its 1.2 RTL, clock gates taken as enables, and a unit
# whose function changed against that RTL with its kept patch
ci-gate-equiv:
	$(MAKE) --no-print-directory gate-equiv
	$(ci_pass)

# Each new gate tied shut and then open. It takes about 56 minutes, the longest step of the
# sign-off, so it runs in a folder of its own beside the unit proofs and the sign-off command.
ci-gate-equiv-gates:
	$(MAKE) --no-print-directory gate-equiv-gates GATE_EQUIV_FOLDER=build/gate_equiv_gates
	$(ci_pass)

# the whole sign-off: every stage from a clean checkout, then the command beside the project's
# own checks
SIGNOFF_STEPS = ci-flow ci-views ci-adc-window ci-eco ci-equiv ci-scan ci-path-groups ci-bench ci-unit ci-four-state \
                ci-gate-equiv ci-gate-equiv-gates signoff-command

.PHONY: signoff signoff-steps signoff-command

signoff:
	rm -rf build/signoff_steps
	mkdir -p build/signoff_steps
	touch build/signoff_steps/start
	-$(MAKE) --no-print-directory -k -j 6 --output-sync=target signoff-steps THREADS=8 CI_DIR=build/signoff_steps
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ -f build/signoff_steps/$$step.passed ]; then echo "== $$step passed $$(cat build/signoff_steps/$$step.passed)"; \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

signoff-steps: $(SIGNOFF_STEPS)

signoff-command: ci-flow
	$(SIGNOFF) run $(SIGNOFF_CFG) -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory power-breakdown
	$(ci_pass)

# Drop-in at the chip: the layout of release 1.5, rebuilt from its own commit in a clean clone,
# is the start of the frozen check, which holds the outline, ports, pin shapes and order.
RELEASE_1V5 = 95ee690

.PHONY: dropin

build/release_1v5/final.def:
	rm -rf build/release_1v5_src
	git clone --quiet --no-checkout . build/release_1v5_src
	git -C build/release_1v5_src checkout --quiet $(RELEASE_1V5)
	$(MAKE) --no-print-directory -C build/release_1v5_src final THREADS=$(THREADS)
	mkdir -p build/release_1v5
	cp build/release_1v5_src/build/lct_tuner/final.def $@

dropin: build/release_1v5/final.def $(FINAL)
	$(SIGNOFF) run signoff/lct_tuner_dropin.toml --only frozen --out build/signoff_dropin -v
