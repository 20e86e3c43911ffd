# mutant survivors against the RTL, each as a mutated copy of rtl/

SURVIVOR_LIST    ?= tests/cases/survivors/survivors.txt
SURVIVOR_CONTROL ?= tests/cases/survivors/control_irq.patch
SURVIVOR_SAME    ?= tests/cases/survivors/control_same.patch
SURVIVOR_THREADS ?= 3
SURVIVOR_BUDGET  ?= 600

# Inputs lie one level below each run's folder, with every link resolved, as the checker wants.
SURVIVOR_DIR := $(shell realpath -m $(or $(SURVIVOR_FOLDER),build/survivor_equiv))

# one run: SURVIVOR_NAME, with its patch SURVIVOR_PATCH applied to a copy of rtl/, proved as
# SURVIVOR_UNIT against the unit of the RTL itself
SURVIVOR_OUT    = $(SURVIVOR_DIR)/$(SURVIVOR_NAME)
SURVIVOR_GOLDEN = $(SURVIVOR_DIR)/golden/$(SURVIVOR_UNIT)

.PHONY: survivor-equiv survivor-equiv-one survivor-equiv-control

# One line a survivor with the checker's exit code: 0 proven equal, 1 differs, 2 no answer. The
# results are recorded, not judged, so the target fails only where a run could not be made.
survivor-equiv:
	rm -rf $(SURVIVOR_DIR)
	mkdir -p $(SURVIVOR_DIR)
	@status=0; \
	grep -v '^#' $(SURVIVOR_LIST) | grep -v '^ *$$' > $(SURVIVOR_DIR)/list; \
	while IFS='|' read -r name unit draw place; do \
	  name=$$(echo $$name); \
	  unit=$$(echo $$unit); \
	  $(MAKE) --no-print-directory survivor-equiv-one SURVIVOR_NAME=$$name SURVIVOR_UNIT=$$unit \
	    SURVIVOR_PATCH=$(dir $(SURVIVOR_LIST))$$name.patch < /dev/null > $(SURVIVOR_DIR)/$$name.log 2>&1; \
	  code=$$(cat $(SURVIVOR_DIR)/$$name/status 2>/dev/null || echo none); \
	  case $$code in \
	    0) verdict="proven equal" ;; \
	    1) verdict="differs" ;; \
	    2) verdict="no answer" ;; \
	    *) verdict="did not run, see $(SURVIVOR_DIR)/$$name.log"; status=1 ;; \
	  esac; \
	  printf '%-22s %-26s %-10s exit %-4s %-14s %5s s\n' "$$(echo $$draw)" "$$(echo $$place)" $$unit $$code \
	    "$$verdict" "$$(cat $(SURVIVOR_DIR)/$$name/seconds 2>/dev/null || echo -)" | tee -a $(SURVIVOR_DIR)/results; \
	done < $(SURVIVOR_DIR)/list; \
	exit $$status

# A patch that no longer applies exactly, without fuzz, stops the run.
survivor-equiv-one:
	@test -n "$(SURVIVOR_NAME)" -a -n "$(SURVIVOR_UNIT)" -a -f "$(SURVIVOR_PATCH)" || \
	  { echo "SURVIVOR_NAME, SURVIVOR_UNIT and SURVIVOR_PATCH must name a run"; exit 1; }
	rm -rf $(SURVIVOR_OUT)
	mkdir -p $(SURVIVOR_OUT)/in

# reference of the RTL itself, once a unit
	test -s $(SURVIVOR_GOLDEN)/ref.v || { \
	  mkdir -p $(SURVIVOR_GOLDEN) && \
	  $(SYNTH) ref --top $(SURVIVOR_UNIT) $(addprefix --lib ,$(SLOW_LIB_FILES)) \
	    --threads $(SURVIVOR_THREADS) --findings $(SURVIVOR_GOLDEN)/ref.findings -o $(SURVIVOR_GOLDEN)/ref.v \
	    $(VERILOG_FILES) > $(SURVIVOR_GOLDEN)/ref.log 2>&1; }
	cp $(SURVIVOR_GOLDEN)/ref.v $(SURVIVOR_GOLDEN)/ref.v.boxes $(SURVIVOR_OUT)/in

# the mutated copy, synthesized with its stages as hints
	cp -r rtl $(SURVIVOR_OUT)/rtl
	patch -d $(SURVIVOR_OUT) -p1 --fuzz=0 --no-backup-if-mismatch < $(SURVIVOR_PATCH)
	env SURVIVOR_OUT=$(SURVIVOR_OUT) SURVIVOR_UNIT=$(SURVIVOR_UNIT) SURVIVOR_THREADS=$(SURVIVOR_THREADS) \
	  SURVIVOR_FILES="$(addprefix $(SURVIVOR_OUT)/,$(VERILOG_FILES))" \
	  $(SYNTH) tools/survivor_equiv_synth.tcl > $(SURVIVOR_OUT)/synth.log 2>&1

	$(PYTHON) tools/survivor_equiv.py --template tools/survivor_equiv.yaml --design design.json --top $(SURVIVOR_UNIT) \
	  --golden $(SURVIVOR_OUT)/in/ref.v --candidate $(SURVIVOR_OUT)/in/unit.v --liberty $(SLOW_LIB_FILES) \
	  --threads $(SURVIVOR_THREADS) --budget $(SURVIVOR_BUDGET) > $(SURVIVOR_OUT)/job.yaml

	start=$$(date +%s); \
	env -C $(SURVIVOR_OUT) $(EQUIV) --config job.yaml > $(SURVIVOR_OUT)/eqcheck.out 2>&1; \
	echo $$? > $(SURVIVOR_OUT)/status; \
	echo $$(( $$(date +%s) - start )) > $(SURVIVOR_OUT)/seconds
	@grep -h -o 'Verdict: [A-Z-]* (exit [0-9])' $(SURVIVOR_OUT)/eqcheck.out | tail -n 1
	@grep -h 'Found difference for\|diagnosis: points that differ' $(SURVIVOR_OUT)/eqcheck.out | head -n 2

# Two controls: the copy with irq inverted must differ (exit 1), so a refused job or no answer is
# never taken for a difference found, and the copy with a comment changed must be proved equal
# (exit 0), so the setup itself adds no difference.
survivor-equiv-control:
	$(MAKE) --no-print-directory survivor-equiv-one SURVIVOR_NAME=control SURVIVOR_UNIT=$(DESIGN_NAME) \
	  SURVIVOR_PATCH=$(SURVIVOR_CONTROL)
	$(MAKE) --no-print-directory survivor-equiv-one SURVIVOR_NAME=same SURVIVOR_UNIT=$(DESIGN_NAME) \
	  SURVIVOR_PATCH=$(SURVIVOR_SAME)
	@echo "control: exit $$(cat $(SURVIVOR_DIR)/control/status), expected 1; same: exit $$(cat $(SURVIVOR_DIR)/same/status), expected 0"
	@test "$$(cat $(SURVIVOR_DIR)/control/status)$$(cat $(SURVIVOR_DIR)/same/status)" = 10
