# SRAM MACROS
# A release may change the list, so the views below follow it.
SRAM_MACROS := \
  RM_IHPSG13_2P_1024x32_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_256x16_c2_bm_bist \
  RM_IHPSG13_1P_1024x32_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist

SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
SRAM_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
# The macros are characterized at -55 C, the cells at -40 C.
SRAM_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
