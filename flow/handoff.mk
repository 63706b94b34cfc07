# HAND-OFF VIEWS
# The hand-off folder holds the views and their manifest only. Logs, stamps
# and the cell table go to a folder of their own.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_RUN := $(BUILD_DIR)/handoff_run
HANDOFF_CORNERS := slow typ fast

# PARASITICS
# With flow, the SPEF, timing models and SDF are extracted on the cut
# resistance that the database carries and at nominal capacitance. With
# signoff they are extracted as sign-off extracts, with the kit's cut
# resistance (ECO_CUT_RESISTANCE) and each corner's capacitance scale
# (ECO_CAP_SCALE), and the SPEF comes in one file for each corner.
HANDOFF_PARASITICS ?= flow
HANDOFF_EXTRACTION := HANDOFF_PARASITICS ECO_CUT_RESISTANCE ECO_CAP_SCALE
ifeq ($(HANDOFF_PARASITICS),signoff)
HANDOFF_SPEF_FILES := $(foreach corner,$(HANDOFF_CORNERS),edm_chip_$(corner).spef)
HANDOFF_SPEF_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),edm_chip_$(corner).spef:spef:$(corner))
else ifeq ($(HANDOFF_PARASITICS),flow)
HANDOFF_SPEF_FILES := edm_chip.spef
HANDOFF_SPEF_VIEWS := edm_chip.spef:spef:nominal
else
$(error HANDOFF_PARASITICS must be flow or signoff)
endif

# The list of views is fixed here, so a setting made after this file is read
# would build one setting's views under the other's names. It stops the
# build instead.
HANDOFF_PARASITICS_READ := $(HANDOFF_PARASITICS)
handoff_parasitics_check = $(if $(filter-out $(HANDOFF_PARASITICS_READ),$(HANDOFF_PARASITICS)),\
  $(error HANDOFF_PARASITICS is $(HANDOFF_PARASITICS), but flow/handoff.mk was read with $(HANDOFF_PARASITICS_READ)))

# file:kind:corner or mode
HANDOFF_VIEWS := \
  edm_chip.gds:gds:all \
  edm_chip_lvs.v:lvs_netlist:all \
  edm_chip_sim.v:sim_netlist:all \
  edm_chip.lef:lef:all \
  edm_chip_slow.lib:liberty:slow edm_chip_typ.lib:liberty:typ edm_chip_fast.lib:liberty:fast \
  $(HANDOFF_SPEF_VIEWS) \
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
  DB_IN=$(BUILD_DIR)/final/edm_chip.odb HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_PARASITICS=$(HANDOFF_PARASITICS)
HANDOFF_VIEW_FILES := edm_chip.lef $(filter edm_chip.spef,$(HANDOFF_SPEF_FILES)) edm_chip_lvs.v edm_chip_sim.v \
  $(foreach mode,$(FLOW_MODES),edm_chip_$(mode).sdc)

$(HANDOFF_RUN)/views.sha: flow-stamps $(BUILD_DIR)/final/edm_chip.def
	$(handoff_parasitics_check)
	$(call stage_stamp,$@,$(BUILD_DIR)/final/edm_chip.odb flow/handoff_views.tcl $(CONSTRAINT_FILES),FLOW_MODES SPEF_EXTRACT_ARGS HANDOFF_PARASITICS)

# The SPEF of the other setting would be refused by the manifest, so it is
# removed.
$(HANDOFF_RUN)/cells.tsv: $(HANDOFF_RUN)/views.sha
	mkdir -p $(HANDOFF_DIR)
	rm -f $(addprefix $(HANDOFF_DIR)/,$(filter-out $(HANDOFF_SPEF_FILES),edm_chip.spef $(foreach corner,$(HANDOFF_CORNERS),edm_chip_$(corner).spef)))
	$(HANDOFF_ENV) CELL_TABLE=$@ $(call run_layout_script,flow/handoff_views.tcl,$(HANDOFF_RUN)/views.log)

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEW_FILES)): $(HANDOFF_RUN)/cells.tsv ;

# TIMING MODELS
# One model for each corner, from the functional mode's constraints. With
# sign-off's parasitics, the session of each corner also writes that corner's
# SPEF.
TYP_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $(SRAM_TYP_LIBS)
HANDOFF_LIBS_slow := $(SYNTH_LIB_FILES)
HANDOFF_LIBS_typ := $(TYP_LIB_FILES)
HANDOFF_LIBS_fast := $(FAST_LIB_FILES)
HANDOFF_LIBERTY_SCRIPTS := flow/handoff_liberty.tcl flow/extract_signoff.tcl
HANDOFF_LIBERTY_VARIABLES := FLOW_MODES EXTRACT_ARGS SPEF_EXTRACT_ARGS $(HANDOFF_EXTRACTION)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RUN)/liberty_$(corner).sha): $(HANDOFF_RUN)/liberty_%.sha: \
  flow-stamps $(BUILD_DIR)/final/edm_chip.def
	$(handoff_parasitics_check)
	$(call stage_stamp,$@,$(BUILD_DIR)/final/edm_chip.odb $(HANDOFF_LIBERTY_SCRIPTS) $(CONSTRAINT_FILES),$(HANDOFF_LIBERTY_VARIABLES) HANDOFF_LIBS_$*)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/edm_chip_$(corner).lib): $(HANDOFF_DIR)/edm_chip_%.lib: \
  $(HANDOFF_RUN)/liberty_%.sha
	mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_ENV) CORNER=$* CORNER_LIB_FILES="$(HANDOFF_LIBS_$*)" TIMING_SPEF=$(HANDOFF_RUN)/liberty_$*.spef \
	  $(call run_layout_script,flow/handoff_liberty.tcl,$(HANDOFF_RUN)/liberty_$*.log)

ifeq ($(HANDOFF_PARASITICS),signoff)
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/edm_chip_$(corner).spef): $(HANDOFF_DIR)/edm_chip_%.spef: \
  $(HANDOFF_DIR)/edm_chip_%.lib ;
endif

# DELAYS
# Written with the timed netlist simulations (sim/timed.mk), and copied as
# they are.
SDF_DIR ?= $(BUILD_DIR)/sdf

$(HANDOFF_DIR)/edm_chip_slow.sdf $(HANDOFF_DIR)/edm_chip_fast.sdf: $(HANDOFF_DIR)/edm_chip_%.sdf: $(SDF_DIR)/edm_chip_%.sdf
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# MANIFEST
# Rewritten on every call, so that it names the commit of the tree at hand.
$(HANDOFF_DIR)/MANIFEST.tsv: flow-stamps $(HANDOFF_FILES) $(HANDOFF_RUN)/cells.tsv scripts/handoff_manifest.py
	$(handoff_parasitics_check)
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
