# RELEASE 1.5 STAGES
# Release 1.4's power windows, unit tables, activity and port trace serve
# release 1.5 too, and its own bench checks follow them.
include lowpower/lowpower.mk
include derivative/bench.mk
include derivative/macro_power.mk

# OUTLINE OVER ITS GOAL
# A die area goal that leaves too narrow a core for the starting
# utilization's tolerance must be refused.
.PHONY: derivative-outline-bad
derivative-outline-bad: $(BUILD_DIR)/synth/edm_chip.v
	@if tclsh $(OUTLINE_SCRIPT) $(BUILD_DIR)/synth/cell_count.txt tests/cases/derivative_outline_over_goal/limits.toml \
	  > /dev/null; then echo "The outline script passed a core over its utilization tolerance."; exit 1; \
	else echo "The outline script refused the core over its utilization tolerance, as it must."; fi

# Revision 0x03's run on the single-port RTL of revision 0x02, and revision
# 0x04's on that of revision 0x03
include flow/revision_bench.mk
$(eval $(call revision_bench_check,revision-0x03-bad,revision_0x03_before,derivative/revision_0x03_rtl.patch revision4/revision_0x04_rtl.patch,revision3,pairs bist,,the RTL before the revision))
$(eval $(call revision_bench_check,revision-0x04-bad,revision_0x04_before,revision4/revision_0x04_rtl.patch,revision4,input1 input2 three undershoot,,the RTL before the revision))
include revision4/window_check.mk

.PHONY: macro-check macro-check-bad bond-pads bond-pads-check bond-pads-check-bad

# SEVEN MACROS
# The final layout holds exactly the listed macros, by instance and master.
# Release 1.0's final layout, with its nine, must fail the same comparison.
MACRO_LIST := derivative/macros.txt
list_macros = awk '/^COMPONENTS/,/^END COMPONENTS/' $(1) | awk '$$3 ~ /^RM_IHPSG13_/ { print $$2, $$3 }' | sort

macro-check: $(BUILD_DIR)/final/edm_chip.def
	$(call list_macros,$<) | diff - $(MACRO_LIST)
	@echo "The final layout holds the $$(wc -l < $(MACRO_LIST)) macros of $(MACRO_LIST)."

macro-check-bad: build/final/edm_chip.def
	@if $(call list_macros,$<) | diff -q - $(MACRO_LIST) > /dev/null; then \
	  echo "The macro check passed release 1.0's nine macros."; exit 1; \
	else echo "The macro check refused release 1.0's nine macros, as it must."; fi

# BOND PADS
# The integration notes carry the bond pad table of the final layout. The
# table made from the final DEF must equal the committed one below its
# first line, which names the run, and release 1.0's must not.
BOND_PADS_DOC := doc/bond_pads_1_5.rst

bond-pads: $(BUILD_DIR)/final/edm_chip.def
	python3 scripts/bond_pads.py --def $< --source "$(BOND_PADS_SOURCE)" > $(BUILD_DIR)/final/bond_pads.rst
	cat $(BUILD_DIR)/final/bond_pads.rst

bond-pads-check: $(BUILD_DIR)/final/edm_chip.def
	python3 scripts/bond_pads.py --def $< --source check | tail -n +2 > $(BUILD_DIR)/final/bond_pads_check.rst
	tail -n +2 $(BOND_PADS_DOC) | diff - $(BUILD_DIR)/final/bond_pads_check.rst
	@echo "$(BOND_PADS_DOC) equals the table of the final layout."

bond-pads-check-bad: build/final/edm_chip.def
	@python3 scripts/bond_pads.py --def $< --source check | tail -n +2 > $(BUILD_DIR)/final/bond_pads_bad.rst
	@if tail -n +2 $(BOND_PADS_DOC) | diff -q - $(BUILD_DIR)/final/bond_pads_bad.rst > /dev/null; then \
	  echo "The bond pad check passed release 1.0's table."; exit 1; \
	else echo "The bond pad check refused release 1.0's table, as it must."; fi
