# synthesis, layout, simulation and equivalence tools

SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQUIV   ?= eqcheck

THREADS ?= 6

export THREADS

# time and peak memory of each stage go beside its log
TIMED    = /usr/bin/time -f '%e s, %M kB peak' -o $(LOG_DIR)/$(notdir $@).time

SYNTH_RUN = $(TIMED) $(SYNTH) tools/synth.tcl
PNR_RUN   = $(TIMED) $(PNR) -exit

# the signoff helper is sourced by the constraints
SDC_DIR  ?= /opt/signoff
export SDC_DIR

# elaboration alone at one LANES value: $(call SYNTH_ELAB,LANES,OUTPUT) followed by the source files
SYNTH_ELAB = $(SYNTH) elab --top $(DESIGN_NAME) $(addprefix --lib ,$(SLOW_LIB_FILES)) -G LANES=$(1) -o $(2)
