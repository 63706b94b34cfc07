# MACRO CLOCK POWER
# The sign-off weights each state of an SRAM clock pin by the product of its
# enables' separate duties, but the wrappers' enables are correlated. The
# clock pin energy is counted edge by edge from the workload trace in frame
# 2's second shot instead, and the difference is added to the sign-off's
# total.
.PHONY: macro-power macro-power-goal macro-power-bad

MACRO_POWER_DIR := $(BUILD_DIR)/macro_power
MACRO_POWER_LIBS = $(wildcard $(SRAM_DIR)/lib/RM_IHPSG13_*_typ_1p20V_25C.lib)

# $(call macro_power,DESIGN_JSON,ACTIVITY_DIR,OUT,ARGS)
macro_power = python3 scripts/macro_power.py --design $(1) --trace $(2)/workload.vcd --log $(2)/workload.log \
  --window second --liberty $(MACRO_POWER_LIBS) --tsv $(3).tsv $(4) | tee $(3).txt; \
  grep -qx 'MACRO POWER PASS' $(3).txt

macro-power: $(ACTIVITY_DIR)/workload.vcd scripts/macro_power.py
	mkdir -p $(MACRO_POWER_DIR)
	$(call macro_power,$(DESIGN_JSON),$(ACTIVITY_DIR),$(MACRO_POWER_DIR)/second,--power-run $(POWER_RUN))

# RELEASE 1.4 GOAL ON COUNTED ENERGY
# Release 1.4's goal was set on the sign-off's figures of release 1.2's
# layout, whose macros and accesses are release 1.4's. On counted energy the
# goal grows by release 1.4's own correction, which needs only its trace. A
# sign-off run of release 1.4 (POWER_RUN_1_4) is compared when given.
MACRO_POWER_1_4 := build/release_1.4/macro_power
POWER_RUN_1_4 ?=

macro-power-goal: $(ACTIVITY_DIR)/workload.vcd scripts/macro_power.py
	$(MAKE) --no-print-directory RELEASE=1.4 build/release_1.4/activity/workload.vcd
	mkdir -p $(MACRO_POWER_1_4) $(MACRO_POWER_DIR)
	$(call macro_power,lowpower/design.json,build/release_1.4/activity,$(MACRO_POWER_1_4)/second,\
	  $(if $(POWER_RUN_1_4),--power-run $(POWER_RUN_1_4)))
	$(call macro_power,$(DESIGN_JSON),$(ACTIVITY_DIR),$(MACRO_POWER_DIR)/goal,--power-run $(POWER_RUN) \
	  --baseline $(MACRO_POWER_1_4)/second.tsv --goal-config $(SIGNOFF_CONFIG))

# BAD CASES
# One 1P macro at 10 ns over ten cycles (0 to 100 ns): five writes, four
# reads and one idle cycle, with MEN the OR of the two enables. Counted
# A_CLK energy is 5 x 10 + 4 x 8 = 82 pJ, or 0.820 mW. The duties are MEN
# 0.9, WEN 0.5 and REN 0.4, so the sign-off's estimate is
# 0.9 x 0.5 x 0.6 x 10 + 0.9 x 0.5 x 0.4 x 12 + 0.9 x 0.5 x 0.4 x 8 = 6.3 pJ
# a cycle, 0.630 mW, and the correction +0.190 mW. A trace without A_REN and
# a cell with an unreadable when must be refused.
MACRO_POWER_BAD := tests/cases/macro_power_bad
macro_power_case = python3 scripts/macro_power.py --macros $(MACRO_POWER_BAD)/macros.txt --log $(MACRO_POWER_BAD)/run.log \
  --window second --power-run $(MACRO_POWER_BAD) $(1) > $(MACRO_POWER_DIR)/bad/$(2).txt

macro-power-bad:
	mkdir -p $(MACRO_POWER_DIR)/bad
	@$(call macro_power_case,--trace $(MACRO_POWER_BAD)/trace.vcd --liberty $(MACRO_POWER_BAD)/cell.lib,good) \
	  || { cat $(MACRO_POWER_DIR)/bad/good.txt; echo "MACRO POWER FAIL: the good case was refused"; exit 1; }
	@grep -E '^u_core.u_unit.u_macro +RM_' $(MACRO_POWER_DIR)/bad/good.txt
	@grep -qE '^u_core.u_unit.u_macro +RM_IHPSG13_1P_TINY +0.700 +0.630 +\+0.070 +[0-9.]+ +0.820 +\+0.190$$' \
	  $(MACRO_POWER_DIR)/bad/good.txt \
	  || { echo "MACRO POWER FAIL: the good case differs from 0.630 mW estimated and 0.820 mW counted"; exit 1; }
	@for case in "trace_missing.vcd cell.lib no signal u_core.u_unit.u_macro.A_REN" \
	    "trace.vcd cell_bad_when.lib when \"A_MEN & ^A_WEN\": cannot read" \
	    "trace_unreadable.vcd cell.lib unreadable vector change"; do \
	  set -- $$case; trace=$$1; lib=$$2; shift 2; \
	  if $(call macro_power_case,--trace $(MACRO_POWER_BAD)/$$trace --liberty $(MACRO_POWER_BAD)/$$lib,case); then \
	    echo "MACRO POWER FAIL: $$trace with $$lib was passed"; exit 1; fi; \
	  tail -1 $(MACRO_POWER_DIR)/bad/case.txt; \
	  grep -qF "$$*" $(MACRO_POWER_DIR)/bad/case.txt \
	    || { echo "MACRO POWER FAIL: $$trace with $$lib was not refused for: $$*"; exit 1; }; done
	@echo "MACRO POWER PASS"
