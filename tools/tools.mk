# synthesis, layout, simulation and equivalence tools

SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQUIV   ?= eqcheck

THREADS ?= 6

export THREADS

# laypnr's hold repair also pads endpoints that already meet the margin, which OpenROAD's does
# not. On the 1.4 layout that padding was two thirds of the cells that the global route and ECO
# repairs added, for the same worst hold slack, so those repairs stop at the margin.
HOLD_REPAIR_ARGS ?= -hold_missed_only

export HOLD_REPAIR_ARGS

# time and peak memory of each stage go beside its log
TIMED    = /usr/bin/time -f '%e s, %M kB peak' -o $(LOG_DIR)/$(notdir $@).time

SYNTH_RUN = $(TIMED) $(SYNTH) tools/synth.tcl
PNR_RUN   = $(TIMED) $(PNR) -exit

# timing reports on a routed DEF, outside the flow
TIMER_RUN = $(PNR) -exit -no_init

# laypnr draws no pictures, so the layout pictures are drawn by OpenROAD
DRAW     ?= openroad
DRAW_RUN  = QT_QPA_PLATFORM=offscreen $(DRAW) -exit -no_init

# the signoff helper is sourced by the constraints
SDC_DIR  ?= /opt/signoff
export SDC_DIR

# elaboration alone at one LANES value: $(call SYNTH_ELAB,LANES,OUTPUT) followed by the source files
SYNTH_ELAB = $(SYNTH) elab --top $(DESIGN_NAME) $(addprefix --lib ,$(SLOW_LIB_FILES)) -G LANES=$(1) -o $(2)
