DESIGN_NAME       = lct_tuner

PDK_ROOT         ?= /opt/pdk
KIT               = $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLOW_HOME        ?= /opt/orfs/flow
PLATFORM_DIR      = $(FLOW_HOME)/platforms/ihp-sg13g2
# the platform's technology LEF, whose via rules sign-off reads back
TECH_LEF          = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF            = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CAPTURE_SRAM      = RM_IHPSG13_1P_256x48_c2_bm_bist
HISTORY_SRAM      = RM_IHPSG13_1P_512x64_c2_bm_bist
ADDITIONAL_LEFS   = $(KIT)/sg13g2_sram/lef/$(CAPTURE_SRAM).lef $(KIT)/sg13g2_sram/lef/$(HISTORY_SRAM).lef
SLOW_LIB_FILES    = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(KIT)/sg13g2_sram/lib/$(CAPTURE_SRAM)_slow_1p08V_125C.lib \
                    $(KIT)/sg13g2_sram/lib/$(HISTORY_SRAM)_slow_1p08V_125C.lib
# The cells' fast corner is at -40 C and the SRAMs' at -55 C, so the views are paired by role.
FAST_LIB_FILES    = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(KIT)/sg13g2_sram/lib/$(CAPTURE_SRAM)_fast_1p32V_m55C.lib \
                    $(KIT)/sg13g2_sram/lib/$(HISTORY_SRAM)_fast_1p32V_m55C.lib
SETRC_TCL         = $(PLATFORM_DIR)/setRC.tcl
# The layout's timer reads run-time copies of the SRAM views marked as macros, so that their
# clock pins stay out of the mean clock arrival that port budgets count from, as in sign-off.
MACRO_LIB_DIR     = build/$(DESIGN_NAME)_macro_lib
LAYOUT_SLOW_LIB_FILES = $(firstword $(SLOW_LIB_FILES)) $(addprefix $(MACRO_LIB_DIR)/,$(notdir $(wordlist 2,3,$(SLOW_LIB_FILES))))
LAYOUT_FAST_LIB_FILES = $(firstword $(FAST_LIB_FILES)) $(addprefix $(MACRO_LIB_DIR)/,$(notdir $(wordlist 2,3,$(FAST_LIB_FILES))))

# synthesis
DONT_USE_CELLS    = sg13g2_sdf* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1

# floorplan
CORE_UTILIZATION  = 62
CORE_WIDTH_TO_HEIGHT = 1.4
# outline frozen with the RTL, from the first synthesis at 62%
FROZEN_CORE_WIDTH = 2496.96
FROZEN_CORE_HEIGHT = 1784.16
PLACE_SITE        = CoreSite
CORE_MARGIN       = 10
MACRO_CHANNEL     = 90
MACRO_PIN_HALO    = 10
MACRO_BACK_GAP    = 10
MACRO_SIDE_HALO   = 5
ADC_STRIP         = 80
HISTORY_EAST_GAP  = 150
IO_PLACER_H       = Metal3
IO_PLACER_V       = Metal2
MIN_ROUTING_LAYER = Metal1
MAX_ROUTING_LAYER = Metal5

# power grid
PDN_STRAP_LAYER   = TopMetal1
PDN_MACRO_LAYER   = Metal5
CHIP_GRID_LAYER   = TopMetal2
CHIP_GRID_PITCH   = 75.6
CHIP_GRID_OFFSET  = 13.6

# scan
SCAN_CHAINS       = 16

# placement
PLACE_DENSITY     = 0.70
GPL_TIMING_DRIVEN = 1
# the clock root's divider flops, sized for their load
CLOCK_DIVIDER_CELL = sg13g2_sdfrbpq_2
# spare cells: groups by unit, about 0.5% of the placed cells, and the kind, cell and count of a group
SPARE_GROUPS      = adc 4 lanes 34 solver 16 sequencer 4 apb 6
SPARE_GROUP_CELLS = inverter sg13g2_inv_1 2 nand sg13g2_nand2_1 2 nor sg13g2_nor2_1 2 mux sg13g2_mux2_1 1 buffer sg13g2_buf_2 1 flop sg13g2_dfrbpq_1 2

# clock tree
# IHP's Liberty allows a fanout of 8, on clock nets too.
CTS_CLUSTER_SIZE  = 8
# A skew bound of 0.15 ns kept the gated branches of clk_core 0.05 ns inside the 0.3 bound's tail.
CTS_MAX_SKEW      = 0.15
# The tree's root and trunk wires run from the clock root row on the south edge up to the
# solver and history in the north. Built with sg13g2_buf_1 and _2 as well, those stages took
# 0.25 to 0.31 ns each and clk_div2 came out 1.1 ns behind clk_core, so the tree is built from
# the _4, _8 and _16 sizes alone.
CTS_ARGS         ?= -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
CLOCK_TRIM_CELL   = sg13g2_buf_2
CLOCK_TRIM_STEP   = 0.1
# Each SRAM clock pin hangs on a branch of its own, with one buffer each CLOCK_SRAM_SPACING
# microns, from the tree net that brings it nearest the mean of its clock's registers. A stage of
# the 8 size over that spacing takes about CLOCK_SRAM_STAGE at the slow corner. The branches
# run on every clock edge, and the 8 size took 0.4 mW less than the 16 size.
CLOCK_SRAM_CELL   = sg13g2_buf_8
CLOCK_SRAM_SPACING = 300
CLOCK_SRAM_STAGE  = 0.15
# Hold into the SRAMs needs a margin to stand at sign-off, and setup a margin for the
# extraction at the slow corner, which read 0.23 ns worse than the flow's own.
HOLD_SLACK_MARGIN = 0.1
# The routed timing ECO keeps the earlier stages' hold margin, because sign-off has read up to
# 17 ps less hold than the flow (+0.085 against +0.102 ns on release 1.4).
ECO_HOLD_MARGIN   = 0.1
# The ADC clock window must keep 0.272 ns each side at both corners on the hand-off views, and
# the ECO aims 18 ps above that for the wires that routing adds to its cells.
ADC_WINDOW        = 0.29
SETUP_SLACK_MARGIN = 0.25

# routing
GRT_ADJUST_METAL2 = 0.65
GRT_ADJUST_METAL3 = 0.5
GRT_ADJUST_UPPER  = 0.15
ANTENNA_MARGIN    = 30
RCX_RULES         = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# the rules' capacitance at the slow and fast corners, as sign-off takes it
RCX_MAX_SCALE     = 1.12
RCX_MIN_SCALE     = 0.88

# finishing
# Decap cells break rule M1.b, so the rows are filled with plain fill cells.
FILL_CELLS        = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
KLAYOUT_TECH      = $(PLATFORM_DIR)/sg13g2.lyt
GDS_FILES         = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                    $(KIT)/sg13g2_sram/gds/$(CAPTURE_SRAM).gds $(KIT)/sg13g2_sram/gds/$(HISTORY_SRAM).gds
GDS_ALLOW_EMPTY   = RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
