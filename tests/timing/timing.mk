# Path groups among the synchronous clocks and their latencies on the routed layout, from the
# project's root:
#   make -f tests/timing/timing.mk path-groups
# path-groups-fault runs the check three times on altered copies of the constraints, with a false
# path from clk_core to clk_div2, without the multicycle's reason, and with one history macro's clock
# buffer ten times slower, and passes only if every run fails for that cause.
# exceptions writes, for each mode, the endpoints that each timing exception covers on the final
# netlist, with the total and the number of distinct endpoints.

include flow/config.mk
include tools/tools.mk

PYTHON ?= python3

TIMING_DIR     ?= build/timing
TIMING_DEF     ?= build/$(DESIGN_NAME)/final.def
TIMING_SPEF    ?= build/$(DESIGN_NAME)/final.spef
TIMING_SDC     ?= constraints/func.sdc
TIMING_SHIFT_SDC ?= constraints/shift.sdc
TIMING_LATENCY ?= build/$(DESIGN_NAME)/reports/final_latency.rpt
TIMING_THREADS ?= 2

export TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES
export TIMING_DEF TIMING_SPEF TIMING_THREADS

# $(call timing_run,FOLDER,SDC): both corners side by side, then the check over their results
define timing_run
	mkdir -p $(1)
	rm -f $(1)/slow.txt $(1)/fast.txt
	TIMING_CORNER=slow TIMING_SDC=$(2) TIMING_OUT=$(1) $(TIMER_RUN) tests/timing/corner.tcl > $(1)/slow.log 2>&1 & slow=$$!; \
	TIMING_CORNER=fast TIMING_SDC=$(2) TIMING_OUT=$(1) $(TIMER_RUN) tests/timing/corner.tcl > $(1)/fast.log 2>&1 & fast=$$!; \
	wait $$slow; wait $$fast; true
	$(PYTHON) tests/timing/path_groups.py $(1) $(2) $(TIMING_LATENCY) $(1)/path_groups.rpt $(TIMING_DEF) $(TIMING_SPEF)
endef

.PHONY: path-groups path-groups-fault exceptions

path-groups:
	$(call timing_run,$(TIMING_DIR),$(TIMING_SDC))

path-groups-fault:
	mkdir -p $(TIMING_DIR)/false_path $(TIMING_DIR)/no_reason $(TIMING_DIR)/late_macro
	cp $(TIMING_SDC) $(TIMING_DIR)/false_path/func.sdc
	echo 'set_false_path -from [get_clocks clk_core] -to [get_clocks clk_div2]' >> $(TIMING_DIR)/false_path/func.sdc
	sed '/^# The read flops take DOUT/,/^set capture_macros/{/^#/d}' $(TIMING_SDC) > $(TIMING_DIR)/no_reason/func.sdc
	! $(MAKE) -f tests/timing/timing.mk path-groups TIMING_DIR=$(TIMING_DIR)/false_path TIMING_SDC=$(TIMING_DIR)/false_path/func.sdc
	grep -q "FAIL clk_core to clk_div2: no setup paths" $(TIMING_DIR)/false_path/path_groups.rpt
	! $(MAKE) -f tests/timing/timing.mk path-groups TIMING_DIR=$(TIMING_DIR)/no_reason TIMING_SDC=$(TIMING_DIR)/no_reason/func.sdc
	grep -q "multicycle without a written reason" $(TIMING_DIR)/no_reason/path_groups.rpt
	cp $(TIMING_SDC) $(TIMING_DIR)/late_macro/func.sdc
	echo 'set_timing_derate -early 10.0 -cell_delay [get_cells u_history.u_store_0.u_macro_clock_buffer]' >> $(TIMING_DIR)/late_macro/func.sdc
	echo 'set_timing_derate -late 10.0 -cell_delay [get_cells u_history.u_store_0.u_macro_clock_buffer]' >> $(TIMING_DIR)/late_macro/func.sdc
	! $(MAKE) -f tests/timing/timing.mk path-groups TIMING_DIR=$(TIMING_DIR)/late_macro TIMING_SDC=$(TIMING_DIR)/late_macro/func.sdc
	grep -q "FAIL clk_div2: skew" $(TIMING_DIR)/late_macro/path_groups.rpt

# exit criterion reports of one run, written into runs/ from that run's layout:
#   make -f tests/timing/timing.mk exit-reports RUN=017
EXIT_DIR ?= $(TIMING_DIR)/exit
REPORT_DIR ?= runs

.PHONY: exit-reports exit-reports-fault

exit-reports:
	@test -n "$(RUN)" || { echo "FAIL give the run number, for example RUN=017"; exit 1; }
	mkdir -p $(EXIT_DIR)
	rm -f $(EXIT_DIR)/slow.txt $(EXIT_DIR)/fast.txt
	TIMING_CORNER=slow TIMING_SDC=$(TIMING_SDC) TIMING_OUT=$(EXIT_DIR) $(TIMER_RUN) tests/timing/corner.tcl > $(EXIT_DIR)/slow.log 2>&1 & slow=$$!; \
	TIMING_CORNER=fast TIMING_SDC=$(TIMING_SDC) TIMING_OUT=$(EXIT_DIR) $(TIMER_RUN) tests/timing/corner.tcl > $(EXIT_DIR)/fast.log 2>&1 & fast=$$!; \
	wait $$slow; wait $$fast; true
	$(PYTHON) tests/timing/exit_reports.py $(EXIT_DIR) $(TIMING_SDC) $(TIMING_LATENCY) $(RUN) $(REPORT_DIR)

# exit-reports-fault alters the results of the last exit-reports run, with clk_div4 over the
# insertion limit at the slow corner and no clk_core to clk_div2 paths at the fast corner, and
# passes only if the reports are still written and fail for both causes.
exit-reports-fault:
	rm -rf $(EXIT_DIR)/fault
	mkdir -p $(EXIT_DIR)/fault
	cp $(EXIT_DIR)/check_setup_slow.rpt $(EXIT_DIR)/check_setup_fast.rpt $(EXIT_DIR)/fault
	sed 's/^latency clk_div4 \(\S*\) \(\S*\) \S*/latency clk_div4 \1 \2 3.2/' $(EXIT_DIR)/slow.txt > $(EXIT_DIR)/fault/slow.txt
	sed '/^group clk_core clk_div2 /d' $(EXIT_DIR)/fast.txt > $(EXIT_DIR)/fault/fast.txt
	! $(PYTHON) tests/timing/exit_reports.py $(EXIT_DIR)/fault $(TIMING_SDC) $(TIMING_LATENCY) 017 $(EXIT_DIR)/fault > $(EXIT_DIR)/fault/check.log
	grep -q "clk_div4: insertion delay 3.200 ns at the slow corner" $(EXIT_DIR)/fault/exit_clock_latency.rst
	grep -q "clk_core to clk_div2: no setup paths at the fast corner" $(EXIT_DIR)/fault/exit_path_groups.rst

# both modes side by side, one thread each
exceptions:
	mkdir -p $(TIMING_DIR)
	rm -f $(TIMING_DIR)/exceptions_func.tsv $(TIMING_DIR)/exceptions_shift.tsv $(TIMING_DIR)/exceptions.tsv
	TIMING_MODE=func TIMING_SDC=$(TIMING_SDC) TIMING_OUT=$(TIMING_DIR)/exceptions_func.tsv TIMING_THREADS=1 \
	  $(TIMER_RUN) tests/timing/exceptions.tcl > $(TIMING_DIR)/exceptions_func.log 2>&1 & func_job=$$!; \
	TIMING_MODE=shift TIMING_SDC=$(TIMING_SHIFT_SDC) TIMING_OUT=$(TIMING_DIR)/exceptions_shift.tsv TIMING_THREADS=1 \
	  $(TIMER_RUN) tests/timing/exceptions.tcl > $(TIMING_DIR)/exceptions_shift.log 2>&1 & shift_job=$$!; \
	wait $$func_job; wait $$shift_job; true
	cat $(TIMING_DIR)/exceptions_func.tsv $(TIMING_DIR)/exceptions_shift.tsv > $(TIMING_DIR)/exceptions.tsv
	awk -F '\t' '$$2 == "total" { sum += $$4 } END { print "all\ttotal\t-\t" sum }' $(TIMING_DIR)/exceptions.tsv >> $(TIMING_DIR)/exceptions.tsv
	cat $(TIMING_DIR)/exceptions.tsv

# worst setup and hold slack of the ADC, APB and tap ports under the hand-off constraints of
# each corner, for the chip's timing window in the integration notes
PORT_SLACK_VIEWS ?= build/$(DESIGN_NAME)/views

.PHONY: port-slack

port-slack:
	mkdir -p $(TIMING_DIR)
	for corner in slow fast; do \
	  TIMING_CORNER=$$corner PORT_SLACK_SDC=$(PORT_SLACK_VIEWS)/lct_tuner_func_$$corner.sdc \
	  PORT_SLACK_OUT=$(TIMING_DIR)/port_slack_$$corner.tsv \
	  $(TIMER_RUN) tests/timing/port_slack.tcl > $(TIMING_DIR)/port_slack_$$corner.log 2>&1 & \
	done; wait
	printf 'corner\tports\tsetup\thold\n' | cat - $(TIMING_DIR)/port_slack_slow.tsv $(TIMING_DIR)/port_slack_fast.tsv

# The ADC clock window under the hand-off constraints: setup and hold of the ADC inputs and
# outputs at both corners, each at least the floor of the integration notes (ADC clock tree).
ADC_WINDOW_FLOOR ?= 0.272
ADC_WINDOW_DIR   ?= $(TIMING_DIR)/adc_window
ADC_WINDOW_VIEWS ?= $(PORT_SLACK_VIEWS)
ADC_WINDOW_PENDING ?= signoff/pending

.PHONY: adc-window adc-window-fault

adc-window:
	mkdir -p $(ADC_WINDOW_DIR)
	rm -f $(ADC_WINDOW_DIR)/slow.tsv $(ADC_WINDOW_DIR)/fast.tsv
	for corner in slow fast; do \
	  TIMING_CORNER=$$corner ADC_WINDOW_SDC=$(ADC_WINDOW_VIEWS)/lct_tuner_func_$$corner.sdc \
	  ADC_WINDOW_OUT=$(ADC_WINDOW_DIR)/$$corner.tsv \
	  $(TIMER_RUN) tests/timing/adc_window.tcl > $(ADC_WINDOW_DIR)/$$corner.log 2>&1 & \
	done; wait
	$(PYTHON) tests/timing/adc_window.py --pending $(ADC_WINDOW_PENDING) $(ADC_WINDOW_FLOOR) \
	  $(ADC_WINDOW_DIR)/slow.tsv $(ADC_WINDOW_DIR)/fast.tsv

# The check must fail on a slow view whose ADC budgets are 0.2 ns longer, below the pending list's
# best figure too.
adc-window-fault:
	mkdir -p $(ADC_WINDOW_DIR)/fault
	sed -e 's/^\(set_\(input\|output\)_delay\) 4\.1000 \(.*clk_core_external.*adc_\)/\1 4.3000 \3/' \
	  $(ADC_WINDOW_VIEWS)/lct_tuner_func_slow.sdc > $(ADC_WINDOW_DIR)/fault/lct_tuner_func_slow.sdc
	cp $(ADC_WINDOW_VIEWS)/lct_tuner_func_fast.sdc $(ADC_WINDOW_DIR)/fault/
	! $(MAKE) --no-print-directory -f tests/timing/timing.mk adc-window ADC_WINDOW_VIEWS=$(ADC_WINDOW_DIR)/fault \
	  ADC_WINDOW_DIR=$(ADC_WINDOW_DIR)/fault/run > $(ADC_WINDOW_DIR)/fault/check.log 2>&1
	grep -q "^slow    input   setup .*FAIL below" $(ADC_WINDOW_DIR)/fault/check.log
	grep -q "^slow    output  setup .*FAIL below" $(ADC_WINDOW_DIR)/fault/check.log
