include tools/tools.mk
include flow/sram.mk
include flow/backend.mk
ifeq ($(RELEASE),1.1)
include flow/release_1.1.mk
endif
ifeq ($(RELEASE),1.2)
include eco/release_1.2.mk
endif
ifeq ($(RELEASE),1.3)
include grade/release_1.3.mk
endif
ifeq ($(RELEASE),1.4)
include lowpower/release_1.4.mk
endif
ifeq ($(RELEASE),1.5)
include derivative/release_1.5.mk
endif
ifeq ($(RELEASE),1.6)
include revision3/release_1.6.mk
endif
ifeq ($(RELEASE),1.7)
include revision4/release_1.7.mk
endif

# DESIGN
DESIGN_TOP := edm_chip
DESIGN_JSON ?= design.json
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
FLOW_SDC := constraints/func.sdc
OUTLINE_LIMITS ?= signoff/edm_chip.limits.toml
CONSTRAINT_FILES := $(wildcard constraints/*.sdc constraints/*.tcl)
# Settings of the stages after placement are kept apart, so that a change to
# them restarts the flow from the clock tree and not from the floorplan.
BACKEND_SCRIPTS := $(addprefix flow/,modes.tcl figures.tcl cts_offset.tcl cts_repair.tcl grt_setup.tcl \
  grt_check.tcl report_stage.tcl eco.tcl hold_paths.tcl write_sdf.tcl handoff_views.tcl handoff_liberty.tcl \
  extract_signoff.tcl)
# Scripts of release 1.1 alone are left out of release 1.0's settings, so
# that 1.0's layout does not restart when they change.
RELEASE_1.1_SCRIPTS := flow/global_place_1.1.tcl flow/spare_cells.tcl
FLOW_SETTINGS := flow/config.mk flow/sram.mk $(filter-out $(BACKEND_SCRIPTS) $(RELEASE_1.1_SCRIPTS),$(wildcard flow/*.tcl))
ifeq ($(RELEASE),1.1)
FLOW_SETTINGS += flow/release_1.1.mk $(filter-out $(BACKEND_SCRIPTS),$(RELEASE_1.1_SCRIPTS))
endif
ifeq ($(RELEASE),1.3)
FLOW_SETTINGS += flow/release_1.1.mk $(filter-out $(BACKEND_SCRIPTS),$(RELEASE_1.1_SCRIPTS)) $(GRADE_SETTINGS)
endif
ifneq ($(filter $(RELEASE),1.4 1.6 1.7),)
FLOW_SETTINGS += flow/release_1.1.mk $(filter-out $(BACKEND_SCRIPTS),$(RELEASE_1.1_SCRIPTS)) $(LOWPOWER_SETTINGS)
endif
ifeq ($(RELEASE),1.5)
FLOW_SETTINGS += flow/release_1.1.mk $(filter-out $(BACKEND_SCRIPTS),$(RELEASE_1.1_SCRIPTS)) $(DERIVATIVE_SETTINGS)
endif

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SYNTH_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(SRAM_SLOW_LIBS)
SYNTH_LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(SRAM_LEFS)
EQUIV_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(SRAM_FAST_LIBS)
CHECK_LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef $(SRAM_LEFS)

# Pads and fillers never stand in for logic. Scan flops come in after the
# floorplan, and the remaining cells are barred by the platform.
SYNTH_DONT_USE_CELLS := sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_sdfrbp* sg13g2_sdfbbp* \
  sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates.
# $(call content_stamp,STAMP_FILE,INPUT_FILES)
define content_stamp
	@mkdir -p $(dir $(1))
	@{ echo $(2); cat $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# A later stage is also redone when one of its settings in flow/backend.mk
# changes, so the values of those variables go into its stamp.
# $(call stage_stamp,STAMP_FILE,INPUT_FILES,VARIABLES)
define stage_stamp
	@mkdir -p $(dir $(1))
	@{ echo $(2); cat $(2); $(foreach v,$(3),echo '$(v)=$($(v))';) } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: synth floorplan place early equivalence check-floorplan check-floorplan-bad outline-bad picture flow-stamps
.PHONY: cts grt route eco final gds handoff hold-paths
flow-stamps:

# SYNTHESIS
# The outline is computed from this synthesis' cell area, or from another's
# where a release keeps the released outline (OUTLINE_CELLS).
OUTLINE_CELLS ?= $(BUILD_DIR)/synth/cell_count.txt
OUTLINE_SCRIPT ?= flow/outline.tcl

$(BUILD_DIR)/synth/inputs.sha: flow-stamps
	$(call content_stamp,$@,$(DESIGN_FILES) $(CONSTRAINT_FILES) tools/synth.tcl $(OUTLINE_SCRIPT) $(OUTLINE_LIMITS) $(SYNTH_EXTRA_INPUTS))

$(BUILD_DIR)/synth/edm_chip.v: $(BUILD_DIR)/synth/inputs.sha
	@test -n "$(DESIGN_FILES)" || { echo "No design files: design.json is missing or empty."; exit 1; }
	$(call run_synthesis,$(BUILD_DIR)/synth)
	tclsh $(OUTLINE_SCRIPT) $(OUTLINE_CELLS) $(OUTLINE_LIMITS) > $(BUILD_DIR)/synth/outline.mk
	cat $(BUILD_DIR)/synth/cell_count.txt $(BUILD_DIR)/synth/outline.mk

synth: $(BUILD_DIR)/synth/edm_chip.v

# Release 1.2 takes release 1.1's final layout in place of the stages from
# the floorplan to the GDS.
ifneq ($(RELEASE),1.2)

# FLOORPLAN
$(BUILD_DIR)/floorplan/inputs.sha: flow-stamps $(BUILD_DIR)/synth/edm_chip.v
	$(call content_stamp,$@,$(BUILD_DIR)/synth/edm_chip.v $(BUILD_DIR)/synth/outline.mk $(CONSTRAINT_FILES) $(FLOW_SETTINGS))

# The layout's work folder starts empty, so every later stage is redone too.
$(BUILD_DIR)/floorplan/floorplan.def: $(BUILD_DIR)/floorplan/inputs.sha
	rm -rf $(BUILD_DIR)/orfs && mkdir -p $(LAYOUT_RESULTS)
	rm -f $(foreach stage,place cts grt route eco final,$(BUILD_DIR)/$(stage)/inputs.sha)
	cp $(BUILD_DIR)/synth/edm_chip.v $(LAYOUT_RESULTS)/1_2_yosys.v
	echo "source $(FLOW_SDC)" > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) do-1_synth do-floorplan
	$(call check_constraint_names,$(LAYOUT_LOGS)/1_synth.log)
	DB_IN=$(LAYOUT_RESULTS)/2_floorplan.odb DEF_OUT=$@ \
	  $(call run_layout_script,flow/write_def.tcl,$(BUILD_DIR)/floorplan/write_def.log)

floorplan: $(BUILD_DIR)/floorplan/floorplan.def

# PLACEMENT
# Tables that the placement stage writes for the checks.
PLACE_TABLES := scan_chains.tsv
ifneq ($(filter $(RELEASE),1.1 1.3 1.4 1.5 1.6 1.7),)
PLACE_TABLES += spare_cells.tsv
endif

$(BUILD_DIR)/place/inputs.sha: flow-stamps $(BUILD_DIR)/floorplan/floorplan.def
	$(call content_stamp,$@,$(BUILD_DIR)/floorplan/floorplan.def $(FLOW_SETTINGS))

$(BUILD_DIR)/place/placed.def: $(BUILD_DIR)/place/inputs.sha
	$(LAYOUT_MAKE) do-place
	cp $(addprefix $(LAYOUT_REPORTS)/,$(PLACE_TABLES)) $(BUILD_DIR)/place/
	DB_IN=$(LAYOUT_RESULTS)/3_place.odb DEF_OUT=$@ VERILOG_OUT=$(BUILD_DIR)/place/placed.v \
	  $(call run_layout_script,flow/write_def.tcl,$(BUILD_DIR)/place/write_def.log)
	DB_IN=$(LAYOUT_RESULTS)/3_place.odb SDC_IN=$(FLOW_SDC) REPORT_OUT=$(BUILD_DIR)/place/timing.txt \
	  SLOW_LIBS="$(SYNTH_LIB_FILES)" FAST_LIBS="$(FAST_LIB_FILES)" \
	  $(call run_layout_script,flow/report_timing.tcl,$(BUILD_DIR)/place/report_timing.log)
	cat $(BUILD_DIR)/place/timing.txt

place: $(BUILD_DIR)/place/placed.def

# CLOCK TREE
CTS_VARIABLES := FLOW_MODES SRAM_CLOCK_ADVANCE PRE_CTS_TCL SKIP_CTS_REPAIR_TIMING POST_CTS_TCL CTS_ARGS $(CTS_EXTRA_VARIABLES)
TIMING_SCRIPTS := flow/modes.tcl flow/figures.tcl $(CONSTRAINT_FILES)

$(BUILD_DIR)/cts/inputs.sha: flow-stamps $(BUILD_DIR)/place/placed.def
	$(call stage_stamp,$@,$(LAYOUT_RESULTS)/3_place.odb $(TIMING_SCRIPTS) flow/cts_offset.tcl flow/cts_repair.tcl $(CTS_EXTRA_INPUTS),$(CTS_VARIABLES))

$(BUILD_DIR)/cts/figures.txt: $(BUILD_DIR)/cts/inputs.sha
	$(LAYOUT_MAKE) do-cts
	cp $(LAYOUT_REPORTS)/figures_cts_paths.txt $(BUILD_DIR)/cts/paths.txt
	cp $(LAYOUT_RESULTS)/4_cts.odb $(BUILD_DIR)/cts/edm_chip.odb
	cp $(LAYOUT_REPORTS)/figures_cts.txt $@
	cat $@

cts: $(BUILD_DIR)/cts/figures.txt

# GLOBAL ROUTE
GRT_VARIABLES := FLOW_MODES PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL GLOBAL_ROUTE_ARGS MAX_REPAIR_ANTENNAS_ITER_GRT $(GRT_EXTRA_VARIABLES)

$(BUILD_DIR)/grt/inputs.sha: flow-stamps $(BUILD_DIR)/cts/figures.txt
	$(call stage_stamp,$@,$(LAYOUT_RESULTS)/4_cts.odb $(TIMING_SCRIPTS) flow/grt_setup.tcl flow/grt_check.tcl $(GRT_EXTRA_INPUTS),$(GRT_VARIABLES))

$(BUILD_DIR)/grt/figures.txt: $(BUILD_DIR)/grt/inputs.sha
	$(LAYOUT_MAKE) do-grt
	cp $(LAYOUT_REPORTS)/figures_grt_paths.txt $(BUILD_DIR)/grt/paths.txt
	cp $(LAYOUT_RESULTS)/5_1_grt.odb $(BUILD_DIR)/grt/edm_chip.odb
	{ cat $(LAYOUT_REPORTS)/figures_grt.txt; $(call global_route_overflow,$(LAYOUT_LOGS)/5_1_grt.log); } > $@
	cat $@

grt: $(BUILD_DIR)/grt/figures.txt

# DETAILED ROUTE
# Detailed routing starts only from a global route without overflow and
# with setup nearly met. Fillers go in after it.
ROUTE_VARIABLES := DETAILED_ROUTE_END_ITERATION MAX_REPAIR_ANTENNAS_ITER_DRT FILL_CELLS
STAGE_REPORT_ENV = SLOW_LIB_FILES="$(SYNTH_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR)

$(BUILD_DIR)/route/inputs.sha: flow-stamps $(BUILD_DIR)/grt/figures.txt
	$(call stage_stamp,$@,$(LAYOUT_RESULTS)/5_1_grt.odb flow/report_stage.tcl $(TIMING_SCRIPTS),$(ROUTE_VARIABLES))

$(BUILD_DIR)/route/figures.txt: $(BUILD_DIR)/route/inputs.sha
	awk -v floor=$(GRT_SETUP_FLOOR) '$$1 == "overflow" && $$2 > 0 { bad = 1; print "Global route overflows." } \
	  $$1 == "setup_wns_ns" && $$2 < floor { bad = 1; print "Setup misses by more than", -floor, "ns at global route." } \
	  END { exit bad }' $(BUILD_DIR)/grt/figures.txt
	$(LAYOUT_MAKE) NUM_CORES=$(ROUTE_THREADS) do-5_2_route do-5_3_fillcell
	cp $(LAYOUT_RESULTS)/5_3_fillcell.odb $(BUILD_DIR)/route/edm_chip.odb
	$(STAGE_REPORT_ENV) DB_IN=$(BUILD_DIR)/route/edm_chip.odb PARASITICS=extracted FIGURES_OUT=$(BUILD_DIR)/route/figures.new \
	  $(call run_layout_script,flow/report_stage.tcl,$(BUILD_DIR)/route/report_stage.log)
	mv $(BUILD_DIR)/route/figures_paths.txt $(BUILD_DIR)/route/paths.txt
	{ cat $(BUILD_DIR)/route/figures.new; $(call detailed_route_markers,$(LAYOUT_REPORTS)/5_route_drc.rpt); } > $@
	rm $(BUILD_DIR)/route/figures.new
	cat $@

route: $(BUILD_DIR)/route/figures.txt

# ECO
# The last violations are repaired on the routed database, with extracted
# wires. With nothing to repair the database passes through unchanged.
ECO_VARIABLES := FLOW_MODES ECO_SETUP_MARGIN ECO_HOLD_MARGIN FILL_CELLS ECO_PARASITICS ECO_CUT_RESISTANCE ECO_CAP_SCALE $(ECO_EXTRA_VARIABLES)

$(BUILD_DIR)/eco/inputs.sha: flow-stamps $(BUILD_DIR)/route/figures.txt
	$(call stage_stamp,$@,$(LAYOUT_RESULTS)/5_3_fillcell.odb flow/eco.tcl flow/report_stage.tcl $(TIMING_SCRIPTS) $(ECO_EXTRA_INPUTS),$(ECO_VARIABLES))

# A release may prepare edits of its own (ECO_PREPARE) for the ECO's script
# to make (ECO_EDIT_TCL).
$(BUILD_DIR)/eco/figures.txt: $(BUILD_DIR)/eco/inputs.sha
	rm -f $(BUILD_DIR)/eco/markers.rpt
	$(ECO_PREPARE)
	$(STAGE_REPORT_ENV) $(ECO_EDIT_ENV) DB_IN=$(LAYOUT_RESULTS)/5_3_fillcell.odb DB_OUT=$(LAYOUT_RESULTS)/5_route.odb PARASITICS=extracted \
	  FIGURES_OUT=$(BUILD_DIR)/eco/before.txt ECO_AFTER=$(BUILD_DIR)/eco/after.txt ECO_MARKERS=$(BUILD_DIR)/eco/markers.rpt \
	  $(call run_layout_script,flow/eco.tcl,$(BUILD_DIR)/eco/eco.log)
	cp $(LAYOUT_RESULTS)/5_1_grt.sdc $(LAYOUT_RESULTS)/5_route.sdc
	cp $(LAYOUT_RESULTS)/5_route.odb $(BUILD_DIR)/eco/edm_chip.odb
	grep FLW-0970 $(BUILD_DIR)/eco/eco.log
	{ cat $(BUILD_DIR)/eco/after.txt; if [ -f $(BUILD_DIR)/eco/markers.rpt ]; then $(call detailed_route_markers,$(BUILD_DIR)/eco/markers.rpt); \
	  else grep drc_markers $(BUILD_DIR)/route/figures.txt; fi; } > $@
	cat $@

eco: $(BUILD_DIR)/eco/figures.txt

# FINAL
# The database, DEF and netlist that sign-off reads. The final report is
# given no extraction rules, because it would extract the nets between pads
# and bond pads, which the extractor refuses as open. The figures on
# extracted wires come from the ECO stage.
$(BUILD_DIR)/final/inputs.sha: flow-stamps $(BUILD_DIR)/eco/figures.txt
	$(call stage_stamp,$@,$(LAYOUT_RESULTS)/5_route.odb,PWR_NETS_VOLTAGES GND_NETS_VOLTAGES)

$(BUILD_DIR)/final/edm_chip.def: $(BUILD_DIR)/final/inputs.sha
	$(LAYOUT_MAKE) RCX_RULES= do-finish
	cp $(LAYOUT_RESULTS)/6_final.odb $(BUILD_DIR)/final/edm_chip.odb
	cp $(LAYOUT_RESULTS)/6_final.v $(BUILD_DIR)/final/edm_chip.v
	cp $(LAYOUT_RESULTS)/6_final.def $@

$(BUILD_DIR)/final/edm_chip.v $(BUILD_DIR)/final/edm_chip.odb: $(BUILD_DIR)/final/edm_chip.def ;

final: $(BUILD_DIR)/final/edm_chip.def
endif

# HOLD PATHS
# The ten worst hold paths of the final layout at the fast corner in the
# functional and shift modes, one endpoint a line, for the run records.
$(BUILD_DIR)/final/hold_paths_fast.tsv: $(BUILD_DIR)/final/edm_chip.def $(BUILD_DIR)/place/scan_chains.tsv flow/hold_paths.tcl $(CONSTRAINT_FILES)
	PLATFORM_DIR=$(PLATFORM_DIR) CORNER=fast CORNER_LIB_FILES="$(FAST_LIB_FILES)" DB_IN=$(BUILD_DIR)/final/edm_chip.odb \
	  HOLD_MODES="func shift" HOLD_PATH_COUNT=10 CHAIN_TABLE=$(BUILD_DIR)/place/scan_chains.tsv REPORT_OUT=$@ \
	  $(call run_layout_script,flow/hold_paths.tcl,$(BUILD_DIR)/final/hold_paths.log)
	column -t -s $$'\t' $@ | cut -c 1-160

hold-paths: $(BUILD_DIR)/final/hold_paths_fast.tsv

# GDS
# Streamed from the final DEF with the cells', pads' and macros' layouts and
# the kit's seal ring around the die, then filled to the density rules.
KLAYOUT_PDK := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
FILL_THREADS := 8

# The seal ring cell takes its width along y and its height along x, so the
# die's outline is handed over crosswise.
SEAL_OUTLINE ?= $(BUILD_DIR)/synth/outline.mk

$(BUILD_DIR)/gds/sealring.gds: $(SEAL_OUTLINE)
	mkdir -p $(BUILD_DIR)/gds
	$(KLAYOUT_PDK) klayout -n sg13g2 -zz -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
	  $$(awk '/DIE_AREA/ { print "-rd width=" $$7, "-rd height=" $$6 }' $<) -rd output=$@ > $(BUILD_DIR)/gds/sealring.log 2>&1

$(BUILD_DIR)/gds/merged.gds: $(BUILD_DIR)/final/edm_chip.def $(BUILD_DIR)/gds/sealring.gds
	$(LAYOUT_MAKE) SEAL_GDS=$(abspath $(BUILD_DIR)/gds/sealring.gds) do-gds
	cp $(LAYOUT_RESULTS)/6_final.gds $@

$(BUILD_DIR)/final/edm_chip.gds: $(BUILD_DIR)/gds/merged.gds flow/fill.drc
	klayout -b -r flow/fill.drc -rd input=$< -rd output=$@ -rd threads=$(FILL_THREADS) > $(BUILD_DIR)/gds/fill.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/gds/fill.log; exit 1; }

gds: $(BUILD_DIR)/final/edm_chip.gds

# HAND-OFF VIEWS
include flow/handoff.mk

# PICTURE
PICTURE_LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(CHECK_LEF_FILES)

$(BUILD_DIR)/place/placed.png: $(BUILD_DIR)/place/placed.def
	PICTURE_LEFS="$(PICTURE_LEF_FILES)" PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_RESOLUTION=3 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(BUILD_DIR)/place/picture.log 2>&1

$(BUILD_DIR)/final/edm_chip.png: $(BUILD_DIR)/final/edm_chip.def
	PICTURE_LEFS="$(PICTURE_LEF_FILES)" PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_RESOLUTION=6 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(BUILD_DIR)/final/picture.log 2>&1

# Release 1.2 has no placement of its own.
PICTURES := $(BUILD_DIR)/final/edm_chip.png
ifneq ($(RELEASE),1.2)
PICTURES += $(BUILD_DIR)/place/placed.png
endif

picture: $(PICTURES)

# SIGNOFF AND CHECKS
early: $(BUILD_DIR)/place/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place/placed.def

equivalence: $(BUILD_DIR)/place/placed.def
	$(call run_equivalence,$(BUILD_DIR)/place/placed.v,$(shell realpath $(BUILD_DIR))/equivalence)

check-floorplan: $(BUILD_DIR)/place/placed.def
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/place/placed.def --chains $(BUILD_DIR)/place/scan_chains.tsv \
	  --config flow/config.mk --outline $(BUILD_DIR)/synth/outline.mk --cells $(BUILD_DIR)/synth/cell_count.txt \
	  --lef $(CHECK_LEF_FILES)

# The outline script must refuse a die over the frozen outline's goal.
outline-bad: $(BUILD_DIR)/synth/edm_chip.v
	@if tclsh flow/outline.tcl $(BUILD_DIR)/synth/cell_count.txt tests/cases/outline_over_goal/limits.toml > /dev/null; then \
	  echo "The outline script passed a die over its goal."; exit 1; \
	else echo "The outline script refused the die over its goal, as it must."; fi

# The bad case must be refused, so this target fails if the check passes it.
BAD_CASE := tests/cases/floorplan_bad
check-floorplan-bad:
	@if python3 scripts/check_floorplan.py --def $(BAD_CASE)/placed.def --chains $(BAD_CASE)/scan_chains.tsv \
	  --config $(BAD_CASE)/config.mk --outline $(BAD_CASE)/outline.mk --cells $(BAD_CASE)/cell_count.txt \
	  --lef $(CHECK_LEF_FILES); then echo "The floorplan check passed a bad floorplan."; exit 1; \
	else echo "The floorplan check refused the bad floorplan, as it must."; fi

# RELEASE 1.2
ifeq ($(RELEASE),1.2)
include eco/eco.mk
endif

# RELEASES 1.3 TO 1.7
ifneq ($(filter $(RELEASE),1.3 1.4 1.5 1.6 1.7),)
include flow/release_sources.mk
endif
ifeq ($(RELEASE),1.3)
include grade/grade.mk
endif
ifeq ($(RELEASE),1.4)
include lowpower/lowpower.mk
endif
ifeq ($(RELEASE),1.5)
include derivative/derivative.mk
endif
ifeq ($(RELEASE),1.6)
include revision3/revision3.mk
endif
ifeq ($(RELEASE),1.7)
include revision4/revision4.mk
endif
