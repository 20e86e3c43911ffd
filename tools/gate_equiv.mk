# equivalence of each changed unit with its release 1.2 RTL, clock gates taken as enables

GATE_EQUIV_BASE    ?= 8738c59
GATE_EQUIV_UNITS   ?= lct_regs_core lct_regs_apb lct_regs lct_capture lct_corr lct_seq lct_solver lct_history
GATE_EQUIV_THREADS ?= 3
GATE_EQUIV_FAULT   ?= tests/cases/gate_enable_fault.patch
GATE_EQUIV_PROOFS  ?= base now
GATE_EQUIV_OPEN    ?= tests/cases/gate_open_reviewed.txt
GATE_EQUIV_BUDGET  ?= 1200
GATE_EQUIV_MUTANT_BUDGET ?= 300

# Inputs lie one level below each unit's folder, with every link resolved, as the checker wants.
GATE_EQUIV_DIR := $(shell realpath -m $(or $(GATE_EQUIV_FOLDER),build/gate_equiv))

# one unit: GATE_EQUIV_UNIT, its sources under GATE_EQUIV_ROOT and its folder GATE_EQUIV_OUT
GATE_EQUIV_ROOT ?= .
GATE_EQUIV_OUT  ?= $(GATE_EQUIV_DIR)/$(GATE_EQUIV_UNIT)
GATE_EQUIV_RTL   = $(addprefix $(GATE_EQUIV_ROOT)/,$(VERILOG_FILES))
GATE_EQUIV_JOB   = $(PYTHON) tools/gate_equiv.py job --template tools/gate_equiv.yaml --top $(GATE_EQUIV_UNIT) \
                   --liberty $(SLOW_LIB_FILES) --threads $(GATE_EQUIV_THREADS) --budget $(GATE_EQUIV_BUDGET)

.PHONY: gate-equiv gate-equiv-base gate-equiv-unit gate-equiv-fault gate-equiv-gates

gate-equiv: gate-equiv-base
	@units=$$($(PYTHON) tools/gate_equiv.py changed $(GATE_EQUIV_BASE) $(GATE_EQUIV_UNITS)) || exit 1; \
	if [ -z "$$units" ]; then echo "no unit differs from $(GATE_EQUIV_BASE)"; exit 0; fi; \
	status=0; \
	for unit in $$units; do \
	  $(MAKE) --no-print-directory gate-equiv-unit GATE_EQUIV_UNIT=$$unit || status=1; \
	done; \
	exit $$status

gate-equiv-base:
	rm -rf $(GATE_EQUIV_DIR)/base
	$(PYTHON) tools/gate_equiv.py extract $(GATE_EQUIV_BASE) $(GATE_EQUIV_DIR)/base

# Two proofs a unit: the netlist of the RTL now against release 1.2 (base), which is the claim,
# and the same netlist against the RTL now (now), which ties that claim to the RTL. Only exit 0
# passes; exit 2 (no answer) fails like a difference.
gate-equiv-unit:
	@test -n "$(GATE_EQUIV_UNIT)" || { echo "GATE_EQUIV_UNIT is not set"; exit 1; }
	@test -s $(GATE_EQUIV_DIR)/base/files || { echo "no release RTL, run make gate-equiv-base"; exit 1; }
	rm -rf $(GATE_EQUIV_OUT)
	mkdir -p $(GATE_EQUIV_OUT)/in

	$(SYNTH) ref --top $(GATE_EQUIV_UNIT) $(addprefix --lib ,$(SLOW_LIB_FILES)) --threads $(GATE_EQUIV_THREADS) \
	  --findings $(GATE_EQUIV_OUT)/in/base.findings -o $(GATE_EQUIV_OUT)/in/base.v $$(cat $(GATE_EQUIV_DIR)/base/files) \
	  > $(GATE_EQUIV_OUT)/base_ref.log 2>&1
	$(SYNTH) ref --top $(GATE_EQUIV_UNIT) $(addprefix --lib ,$(SLOW_LIB_FILES)) --threads $(GATE_EQUIV_THREADS) \
	  --findings $(GATE_EQUIV_OUT)/in/now.findings -o $(GATE_EQUIV_OUT)/in/now.v $(GATE_EQUIV_RTL) \
	  > $(GATE_EQUIV_OUT)/now_ref.log 2>&1

	env GATE_EQUIV_OUT=$(GATE_EQUIV_OUT) GATE_EQUIV_UNIT=$(GATE_EQUIV_UNIT) GATE_EQUIV_THREADS=$(GATE_EQUIV_THREADS) \
	  GATE_EQUIV_FILES="$(GATE_EQUIV_RTL)" $(SYNTH) tools/gate_equiv_synth.tcl > $(GATE_EQUIV_OUT)/synth.log 2>&1

	$(PYTHON) tools/gate_equiv.py tie --top $(GATE_EQUIV_UNIT) --golden $(GATE_EQUIV_OUT)/in/base.v \
	  $(GATE_EQUIV_OUT)/in/unit.v $(GATE_EQUIV_OUT)/in/unit_base.v scan_en
	$(GATE_EQUIV_JOB) --golden $(GATE_EQUIV_OUT)/in/base.v --candidate $(GATE_EQUIV_OUT)/in/unit_base.v --name base \
	  > $(GATE_EQUIV_OUT)/base.yaml
	$(GATE_EQUIV_JOB) --golden $(GATE_EQUIV_OUT)/in/now.v --candidate $(GATE_EQUIV_OUT)/in/unit.v --name now \
	  > $(GATE_EQUIV_OUT)/now.yaml

	@for proof in $(GATE_EQUIV_PROOFS); do \
	  env -C $(GATE_EQUIV_OUT) $(EQUIV) --config $$proof.yaml > $(GATE_EQUIV_OUT)/$$proof.out 2>&1; \
	  echo $$? > $(GATE_EQUIV_OUT)/$$proof.status; \
	  printf '%-14s %-4s exit %s  %s\n' $(GATE_EQUIV_UNIT) $$proof $$(cat $(GATE_EQUIV_OUT)/$$proof.status) \
	    "$$(grep -h -o 'Verdict: [A-Z-]* (exit [0-9])' $(GATE_EQUIV_OUT)/$$proof.out | tail -n 1)"; \
	done
	@for proof in $(GATE_EQUIV_PROOFS); do \
	  test "$$(cat $(GATE_EQUIV_OUT)/$$proof.status)" = 0 || exit 1; \
	done

# The patch changes one gate enable in a copy of the RTL. The copy must still match its own
# netlist, and must differ from release 1.2 (exit 1), so neither a refused job nor no answer
# counts as the fault being found.
gate-equiv-fault: gate-equiv-base
	rm -rf $(GATE_EQUIV_DIR)/fault
	mkdir -p $(GATE_EQUIV_DIR)/fault
	cp -r rtl $(GATE_EQUIV_DIR)/fault/rtl
	patch -d $(GATE_EQUIV_DIR)/fault -p1 --no-backup-if-mismatch < $(GATE_EQUIV_FAULT)
	@unit=$$(sed -n 's|^+++ [^/]*/rtl/\(lct_[a-z0-9_]*\)\.sv.*|\1|p' $(GATE_EQUIV_FAULT) | head -n 1); \
	out=$(GATE_EQUIV_DIR)/fault/$$unit; \
	$(MAKE) --no-print-directory gate-equiv-unit GATE_EQUIV_UNIT=$$unit GATE_EQUIV_ROOT=$(GATE_EQUIV_DIR)/fault \
	  GATE_EQUIV_OUT=$$out; \
	grep -h 'Found difference\|diagnosis' $$out/base.out | head -n 4; \
	if [ "$$(cat $$out/base.status)$$(cat $$out/now.status)" = 10 ]; then \
	  echo "fault found in $$unit"; \
	else \
	  echo "fault NOT found in $$unit"; exit 1; \
	fi

# Each new gate of each changed unit is tied shut (enable 0) and then open (enable 1) in a copy
# of the RTL, and the release proof must find both. A gate that is not found open only repeats a
# hold that its flops make by themselves, so it passes edges at which the release flops did not
# load. A gate may pass open where the release flops' own hold can't be seen either, and then a
# reviewed line in GATE_EQUIV_OPEN gives the reason. Where the proof gives no answer within
# GATE_EQUIV_MUTANT_BUDGET, the unit's own testbench runs on the copy and must fail. A unit whose
# own proof fails is not judged by its gates.
gate-equiv-gates: gate-equiv-base
	@units=$$($(PYTHON) tools/gate_equiv.py changed $(GATE_EQUIV_BASE) $(GATE_EQUIV_UNITS)) || exit 1; \
	rm -rf $(GATE_EQUIV_DIR)/gates; \
	status=0; \
	for unit in $$units; do \
	  $(PYTHON) tools/gate_equiv.py gates $(GATE_EQUIV_BASE) $$unit $(GATE_EQUIV_UNITS) \
	    > $(GATE_EQUIV_DIR)/base/$$unit.gates || exit 1; \
	  test -s $(GATE_EQUIV_DIR)/base/$$unit.gates || continue; \
	  $(MAKE) --no-print-directory gate-equiv-unit GATE_EQUIV_UNIT=$$unit GATE_EQUIV_OUT=$(GATE_EQUIV_DIR)/gates/$$unit/none \
	    GATE_EQUIV_PROOFS=base < /dev/null > /dev/null 2>&1; \
	  if [ "$$(cat $(GATE_EQUIV_DIR)/gates/$$unit/none/base.status 2>/dev/null)" != 0 ]; then \
	    printf '%-14s %s\n' $$unit "the unit itself fails the release proof, so its gates are not judged"; \
	    status=1; \
	    continue; \
	  fi; \
	  while read file gate; do \
	    for enable in 0 1; do \
	      root=$(GATE_EQUIV_DIR)/gates/$$unit/$${gate}_$$enable; \
	      mkdir -p $$root; \
	      cp -r rtl $$root/rtl; \
	      budget=$(GATE_EQUIV_MUTANT_BUDGET); \
	      if [ $$enable = 1 ] && $(PYTHON) tools/gate_equiv.py reviewed $(GATE_EQUIV_OPEN) $$unit $$gate $$file 2>/dev/null; then \
	        budget=$(GATE_EQUIV_BUDGET); \
	      fi; \
	      $(PYTHON) tools/gate_equiv.py mutate $$root/$$file $$gate "1'b$$enable" || exit 1; \
	      $(MAKE) --no-print-directory gate-equiv-unit GATE_EQUIV_UNIT=$$unit GATE_EQUIV_ROOT=$$root \
	        GATE_EQUIV_OUT=$$root/out GATE_EQUIV_PROOFS=base GATE_EQUIV_BUDGET=$$budget \
	        < /dev/null > $$root/make.log 2>&1; \
	      code=$$(cat $$root/out/base.status 2>/dev/null || echo none); \
	      bench=tests/unit/$${unit}_tb.sv; \
	      if [ "$$code" = 1 ]; then \
	        verdict=found; \
	      elif [ "$$code" = 2 ] && [ -f $$bench ]; then \
	        mkdir -p $$root/tb $$root/tests/unit; \
	        cp tb/kit_cells.sv $$root/tb; \
	        cp $$bench $$root/tests/unit; \
	        if ! $(MAKE) --no-print-directory -f tests/unit/unit.mk unit UNIT_BUILD=$$root/unit_rtl \
	             UNIT_BENCHES=$${unit}_tb UNIT_THREADS=$(GATE_EQUIV_THREADS) < /dev/null > $$root/unit_rtl.log 2>&1; then \
	          verdict="NOT found, no answer and the unit testbench fails on the RTL itself"; \
	          status=1; \
	        elif $(MAKE) --no-print-directory -f tests/unit/unit.mk unit UNIT_ROOT=$$root UNIT_BUILD=$$root/unit \
	             UNIT_BENCHES=$${unit}_tb UNIT_THREADS=$(GATE_EQUIV_THREADS) < /dev/null > $$root/unit.log 2>&1; then \
	          verdict="NOT found, no answer and the unit testbench passes"; \
	          status=1; \
	        else \
	          verdict="found by the unit testbench after no answer"; \
	        fi; \
	      elif [ $$enable = 1 ] && [ "$$code" = 0 ] && $(PYTHON) tools/gate_equiv.py reviewed $(GATE_EQUIV_OPEN) $$unit $$gate $$file; then \
	        verdict="not found, reviewed in $(GATE_EQUIV_OPEN)"; \
	      else \
	        verdict="NOT found"; \
	        status=1; \
	      fi; \
	      printf '%-14s %-40s enable %s  exit %-4s  %s\n' $$unit "$$file $$gate" $$enable $$code "$$verdict"; \
	    done; \
	  done < $(GATE_EQUIV_DIR)/base/$$unit.gates; \
	done; \
	exit $$status
