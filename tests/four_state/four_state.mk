# Four-state check of the control outputs after reset, from the project's root:
#   make -f tests/four_state/four_state.mk four-state
# four-state-fault forces tap_load to X and passes only if the check then fails.
# The simulator command (FOUR_STATE_SIM) and the kit's cell models come from the tools include.

include tools/simulator.mk

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FOUR_STATE_RTL ?= rtl
FOUR_STATE_SOURCES := tests/four_state/four_state_tb.sv $(sort $(wildcard $(FOUR_STATE_RTL)/*.sv)) \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: four-state four-state-fault

four-state:
	$(FOUR_STATE_SIM) $(FOUR_STATE_SOURCES)

four-state-fault:
	! $(FOUR_STATE_SIM) +inject_x $(FOUR_STATE_SOURCES)
