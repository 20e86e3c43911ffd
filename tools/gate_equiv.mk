# equivalence of each changed unit with its release 1.2 RTL, clock gates taken as enables

GATE_EQUIV_BASE    ?= 8738c59
GATE_EQUIV_UNITS   ?= lct_regs_core lct_regs_apb lct_regs lct_capture lct_corr lct_seq lct_solver lct_history

# Units whose function changes after release 1.2, each as UNIT:PATCH. The patch carries the change
# onto the release source, and the unit is proved against that patched release only.
GATE_EQUIV_PATCHES ?= lct_seq:tests/cases/seq_park_settle.patch lct_seq:tests/cases/seq_solve_stop.patch \
                      lct_regs_apb:tests/cases/regs_apb_stopped_words.patch lct_regs:tests/cases/regs_apb_stopped_words.patch

# Units are built at the parameters that the block gives them, on both sides of each proof.
GATE_EQUIV_PARAMETERS ?= lct_corr:LANES=8 lct_regs:LANES=8 lct_regs_apb:LANES=8

GATE_EQUIV_THREADS ?= 3
GATE_EQUIV_FAULT   ?= tests/cases/gate_enable_fault.patch tests/cases/accumulate_phase_fault.patch
GATE_EQUIV_PROOFS  ?= base now
GATE_EQUIV_OPEN    ?= tests/cases/gate_open_reviewed.txt
GATE_EQUIV_BUDGET  ?= 1200
GATE_EQUIV_MUTANT_BUDGET ?= 300
# An open copy whose reviewed line names a testbench as its cover is judged by that testbench
# unless the proof finds it. The accumulator gates tied open got no answer within 1,200 s, so
# their proofs stop at 60 s and the edge count decides.
GATE_EQUIV_COVER_BUDGET ?= 60

# Inputs lie one level below each unit's folder, with every link resolved, as the checker wants.
GATE_EQUIV_DIR := $(shell realpath -m $(or $(GATE_EQUIV_FOLDER),build/gate_equiv))

# one unit: GATE_EQUIV_UNIT, its sources under GATE_EQUIV_ROOT and its folder GATE_EQUIV_OUT
GATE_EQUIV_ROOT ?= .
GATE_EQUIV_OUT  ?= $(GATE_EQUIV_DIR)/$(GATE_EQUIV_UNIT)
GATE_EQUIV_RTL   = $(addprefix $(GATE_EQUIV_ROOT)/,$(VERILOG_FILES))
GATE_EQUIV_PATCH = $(patsubst $(GATE_EQUIV_UNIT):%,%,$(filter $(GATE_EQUIV_UNIT):%,$(GATE_EQUIV_PATCHES)))
GATE_EQUIV_REF   = $(GATE_EQUIV_DIR)/$(if $(GATE_EQUIV_PATCH),base_$(GATE_EQUIV_UNIT),base)
GATE_EQUIV_PARAMS = $(patsubst $(GATE_EQUIV_UNIT):%,%,$(filter $(GATE_EQUIV_UNIT):%,$(GATE_EQUIV_PARAMETERS)))
GATE_EQUIV_JOB   = $(PYTHON) tools/gate_equiv.py job --template tools/gate_equiv.yaml --top $(GATE_EQUIV_UNIT) \
                   --liberty $(SLOW_LIB_FILES) --threads $(GATE_EQUIV_THREADS) --budget $(GATE_EQUIV_BUDGET)

.PHONY: gate-equiv gate-equiv-base gate-equiv-unit gate-equiv-fault gate-equiv-gates gate-equiv-unpatched

gate-equiv: gate-equiv-base
	@units=$$($(PYTHON) tools/gate_equiv.py changed $(GATE_EQUIV_BASE) $(GATE_EQUIV_UNITS)) || exit 1; \
	if [ -z "$$units" ]; then echo "no unit differs from $(GATE_EQUIV_BASE)"; exit 0; fi; \
	status=0; \
	for unit in $$units; do \
	  $(MAKE) --no-print-directory gate-equiv-unit GATE_EQUIV_UNIT=$$unit || status=1; \
	done; \
	exit $$status

# A patch that no longer applies exactly, without fuzz, stops the proof.
gate-equiv-base:
	rm -rf $(GATE_EQUIV_DIR)/base $(GATE_EQUIV_DIR)/base_*
	$(PYTHON) tools/gate_equiv.py extract $(GATE_EQUIV_BASE) $(GATE_EQUIV_DIR)/base
	@for entry in $(GATE_EQUIV_PATCHES); do \
	  unit=$${entry%%:*}; \
	  patch=$${entry#*:}; \
	  test -d $(GATE_EQUIV_DIR)/base_$$unit || \
	    $(PYTHON) tools/gate_equiv.py extract $(GATE_EQUIV_BASE) $(GATE_EQUIV_DIR)/base_$$unit || exit 1; \
	  echo "$$unit: release $(GATE_EQUIV_BASE) with $$patch"; \
	  patch -d $(GATE_EQUIV_DIR)/base_$$unit -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done

# Two proofs a unit: the netlist of the RTL now against release 1.2 (base), which is the claim,
# and the same netlist against the RTL now (now), which ties that claim to the RTL. Only exit 0
# passes; exit 2 (no answer) fails like a difference.
gate-equiv-unit:
	@test -n "$(GATE_EQUIV_UNIT)" || { echo "GATE_EQUIV_UNIT is not set"; exit 1; }
	@test -s $(GATE_EQUIV_REF)/files || { echo "no release RTL in $(GATE_EQUIV_REF), run make gate-equiv-base"; exit 1; }
	rm -rf $(GATE_EQUIV_OUT)
	mkdir -p $(GATE_EQUIV_OUT)/in
	@echo "$(GATE_EQUIV_UNIT) reference: release $(GATE_EQUIV_BASE)$(if $(GATE_EQUIV_PATCH), with $(GATE_EQUIV_PATCH))," \
	  "$(if $(GATE_EQUIV_PARAMS),parameters $(GATE_EQUIV_PARAMS),default parameters) on both sides" \
	  | tee $(GATE_EQUIV_OUT)/reference

	$(SYNTH) ref --top $(GATE_EQUIV_UNIT) $(addprefix -G ,$(GATE_EQUIV_PARAMS)) $(addprefix --lib ,$(SLOW_LIB_FILES)) \
	  --threads $(GATE_EQUIV_THREADS) --findings $(GATE_EQUIV_OUT)/in/base.findings -o $(GATE_EQUIV_OUT)/in/base.v \
	  $$(cat $(GATE_EQUIV_REF)/files) > $(GATE_EQUIV_OUT)/base_ref.log 2>&1
	$(SYNTH) ref --top $(GATE_EQUIV_UNIT) $(addprefix -G ,$(GATE_EQUIV_PARAMS)) $(addprefix --lib ,$(SLOW_LIB_FILES)) \
	  --threads $(GATE_EQUIV_THREADS) --findings $(GATE_EQUIV_OUT)/in/now.findings -o $(GATE_EQUIV_OUT)/in/now.v \
	  $(GATE_EQUIV_RTL) > $(GATE_EQUIV_OUT)/now_ref.log 2>&1

	env GATE_EQUIV_OUT=$(GATE_EQUIV_OUT) GATE_EQUIV_UNIT=$(GATE_EQUIV_UNIT) GATE_EQUIV_THREADS=$(GATE_EQUIV_THREADS) \
	  GATE_EQUIV_FILES="$(GATE_EQUIV_RTL)" GATE_EQUIV_PARAMETERS="$(GATE_EQUIV_PARAMS)" \
	  $(SYNTH) tools/gate_equiv_synth.tcl > $(GATE_EQUIV_OUT)/synth.log 2>&1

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

# Each patch changes one gate enable in a copy of the RTL of its own. The copy must still match
# its own netlist, and must differ from release 1.2 (exit 1), so neither a refused job nor no
# answer counts as the fault being found.
gate-equiv-fault: gate-equiv-base
	rm -rf $(GATE_EQUIV_DIR)/fault
	@status=0; \
	for fault in $(GATE_EQUIV_FAULT); do \
	  root=$(GATE_EQUIV_DIR)/fault/$$(basename $$fault .patch); \
	  mkdir -p $$root; \
	  cp -r rtl $$root/rtl; \
	  patch -d $$root -p1 --no-backup-if-mismatch < $$fault || exit 1; \
	  unit=$$(sed -n 's|^+++ [^/]*/rtl/\(lct_[a-z0-9_]*\)\.sv.*|\1|p' $$fault | head -n 1); \
	  out=$$root/$$unit; \
	  $(MAKE) --no-print-directory gate-equiv-unit GATE_EQUIV_UNIT=$$unit GATE_EQUIV_ROOT=$$root GATE_EQUIV_OUT=$$out; \
	  grep -h 'Found difference\|diagnosis' $$out/base.out | head -n 4; \
	  if [ "$$(cat $$out/base.status)$$(cat $$out/now.status)" = 10 ]; then \
	    echo "fault found in $$unit ($$fault)"; \
	  else \
	    echo "fault NOT found in $$unit ($$fault)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Each unit of GATE_EQUIV_PATCHES is proved once against the plain release, which must find its
# functional change (exit 1) while its own RTL still matches (exit 0), so the patch is seen to be
# what the release proof needs.
gate-equiv-unpatched: gate-equiv-base
	@test -n "$(GATE_EQUIV_PATCHES)" || { echo "GATE_EQUIV_PATCHES lists no unit"; exit 1; }
	@status=0; \
	for unit in $(sort $(foreach entry,$(GATE_EQUIV_PATCHES),$(firstword $(subst :, ,$(entry))))); do \
	  out=$(GATE_EQUIV_DIR)/unpatched/$$unit; \
	  $(MAKE) --no-print-directory gate-equiv-unit GATE_EQUIV_UNIT=$$unit GATE_EQUIV_PATCHES= GATE_EQUIV_OUT=$$out; \
	  grep -h 'Found difference\|diagnosis' $$out/base.out | head -n 4; \
	  if [ "$$(cat $$out/base.status)$$(cat $$out/now.status)" = 10 ]; then \
	    echo "functional change found in $$unit without its patch"; \
	  else \
	    echo "functional change NOT found in $$unit without its patch"; status=1; \
	  fi; \
	done; \
	exit $$status

# Each new gate of each changed unit is tied shut (enable 0) and then open (enable 1) in a copy
# of the RTL, and the release proof must find both. A gate in a generate loop is tied in one copy
# at a time, for each index that synthesis built at the unit's parameters. A gate that is not found
# open only repeats a hold that its flops make by themselves, so it passes edges at which the
# release flops did not load. A gate may pass open where the release flops' own hold can't be seen
# either, and then a reviewed line in GATE_EQUIV_OPEN gives the reason. Where that line names a unit
# testbench as the gate's cover, the testbench must fail on the open copy and name the gate. Where
# the proof gives no answer within GATE_EQUIV_MUTANT_BUDGET, the unit's own testbench runs on the
# copy and must fail. A testbench judges copies only after it has passed on the RTL itself. A unit
# whose own proof fails is not judged by its gates.
gate-equiv-gates: gate-equiv-base
	@units=$$($(PYTHON) tools/gate_equiv.py changed $(GATE_EQUIV_BASE) $(GATE_EQUIV_UNITS)) || exit 1; \
	rm -rf $(GATE_EQUIV_DIR)/gates; \
	run_bench() { \
	  mkdir -p $$1/tb $$1/tests/unit; \
	  cp tb/kit_cells.sv $$1/tb; \
	  cp $$2 $$1/tests/unit; \
	  $(MAKE) --no-print-directory -f tests/unit/unit.mk unit UNIT_ROOT=$$1 UNIT_BUILD=$$1/unit \
	    UNIT_BENCHES=$$(basename $$2 .sv) UNIT_THREADS=$(GATE_EQUIV_THREADS) < /dev/null > $$1/unit.log 2>&1; \
	}; \
	judge_bench() { \
	  rtl_root=$(GATE_EQUIV_DIR)/gates/$$unit/rtl_$$(basename $$1 .sv); \
	  if [ ! -f $$rtl_root/status ]; then \
	    mkdir -p $$rtl_root; \
	    cp -r rtl $$rtl_root/rtl; \
	    run_bench $$rtl_root $$1; \
	    echo $$? > $$rtl_root/status; \
	  fi; \
	  if [ "$$(cat $$rtl_root/status)" != 0 ]; then \
	    verdict="NOT found, $$1 fails on the RTL itself"; \
	    status=1; \
	  elif run_bench $$root $$1; then \
	    verdict="NOT found ($$2), $$1 passes"; \
	    status=1; \
	  elif [ -n "$$3" ] && ! grep '^ERROR' $$root/unit/$$(basename $$1 .sv)/run.log | grep -qF "$$3 "; then \
	    verdict="NOT found ($$2), $$1 fails but names no check of $$3"; \
	    status=1; \
	  else \
	    verdict="found by $$1 ($$2)"; \
	  fi; \
	}; \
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
	  $(PYTHON) tools/gate_equiv.py gates $(GATE_EQUIV_BASE) $$unit $(GATE_EQUIV_UNITS) \
	    --netlist $(GATE_EQUIV_DIR)/gates/$$unit/none/in/unit.v > $(GATE_EQUIV_DIR)/base/$$unit.gates || exit 1; \
	  while read file gate; do \
	    for enable in 0 1; do \
	      start=$$(date +%s); \
	      root=$(GATE_EQUIV_DIR)/gates/$$unit/$$(echo "$$gate" | sed 's/\[\([0-9]*\)\]/_\1/g; s/\./_/g')_$$enable; \
	      mkdir -p $$root; \
	      cp -r rtl $$root/rtl; \
	      budget=$(GATE_EQUIV_MUTANT_BUDGET); \
	      cover=; \
	      reviewed=no; \
	      if [ $$enable = 1 ] && cover=$$($(PYTHON) tools/gate_equiv.py reviewed $(GATE_EQUIV_OPEN) $$unit "$$gate" $$file 2> $$root/reviewed.err); then \
	        reviewed=yes; \
	        budget=$(GATE_EQUIV_BUDGET); \
	        test -z "$$cover" || budget=$(GATE_EQUIV_COVER_BUDGET); \
	      fi; \
	      $(PYTHON) tools/gate_equiv.py mutate $$root/$$file "$$gate" "1'b$$enable" || exit 1; \
	      $(MAKE) --no-print-directory gate-equiv-unit GATE_EQUIV_UNIT=$$unit GATE_EQUIV_ROOT=$$root \
	        GATE_EQUIV_OUT=$$root/out GATE_EQUIV_PROOFS=base GATE_EQUIV_BUDGET=$$budget \
	        < /dev/null > $$root/make.log 2>&1; \
	      code=$$(cat $$root/out/base.status 2>/dev/null || echo none); \
	      if [ "$$code" = 1 ]; then \
	        verdict=found; \
	      elif [ "$$code" = 0 ] && [ -n "$$cover" ]; then \
	        judge_bench $$cover "equal to the release, its cover" "$$gate"; \
	      elif [ "$$code" = 2 ] && [ -n "$$cover" ]; then \
	        judge_bench $$cover "no answer, its cover" "$$gate"; \
	      elif [ "$$code" = 2 ] && [ -f tests/unit/$${unit}_tb.sv ]; then \
	        judge_bench tests/unit/$${unit}_tb.sv "no answer" ""; \
	      elif [ $$enable = 1 ] && [ "$$code" = 0 ] && [ $$reviewed = yes ]; then \
	        verdict="not found, reviewed in $(GATE_EQUIV_OPEN)"; \
	      else \
	        verdict="NOT found"; \
	        if [ $$enable = 1 ] && [ -s $$root/reviewed.err ]; then \
	          verdict="NOT found, $$(cat $$root/reviewed.err)"; \
	        fi; \
	        status=1; \
	      fi; \
	      printf '%-14s %-52s enable %s  exit %-4s %5d s  %s\n' $$unit "$$file $$gate" $$enable $$code \
	        $$(( $$(date +%s) - start )) "$$verdict"; \
	    done; \
	  done < $(GATE_EQUIV_DIR)/base/$$unit.gates; \
	done; \
	exit $$status
