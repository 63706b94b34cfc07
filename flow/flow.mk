include tools/tools.mk
include flow/sram.mk

# DESIGN
DESIGN_TOP := edm_chip
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FLOW_SDC := constraints/func.sdc
CONSTRAINT_FILES := $(wildcard constraints/*.sdc constraints/*.tcl)
FLOW_SETTINGS := flow/config.mk flow/sram.mk $(wildcard flow/*.tcl)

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

.PHONY: synth floorplan place early eqcheck check-floorplan check-floorplan-bad picture flow-stamps
flow-stamps:

# SYNTHESIS
build/synth/inputs.sha: flow-stamps
	$(call content_stamp,$@,$(DESIGN_FILES) $(CONSTRAINT_FILES) tools/synth.tcl flow/outline.tcl)

build/synth/edm_chip.v: build/synth/inputs.sha
	@test -n "$(DESIGN_FILES)" || { echo "No design files: design.json is missing or empty."; exit 1; }
	$(call run_synthesis,build/synth)
	tclsh flow/outline.tcl build/synth/cell_count.txt > build/synth/outline.mk
	cat build/synth/cell_count.txt build/synth/outline.mk

synth: build/synth/edm_chip.v

# FLOORPLAN
build/floorplan/inputs.sha: flow-stamps build/synth/edm_chip.v
	$(call content_stamp,$@,build/synth/edm_chip.v build/synth/outline.mk $(CONSTRAINT_FILES) $(FLOW_SETTINGS))

build/floorplan/floorplan.def: build/floorplan/inputs.sha
	rm -rf build/orfs && mkdir -p $(LAYOUT_RESULTS)
	cp build/synth/edm_chip.v $(LAYOUT_RESULTS)/1_2_yosys.v
	echo "source $(FLOW_SDC)" > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) do-1_synth do-floorplan
	$(call check_constraint_names,$(LAYOUT_LOGS)/1_synth.log)
	DB_IN=$(LAYOUT_RESULTS)/2_floorplan.odb DEF_OUT=$@ \
	  $(call run_layout_script,flow/write_def.tcl,build/floorplan/write_def.log)

floorplan: build/floorplan/floorplan.def

# PLACEMENT
build/place/inputs.sha: flow-stamps build/floorplan/floorplan.def
	$(call content_stamp,$@,build/floorplan/floorplan.def $(FLOW_SETTINGS))

build/place/placed.def: build/place/inputs.sha
	$(LAYOUT_MAKE) do-place
	cp $(LAYOUT_REPORTS)/scan_chains.tsv build/place/scan_chains.tsv
	DB_IN=$(LAYOUT_RESULTS)/3_place.odb DEF_OUT=$@ VERILOG_OUT=build/place/placed.v \
	  $(call run_layout_script,flow/write_def.tcl,build/place/write_def.log)
	DB_IN=$(LAYOUT_RESULTS)/3_place.odb SDC_IN=$(FLOW_SDC) REPORT_OUT=build/place/timing.txt \
	  SLOW_LIBS="$(SYNTH_LIB_FILES)" FAST_LIBS="$(FAST_LIB_FILES)" \
	  $(call run_layout_script,flow/report_timing.tcl,build/place/report_timing.log)
	cat build/place/timing.txt

place: build/place/placed.def

# PICTURE
PICTURE_LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(CHECK_LEF_FILES)

build/place/placed.png: build/place/placed.def
	PICTURE_LEFS="$(PICTURE_LEF_FILES)" PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_RESOLUTION=3 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > build/place/picture.log 2>&1

picture: build/place/placed.png

# SIGNOFF AND CHECKS
early: build/place/placed.def
	signoff run signoff/edm_chip.toml --early build/place/placed.def

eqcheck: build/place/placed.def
	$(call run_eqcheck,build/place/placed.v,$(shell realpath build)/eqcheck)

check-floorplan: build/place/placed.def
	python3 scripts/check_floorplan.py --def build/place/placed.def --chains build/place/scan_chains.tsv \
	  --config flow/config.mk --outline build/synth/outline.mk --cells build/synth/cell_count.txt \
	  --lef $(CHECK_LEF_FILES)

# The bad case must be refused, so this target fails if the check passes it.
BAD_CASE := tests/cases/floorplan_bad
check-floorplan-bad:
	@if python3 scripts/check_floorplan.py --def $(BAD_CASE)/placed.def --chains $(BAD_CASE)/scan_chains.tsv \
	  --config $(BAD_CASE)/config.mk --outline $(BAD_CASE)/outline.mk --cells $(BAD_CASE)/cell_count.txt \
	  --lef $(CHECK_LEF_FILES); then echo "The floorplan check passed a bad floorplan."; exit 1; \
	else echo "The floorplan check refused the bad floorplan, as it must."; fi
