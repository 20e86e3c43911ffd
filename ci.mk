# continuous integration: every step runs, and the summary line counts them

SIGNOFF       ?= signoff
SIGNOFF_CFG    = signoff/lct_tuner.toml
LAYOUT_CHECKS  = rebuilt,structure,crossings,placement,macros,grid,routing,antenna,slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics
CI_STEPS       = ci-model ci-signoff-rtl ci-four-state ci-flow ci-floorplan ci-early ci-layout ci-equiv ci-scan ci-path-groups

.PHONY: ci $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "== $$step passed"; \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py tests/test_solver.py

ci-signoff-rtl:
	$(SIGNOFF) run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out build/signoff_rtl -j 4

ci-four-state:
	$(MAKE) --no-print-directory -f tests/four_state/four_state.mk four-state

# the layout through GDS, at full size
ci-flow:
	$(MAKE) --no-print-directory all THREADS=8

ci-floorplan:
	$(PYTHON) flow/check_floorplan.py $(RESULTS_DIR)/5_place.def

ci-early:
	$(SIGNOFF) run $(SIGNOFF_CFG) --early $(RESULTS_DIR)/5_place.def --out build/signoff_early -j 4

# unconstrained ends, unmatched constraints, illegal macros, unconnected supplies, unrouted
# nets, router violations and negative slack, each open only where signoff/pending lists it
ci-layout:
	$(SIGNOFF) run $(SIGNOFF_CFG) --only $(LAYOUT_CHECKS) --out build/signoff_layout -j 6

ci-equiv:
	$(MAKE) --no-print-directory equiv

ci-scan:
	$(MAKE) --no-print-directory -f tests/scan/scan.mk scan-shift

ci-path-groups:
	$(MAKE) --no-print-directory -f tests/timing/timing.mk path-groups

# the whole sign-off: every stage from a clean checkout, the command, and the project's own checks
.PHONY: signoff

signoff:
	$(MAKE) --no-print-directory all THREADS=8
	@failed=0; \
	for step in equiv "-f tests/scan/scan.mk scan-shift" "-f tests/timing/timing.mk path-groups" \
	  "-f tests/four_state/four_state.mk four-state"; do \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "== $$step FAILED"; }; \
	done; \
	$(SIGNOFF) run $(SIGNOFF_CFG) -j 8 $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	echo "$$failed failed"; \
	test $$failed -eq 0
