# INPUTS
# The final layout, its figures and the chain table. Each can be set on the
# command line, for example to judge a copy of the layout.
CHECKS_BUILD ?= $(BUILD_DIR)/checks
CHECKS_DEF ?= $(BUILD_DIR)/final/edm_chip.def
CHECKS_NETLIST ?= $(BUILD_DIR)/final/edm_chip.v
CHECKS_FIGURES ?= $(BUILD_DIR)/eco/figures.txt
CHECKS_CHAINS ?= $(BUILD_DIR)/place/scan_chains.tsv
CHECKS_OUTLINE ?= $(BUILD_DIR)/synth/outline.mk
CHECKS_CELLS ?= $(BUILD_DIR)/synth/cell_count.txt

.PHONY: own-checks own-checks-bad ir-shift ir-shift-bad check-targets check-targets-bad

own-checks: ir-shift check-targets
own-checks-bad: ir-shift-bad check-targets-bad

# SHIFT ACTIVITY
# The chains are filled with random bits for as many rounds as the longest
# chain has registers, and the window that follows is dumped. The folder
# name gives the scan clock period.
SHIFT_PERIOD_NS := 40
SHIFT_WINDOW_ROUNDS := 256

$(CHECKS_BUILD)/shift_%ns/shift.vcd: $(CHECKS_NETLIST) $(CHECKS_CHAINS) sim/shift_power_tb.sv scripts/checks.mk
	mkdir -p $(dir $@)
	fill=$$(awk 'NR > 1 { count[$$1]++ } END { for (c in count) if (count[c] > most) most = count[c]; print most + 4 }' \
	  $(CHECKS_CHAINS)); \
	$(call simulate,shift_power_tb,$(KIT_MODELS) $(CHECKS_NETLIST) sim/shift_power_tb.sv,+fill_rounds=$$fill \
	  +window_rounds=$(SHIFT_WINDOW_ROUNDS) +scan_period_ns=$* +dump=$@,$(dir $@)sim.log) \
	  || { tail -20 $(dir $@)sim.log; exit 1; }
	grep 'SHIFT WINDOW' $(dir $@)sim.log

# SHIFT-MODE IR DROP
IR_LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(CHECK_LEF_FILES)

# $(call ir_shift,VCD,FEED_PADS,NAME) writes $(CHECKS_BUILD)/NAME.txt.
define ir_shift
	rm -f $(CHECKS_BUILD)/$(3).txt
	mkdir -p $(CHECKS_BUILD)/$(3)
	TYP_LIB_FILES="$(TYP_LIB_FILES)" IR_LEF_FILES="$(IR_LEF_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  DEF_IN=$(CHECKS_DEF) VCD_IN=$(1) IR_FEED_PADS=$(2) IR_WORK=$(CHECKS_BUILD)/$(3) IR_OUT=$(CHECKS_BUILD)/$(3).txt \
	  $(call run_layout_script,scripts/ir_shift.tcl,$(CHECKS_BUILD)/$(3)/ir_shift.log)
endef

# Private, so that a layout rebuilt on the way keeps its own thread count.
ir-shift ir-shift-bad: private TOOL_THREADS = 4

ir-shift: $(CHECKS_BUILD)/shift_$(SHIFT_PERIOD_NS)ns/shift.vcd $(CHECKS_DEF)
	$(call ir_shift,$<,6,ir_shift)
	cat $(CHECKS_BUILD)/ir_shift.txt
	grep -qx 'IR SHIFT PASS' $(CHECKS_BUILD)/ir_shift.txt

# Each rail fed at a single pad while the scan clock runs at the core clock
# rate. Either alone stays under the limit on this grid.
IR_BAD := tests/cases/ir_shift_bad
IR_BAD_PERIOD_NS = $(strip $(file < $(IR_BAD)/scan_period_ns.txt))
IR_BAD_FEED_PADS = $(strip $(file < $(IR_BAD)/feed_pads.txt))

ir-shift-bad: $(CHECKS_BUILD)/shift_$(IR_BAD_PERIOD_NS)ns/shift.vcd $(CHECKS_DEF)
	$(call ir_shift,$<,$(IR_BAD_FEED_PADS),ir_shift_bad)
	@cat $(CHECKS_BUILD)/ir_shift_bad.txt
	@if grep -qx 'IR SHIFT FAIL' $(CHECKS_BUILD)/ir_shift_bad.txt; then \
	  echo "The IR check refused the fast shift fed at one pad, as it must."; \
	else echo "The IR check passed the fast shift fed at one pad."; exit 1; fi

# TARGETS ON THE FINAL LAYOUT
# Insertion, hold-buffer area, utilization, chain balance and group share.
TARGETS_BAD := tests/cases/targets_bad
TARGETS_MISSED := insertion hold_area start_utilization chain_balance group_share

check-targets: $(CHECKS_DEF) $(CHECKS_FIGURES) $(CHECKS_CHAINS)
	mkdir -p $(CHECKS_BUILD)
	python3 scripts/check_targets.py --figures $(CHECKS_FIGURES) --def $(CHECKS_DEF) --chains $(CHECKS_CHAINS) \
	  --outline $(CHECKS_OUTLINE) --cells $(CHECKS_CELLS) --lef $(CHECK_LEF_FILES) \
	  | tee $(CHECKS_BUILD)/targets.txt
	grep -qx 'TARGETS PASS' $(CHECKS_BUILD)/targets.txt

# Every target must be missed on the bad case, each on its own row.
check-targets-bad:
	mkdir -p $(CHECKS_BUILD)
	@if python3 scripts/check_targets.py --figures $(TARGETS_BAD)/figures.txt --def $(TARGETS_BAD)/final.def \
	  --chains $(TARGETS_BAD)/scan_chains.tsv --outline $(TARGETS_BAD)/outline.mk --cells $(TARGETS_BAD)/cell_count.txt \
	  --lef $(CHECK_LEF_FILES) > $(CHECKS_BUILD)/targets_bad.txt; then \
	  cat $(CHECKS_BUILD)/targets_bad.txt; echo "The target check passed the bad case."; exit 1; fi
	@cat $(CHECKS_BUILD)/targets_bad.txt
	@for target in $(TARGETS_MISSED); do \
	  grep -Eq "^$$target .* FAIL " $(CHECKS_BUILD)/targets_bad.txt \
	    || { echo "The target check did not refuse $$target."; exit 1; }; done
	@echo "The target check refused every target of the bad case, as it must."

# IR DROP MAPS
# Pictures of the sign-off's functional drop and of the shift-mode drop, from
# the pin voltages that each analysis writes. Both rails are read at the
# typical corner's 1.2 V.
IR_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/$(SIGNOFF_NAME)/ir
IR_SHIFT_DIR ?= $(BUILD_DIR)/checks/ir_shift
IR_MAPS_BUILD ?= $(BUILD_DIR)/ir_maps
IR_SUPPLY_V := 1.2
IR_MAP_BAD := tests/cases/ir_map_bad

.PHONY: ir-maps ir-maps-bad

ir-maps:
	mkdir -p $(IR_MAPS_BUILD)
	python3 scripts/ir_map.py --title "Functional static IR drop, sign-off, $(IR_SUPPLY_V) V" \
	  --rail VDD $(IR_SUPPLY_V) $(IR_SIGNOFF_DIR)/VDD.voltage.csv --rail VSS 0 $(IR_SIGNOFF_DIR)/VSS.voltage.csv \
	  --out $(IR_MAPS_BUILD)/ir_func.png
	python3 scripts/ir_map.py --title "Shift-mode static IR drop, random fill, $(IR_SUPPLY_V) V" \
	  --rail VDD $(IR_SUPPLY_V) $(IR_SHIFT_DIR)/VDD.voltage.csv --rail VSS 0 $(IR_SHIFT_DIR)/VSS.voltage.csv \
	  --out $(IR_MAPS_BUILD)/ir_shift.png

# A file cut off inside a row, and an empty one. Each must be refused.
ir-maps-bad:
	mkdir -p $(IR_MAPS_BUILD)
	@for csv in $(IR_MAP_BAD)/truncated.csv $(IR_MAP_BAD)/empty.csv; do \
	  if python3 scripts/ir_map.py --rail VDD $(IR_SUPPLY_V) $$csv --out $(IR_MAPS_BUILD)/bad.png \
	      2> $(IR_MAPS_BUILD)/bad.txt; then \
	    echo "The IR map took $$csv."; exit 1; fi; \
	  cat $(IR_MAPS_BUILD)/bad.txt; \
	  grep -q '^IR MAP FAIL: ' $(IR_MAPS_BUILD)/bad.txt || { echo "The IR map failed on $$csv without refusing it."; exit 1; }; \
	done
	@echo "The IR map refused the cut and the empty file, as it must."

# STRICTER ANTENNA RULES
# The kit's antenna deck takes a gate as protected by any diode on its net,
# even one that only a higher metal joins, although that diode protects
# nothing while the lower layers are etched. The copy made here counts, on
# each layer, only a diode already joined at or below that layer. It also
# reports gates from a quarter of the limit up, so that the worst ratios can be
# recorded, and the report script judges them against the limit itself. It is
# generated at run time from the kit's deck and never kept.
ANTENNA_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS := 4
ANTENNA_BUILD ?= $(BUILD_DIR)/antenna
ANTENNA_GDS ?= $(BUILD_DIR)/final/edm_chip.gds
ANTENNA_LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(CHECK_LEF_FILES)

.PHONY: antenna-strict antenna-strict-bad

$(ANTENNA_BUILD)/strict.drc: $(ANTENNA_RULES)/antenna.drc scripts/checks.mk
	mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e 's/>= #{ant_\([bd]\)_ratio})/>= #{ant_\1_ratio * 0.25})/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_RULES)'|" $< > $@.new
	test $$(diff $< $@.new | grep -c '^>') -eq 6 || { echo "The kit's antenna deck did not take the six edits."; exit 1; }
	mv $@.new $@

# $(call antenna_strict,GDS,DEF,NAME) writes $(ANTENNA_BUILD)/NAME.txt. The
# deck takes the report's path from the layout's folder, so both are absolute.
define antenna_strict
	mkdir -p $(ANTENNA_BUILD)
	rm -f $(ANTENNA_BUILD)/$(3).lyrdb $(ANTENNA_BUILD)/$(3).txt
	klayout -b -r $(ANTENNA_BUILD)/strict.drc -rd input=$(abspath $(1)) -rd topcell=edm_chip -rd threads=$(ANTENNA_THREADS) \
	  -rd report=$(abspath $(ANTENNA_BUILD)/$(3).lyrdb) > $(ANTENNA_BUILD)/$(3).log 2>&1 || { tail -20 $(ANTENNA_BUILD)/$(3).log; exit 1; }
	python3 scripts/antenna_report.py --lyrdb $(ANTENNA_BUILD)/$(3).lyrdb --def $(2) --lef $(ANTENNA_LEF_FILES) \
	  --table $(ANTENNA_BUILD)/$(3).tsv > $(ANTENNA_BUILD)/$(3).txt || true
	cat $(ANTENNA_BUILD)/$(3).txt
endef

# The whole GDS takes about 45 minutes, most of it on one thread.
$(ANTENNA_BUILD)/strict.txt: $(ANTENNA_GDS) $(BUILD_DIR)/final/edm_chip.def $(ANTENNA_BUILD)/strict.drc scripts/antenna_report.py
	$(call antenna_strict,$(ANTENNA_GDS),$(BUILD_DIR)/final/edm_chip.def,strict)

antenna-strict: $(ANTENNA_BUILD)/strict.txt
	grep -qx 'ANTENNA PASS' $<

# An inverter whose input runs on a long Metal2 wire, from the kit's cell
# layouts, with and without the kit's diode on that wire. The deck and the
# report must pass the first and refuse the second at the inverter's input.
# The case is drawn with KLayout's Python module.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
ANTENNA_CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

antenna-strict-bad: $(ANTENNA_BUILD)/strict.drc
	mkdir -p $(ANTENNA_BUILD)
	$(KLAYOUT_PYTHON) scripts/antenna_case.py --cells $(ANTENNA_CELL_GDS) --diode \
	  --out $(ANTENNA_BUILD)/diode_kept.gds --def-out $(ANTENNA_BUILD)/diode_kept.def
	$(KLAYOUT_PYTHON) scripts/antenna_case.py --cells $(ANTENNA_CELL_GDS) \
	  --out $(ANTENNA_BUILD)/diode_removed.gds --def-out $(ANTENNA_BUILD)/diode_removed.def
	$(call antenna_strict,$(ANTENNA_BUILD)/diode_kept.gds,$(ANTENNA_BUILD)/diode_kept.def,diode_kept)
	grep -qx 'ANTENNA PASS' $(ANTENNA_BUILD)/diode_kept.txt
	$(call antenna_strict,$(ANTENNA_BUILD)/diode_removed.gds,$(ANTENNA_BUILD)/diode_removed.def,diode_removed)
	@if grep -qx 'ANTENNA FAIL' $(ANTENNA_BUILD)/diode_removed.txt \
	    && grep -q '^violation: u_inverter/A ' $(ANTENNA_BUILD)/diode_removed.txt; then \
	  echo "The antenna check refused the input without its diode, as it must."; \
	else echo "The antenna check did not refuse the input without its diode."; exit 1; fi

# SPARE CELLS
# Release 1.1: every spare tied within its cluster, its output open, and in
# the place where the placement put it.
SPARE_TABLE := $(BUILD_DIR)/place/spare_cells.tsv
SPARES_BAD ?= tests/cases/spares_bad
SPARE_CHECK_ARGS = --spares $(SPARE_TABLE) --chains $(CHECKS_CHAINS) --outline $(CHECKS_OUTLINE) \
  --cells $(CHECKS_CELLS) --lef $(CHECK_LEF_FILES) $(SPARE_PATCH_ARGS)

.PHONY: spare-check spare-check-bad

spare-check: $(CHECKS_DEF)
	mkdir -p $(CHECKS_BUILD)
	python3 scripts/check_spares.py --def $(CHECKS_DEF) $(SPARE_CHECK_ARGS) | tee $(CHECKS_BUILD)/spares.txt
	grep -qx 'SPARES PASS' $(CHECKS_BUILD)/spares.txt

# Each row of the bad case edits a copy of the final DEF once, and the check
# must refuse each copy for the fault that the row names.
spare-check-bad: $(CHECKS_DEF)
	mkdir -p $(CHECKS_BUILD)/spares_bad
	@rows=$$(grep -vc '^#' $(SPARES_BAD)/edits.tsv); \
	for row in $$(seq 1 $$((rows - 1))); do \
	  python3 scripts/edit_def.py --def $(CHECKS_DEF) --chains $(CHECKS_CHAINS) --edits $(SPARES_BAD)/edits.tsv \
	    --row $$row --out $(CHECKS_BUILD)/spares_bad/edited.def > $(CHECKS_BUILD)/spares_bad/edit_$$row.txt || exit 1; \
	  if python3 scripts/check_spares.py --def $(CHECKS_BUILD)/spares_bad/edited.def $(SPARE_CHECK_ARGS) \
	      > $(CHECKS_BUILD)/spares_bad/check_$$row.txt; then \
	    echo "The spare check passed bad row $$row."; exit 1; fi; \
	  expect="$$(sed -n 's/^expect: //p' $(CHECKS_BUILD)/spares_bad/edit_$$row.txt)"; \
	  test -n "$$expect" && grep -F "$$expect" $(CHECKS_BUILD)/spares_bad/check_$$row.txt \
	    || { echo "The spare check refused bad row $$row for another reason."; exit 1; }; \
	done; echo "The spare check refused every bad row, as it must."

# TOPMETAL2 BESIDE WIDE LINES
# The sign-off runs this deck beside the kit's, since the kit's main deck
# leaves out its recommended rules. Here it runs on any release's GDS, and on
# a drawn case whose pairs it must and must not mark.
TOPMETAL2_DECK := signoff/rules/topmetal2_wide.drc
TOPMETAL2_CASE := tests/cases/topmetal2_wide

.PHONY: topmetal2-wide topmetal2-wide-bad

# $(call topmetal2_wide,GDS,NAME) writes the markers to $(CHECKS_BUILD)/NAME.txt.
define topmetal2_wide
	mkdir -p $(CHECKS_BUILD)
	rm -f $(CHECKS_BUILD)/$(2).lyrdb $(CHECKS_BUILD)/$(2).txt
	klayout -b -r $(TOPMETAL2_DECK) -rd input=$(abspath $(1)) -rd top_cell=edm_chip \
	  -rd report=$(abspath $(CHECKS_BUILD)/$(2).lyrdb) > $(CHECKS_BUILD)/$(2).log 2>&1 || { tail -20 $(CHECKS_BUILD)/$(2).log; exit 1; }
	python3 scripts/lyrdb_markers.py $(CHECKS_BUILD)/$(2).lyrdb > $(CHECKS_BUILD)/$(2).txt
endef

topmetal2-wide: $(BUILD_DIR)/final/edm_chip.gds
	$(call topmetal2_wide,$<,topmetal2_wide)
	@if [ -s $(CHECKS_BUILD)/topmetal2_wide.txt ]; then cat $(CHECKS_BUILD)/topmetal2_wide.txt; \
	  echo "TM2.bR: $$(wc -l < $(CHECKS_BUILD)/topmetal2_wide.txt) markers in $<"; exit 1; \
	else echo "TM2.bR: no marker in $<"; fi

topmetal2-wide-bad:
	mkdir -p $(CHECKS_BUILD)
	$(KLAYOUT_PYTHON) $(TOPMETAL2_CASE)/draw.py --out $(CHECKS_BUILD)/topmetal2_case.gds
	$(call topmetal2_wide,$(CHECKS_BUILD)/topmetal2_case.gds,topmetal2_case)
	@if diff $(TOPMETAL2_CASE)/expected.txt $(CHECKS_BUILD)/topmetal2_case.txt; then \
	  echo "The TM2.bR deck marked the three bad pairs of the drawn case and no other, as it must."; \
	else echo "The TM2.bR deck did not mark the drawn case as expected."; exit 1; fi
