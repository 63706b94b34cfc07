# HAND-OFF VIEWS
# The hand-off folder holds the views and their manifest only. Logs, stamps
# and the cell table go to a folder of their own.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_RUN := $(BUILD_DIR)/handoff_run

# file:kind:corner or mode
HANDOFF_VIEWS := \
  edm_chip.gds:gds:all \
  edm_chip_lvs.v:lvs_netlist:all \
  edm_chip_sim.v:sim_netlist:all \
  edm_chip.lef:lef:all \
  edm_chip_slow.lib:liberty:slow edm_chip_typ.lib:liberty:typ edm_chip_fast.lib:liberty:fast \
  edm_chip.spef:spef:nominal \
  edm_chip_slow.sdf:sdf:slow edm_chip_fast.sdf:sdf:fast \
  $(foreach mode,$(FLOW_MODES),edm_chip_$(mode).sdc:sdc:$(mode))
HANDOFF_FILES := $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/$(firstword $(subst :, ,$(view))))

# Tracked changes to these paths mark the manifest's commit as modified.
HANDOFF_SOURCES := Makefile design.json rtl constraints flow tools scripts sim

.PHONY: handoff handoff-manifest-bad

# LAYOUT
$(HANDOFF_DIR)/edm_chip.gds: $(BUILD_DIR)/final/edm_chip.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# ABSTRACT, CONSTRAINTS, PARASITICS AND NETLISTS
HANDOFF_ENV = SLOW_LIB_FILES="$(SYNTH_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) \
  DB_IN=$(BUILD_DIR)/final/edm_chip.odb HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_VIEW_FILES := edm_chip.lef edm_chip.spef edm_chip_lvs.v edm_chip_sim.v \
  $(foreach mode,$(FLOW_MODES),edm_chip_$(mode).sdc)

$(HANDOFF_RUN)/views.sha: flow-stamps $(BUILD_DIR)/final/edm_chip.def
	$(call stage_stamp,$@,$(BUILD_DIR)/final/edm_chip.odb flow/handoff_views.tcl $(CONSTRAINT_FILES),FLOW_MODES SPEF_EXTRACT_ARGS)

$(HANDOFF_RUN)/cells.tsv: $(HANDOFF_RUN)/views.sha
	mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_ENV) CELL_TABLE=$@ $(call run_layout_script,flow/handoff_views.tcl,$(HANDOFF_RUN)/views.log)

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEW_FILES)): $(HANDOFF_RUN)/cells.tsv ;

# TIMING MODELS
# One model for each corner, from the functional mode's constraints.
TYP_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $(SRAM_TYP_LIBS)
HANDOFF_LIBS_slow := $(SYNTH_LIB_FILES)
HANDOFF_LIBS_typ := $(TYP_LIB_FILES)
HANDOFF_LIBS_fast := $(FAST_LIB_FILES)
HANDOFF_CORNERS := slow typ fast

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RUN)/liberty_$(corner).sha): $(HANDOFF_RUN)/liberty_%.sha: \
  flow-stamps $(BUILD_DIR)/final/edm_chip.def
	$(call stage_stamp,$@,$(BUILD_DIR)/final/edm_chip.odb flow/handoff_liberty.tcl $(CONSTRAINT_FILES),FLOW_MODES EXTRACT_ARGS HANDOFF_LIBS_$*)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/edm_chip_$(corner).lib): $(HANDOFF_DIR)/edm_chip_%.lib: \
  $(HANDOFF_RUN)/liberty_%.sha
	mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_ENV) CORNER=$* CORNER_LIB_FILES="$(HANDOFF_LIBS_$*)" \
	  $(call run_layout_script,flow/handoff_liberty.tcl,$(HANDOFF_RUN)/liberty_$*.log)

# DELAYS
# Written with the timed netlist simulations, and copied as they are.
$(HANDOFF_DIR)/edm_chip_slow.sdf $(HANDOFF_DIR)/edm_chip_fast.sdf: $(HANDOFF_DIR)/edm_chip_%.sdf: $(BUILD_DIR)/sdf/edm_chip_%.sdf
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# MANIFEST
# Rewritten on every call, so that it names the commit of the tree at hand.
$(HANDOFF_DIR)/MANIFEST.tsv: flow-stamps $(HANDOFF_FILES) $(HANDOFF_RUN)/cells.tsv scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --out $@ --sources $(HANDOFF_SOURCES) \
	  --cells $(HANDOFF_RUN)/cells.tsv --lvs-netlist edm_chip_lvs.v --sim-netlist edm_chip_sim.v \
	  --views $(HANDOFF_VIEWS)
	column -t -s $$'\t' $@

handoff: $(HANDOFF_DIR)/MANIFEST.tsv

# The bad case lacks one view, has an empty one and a simulation netlist
# short of a register. The script must refuse each of them.
HANDOFF_BAD := tests/cases/handoff_bad
HANDOFF_BAD_FAULTS := 'missing view: edm_chip_fast.sdf' 'empty view: edm_chip_func.sdc' \
  'edm_chip_sim.v: sg13g2_sdfrbpq_1'

handoff-manifest-bad:
	mkdir -p $(HANDOFF_RUN)/bad
	rm -f $(HANDOFF_RUN)/bad/MANIFEST.tsv
	@if python3 scripts/handoff_manifest.py --dir $(HANDOFF_BAD)/views --out $(HANDOFF_RUN)/bad/MANIFEST.tsv \
	  --sources $(HANDOFF_SOURCES) --cells $(HANDOFF_BAD)/cells.tsv --lvs-netlist edm_chip_lvs.v \
	  --sim-netlist edm_chip_sim.v --views $$(cat $(HANDOFF_BAD)/views.txt) > $(HANDOFF_RUN)/bad/manifest.txt 2>&1; then \
	  cat $(HANDOFF_RUN)/bad/manifest.txt; echo "The manifest script passed the bad hand-off."; exit 1; fi
	@cat $(HANDOFF_RUN)/bad/manifest.txt
	@test ! -e $(HANDOFF_RUN)/bad/MANIFEST.tsv || { echo "The manifest script wrote a manifest for the bad hand-off."; exit 1; }
	@for fault in $(HANDOFF_BAD_FAULTS); do \
	  grep -qF "$$fault" $(HANDOFF_RUN)/bad/manifest.txt || { echo "The manifest script did not report: $$fault"; exit 1; }; done
	@echo "The manifest script refused the bad hand-off, as it must."
