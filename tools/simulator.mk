# simulator commands for the testbench and the four-state check

POPPY := poppy
STDCELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
POPPY_CELLS := -v $(STDCELL_MODELS)/sg13g2_stdcell.v -v $(STDCELL_MODELS)/sg13g2_udp.v

FOUR_STATE_SIM := $(POPPY) sim --top four_state_tb --seed 1 --threads 1 --build-threads 1 -nospecify +define+FUNCTIONAL $(POPPY_CELLS)

# one testbench run: $(call BENCH_SIM,SEED,PLUSARGS) followed by the source files
BENCH_SIM = $(POPPY) sim --top lct_tuner_tb --seed $(1) --threads 2 --build-threads 2 -nospecify +define+FUNCTIONAL $(POPPY_CELLS) $(2) +period_ns=6.25

# elaboration alone at one LANES value: $(call FOUR_STATE_ELAB,LANES) followed by the source files
FOUR_STATE_ELAB = $(POPPY) elab --top lct_tuner -G LANES=$(1) --build-threads 1 +define+FUNCTIONAL $(POPPY_CELLS)
