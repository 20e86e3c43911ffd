# continuous integration: every step runs, and the summary line counts them

SIGNOFF       ?= signoff
SIGNOFF_CFG    = signoff/lct_tuner.toml
CI_STEPS       = ci-model ci-signoff-rtl ci-flow ci-floorplan ci-early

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
	$(SIGNOFF) run $(SIGNOFF_CFG) --only lock,design,bench --out build/signoff_rtl -j 4

ci-flow:
	$(MAKE) --no-print-directory all THREADS=8

ci-floorplan:
	$(PYTHON) flow/check_floorplan.py $(RESULTS_DIR)/5_place.def

ci-early:
	$(SIGNOFF) run $(SIGNOFF_CFG) --early $(RESULTS_DIR)/5_place.def --out build/signoff_early -j 4
