DESIGN_NAME       = lct_tuner

PDK_ROOT         ?= /opt/pdk
KIT               = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR      = $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF          = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
SC_LEF            = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CAPTURE_SRAM      = RM_IHPSG13_1P_256x48_c2_bm_bist
HISTORY_SRAM      = RM_IHPSG13_1P_512x64_c2_bm_bist
ADDITIONAL_LEFS   = $(KIT)/sg13g2_sram/lef/$(CAPTURE_SRAM).lef $(KIT)/sg13g2_sram/lef/$(HISTORY_SRAM).lef
SLOW_LIB_FILES    = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(KIT)/sg13g2_sram/lib/$(CAPTURE_SRAM)_slow_1p08V_125C.lib \
                    $(KIT)/sg13g2_sram/lib/$(HISTORY_SRAM)_slow_1p08V_125C.lib
SETRC_TCL         = $(PLATFORM_DIR)/setRC.tcl

# synthesis
DONT_USE_CELLS    = sg13g2_sdf* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1

# floorplan
CORE_UTILIZATION  = 62
CORE_WIDTH_TO_HEIGHT = 1.4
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
