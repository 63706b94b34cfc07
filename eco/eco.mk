# RELEASE 1.2 STAGES
.PHONY: eco-sources eco-checks eco-checks-bad eco-equivalence

spare-check spare-check-bad: $(BUILD_DIR)/place/spare_cells.tsv $(BUILD_DIR)/place/scan_chains.tsv

include eco/bench.mk

# SOURCES
# rtl/ and tb/ stay as released. Revision 0x02's RTL, model and testbench
# are its patches applied to a copy, which eco/design.json names.
ECO_SOURCE := $(BUILD_DIR)/source
ECO_SOURCE_PATCHES := eco/revision_0x02_rtl.patch eco/revision_0x02_tb.patch eco/revision_0x02_sim.patch

$(ECO_SOURCE)/inputs.sha: flow-stamps
	$(call content_stamp,$@,$(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv tb/*/*.v sim/*.sv)) $(ECO_SOURCE_PATCHES))

$(ECO_SOURCE)/applied.txt: $(ECO_SOURCE)/inputs.sha
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/sim
	cp -r rtl tb sim $(ECO_SOURCE)/
	for patch in $(ECO_SOURCE_PATCHES); do patch -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done > $@.new
	mv $@.new $@
	cat $@

eco-sources: $(ECO_SOURCE)/applied.txt
$(ECO_SOURCE)/sim/startup_tb.sv: $(ECO_SOURCE)/applied.txt ;
$(BUILD_DIR)/synth/inputs.sha bench function: $(ECO_SOURCE)/applied.txt

# START
# Release 1.1's final layout is brought up to date by its own make
# (frozen-start) before it is read, and its DEF and netlist must be the
# recorded ones before anything is patched.
$(BASE_DIR)/final/edm_chip.def $(BASE_DIR)/final/edm_chip.v $(BASE_DIR)/final/edm_chip.gds \
  $(BASE_DIR)/place/scan_chains.tsv $(BASE_DIR)/place/spare_cells.tsv $(BASE_DIR)/synth/edm_chip.v \
  $(BASE_DIR)/synth/outline.mk $(BASE_DIR)/synth/cell_count.txt: | frozen-start

$(BUILD_DIR)/start/checked.txt: $(BASE_DIR)/final/edm_chip.def $(BASE_DIR)/final/edm_chip.v $(BASE_RECORD)
	mkdir -p $(dir $@)
	sha256sum --check $(BASE_RECORD) > $@.new || { cat $@.new; echo "Release 1.1's layout is not the recorded one."; exit 1; }
	mv $@.new $@
	cat $@

# PATCH AND ROUTE
# A scratch session applies the patch, holds every other net as special
# wiring and routes the patched nets. Their wiring is then spliced into
# release 1.1's DEF, and the final database and netlist are written from it.
ECO_LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(SRAM_LEFS) $(PLATFORM_DIR)/lef/bondpad_70x70.lef
ECO_PHYSICAL_ONLY := bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_antennanp sg13g2_fill_*
ECO_SCRIPTS := eco/metal_eco.tcl eco/splice_def.py eco/write_final.tcl

$(ECO_DIR)/inputs.sha: flow-stamps $(BUILD_DIR)/start/checked.txt
	$(call stage_stamp,$@,$(BASE_DIR)/final/edm_chip.def $(ECO_PATCH) $(ECO_SCRIPTS),ECO_TOP_LAYER ECO_PHYSICAL_ONLY)

$(ECO_DIR)/routed.def: $(ECO_DIR)/inputs.sha
	rm -f $@ $(ECO_DIR)/markers.rpt
	ECO_LEFS="$(ECO_LEF_FILES)" ECO_DEF_IN=$(BASE_DIR)/final/edm_chip.def ECO_PATCH=$(ECO_PATCH) \
	  ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_WORK=$(ECO_DIR) \
	  $(call run_layout_script,eco/metal_eco.tcl,$(ECO_DIR)/route.log)
	grep -E '^(patched|nets|held)' $(ECO_DIR)/route.log

$(BUILD_DIR)/final/edm_chip.def: $(ECO_DIR)/routed.def
	python3 eco/splice_def.py --base $(BASE_DIR)/final/edm_chip.def --routed $< --patch $(ECO_PATCH) \
	  --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --top-layer $(ECO_TOP_LAYER) \
	  --markers $(ECO_DIR)/markers.rpt --out $(ECO_DIR)/spliced.def --table $(ECO_DIR)/nets.tsv \
	  > $(ECO_DIR)/splice.txt || { cat $(ECO_DIR)/splice.txt; exit 1; }
	cat $(ECO_DIR)/splice.txt
	mkdir -p $(dir $@) $(LAYOUT_RESULTS) $(LAYOUT_LOGS)
	ECO_LEFS="$(ECO_LEF_FILES)" ECO_DEF_IN=$(ECO_DIR)/spliced.def ECO_DB_OUT=$(BUILD_DIR)/final/edm_chip.odb \
	  ECO_DEF_OUT=$@.new ECO_VERILOG_OUT=$(BUILD_DIR)/final/edm_chip.v ECO_PHYSICAL_ONLY="$(ECO_PHYSICAL_ONLY)" \
	  $(call run_layout_script,eco/write_final.tcl,$(ECO_DIR)/write_final.log)
	cp $@.new $(LAYOUT_RESULTS)/6_final.def
	mv $@.new $@

$(BUILD_DIR)/final/edm_chip.v $(BUILD_DIR)/final/edm_chip.odb: $(BUILD_DIR)/final/edm_chip.def ;

$(BUILD_DIR)/place/scan_chains.tsv $(BUILD_DIR)/place/spare_cells.tsv: $(BUILD_DIR)/place/%: \
  $(BUILD_DIR)/final/edm_chip.def
	mkdir -p $(dir $@)
	cp $(BASE_DIR)/place/$* $@

$(BUILD_DIR)/final/edm_chip.def: | $(BASE_DIR)/place/scan_chains.tsv $(BASE_DIR)/place/spare_cells.tsv

final: $(BUILD_DIR)/final/edm_chip.def

# PATCHED PATHS
# The worst setup and hold path through each patched pin, in every mode at
# both corners on sign-off's parasitics. Hold must keep the project's
# fast-corner bar, and setup must be met.
ECO_HOLD_BAR := 0.10
ECO_REPORT_LIBS_slow = $(SYNTH_LIB_FILES)
ECO_REPORT_LIBS_fast = $(FAST_LIB_FILES)

$(ECO_DIR)/paths_%.tsv: $(BUILD_DIR)/final/edm_chip.def eco/report_eco.tcl flow/extract_signoff.tcl $(CONSTRAINT_FILES)
	CORNER=$* CORNER_LIB_FILES="$(ECO_REPORT_LIBS_$*)" PLATFORM_DIR=$(PLATFORM_DIR) DB_IN=$(BUILD_DIR)/final/edm_chip.odb \
	  ECO_PATCH=$(ECO_PATCH) ECO_WORK=$(ECO_DIR) REPORT_OUT=$@.new $(if $(filter slow,$*),ANTENNA_OUT=$(ECO_DIR)/antenna.rpt) \
	  $(call run_layout_script,eco/report_eco.tcl,$(ECO_DIR)/paths_$*.log)
	mv $@.new $@

# $(call judge_paths,TABLES) fails on a path short of its bar.
define judge_paths
	awk -F'\t' -v bar=$(ECO_HOLD_BAR) 'FNR == 1 { next } \
	  $$5 == "-" { print "No path through", $$4, "for", $$3, "in", $$1, $$2; next } \
	  ($$3 == "setup" && $$5 < 0) || ($$3 == "hold" && $$5 < bar) { bad = 1; print "Short:", $$0 } \
	  END { exit bad }' $(1)
endef

.PHONY: eco-paths
eco-paths: $(ECO_DIR)/paths_slow.tsv $(ECO_DIR)/paths_fast.tsv
	cat $^ | column -t -s $$'\t' | cut -c 1-200
	$(call judge_paths,$^)
	grep -E 'ANT-000[12]' $(ECO_DIR)/paths_slow.log
	grep -q 'Found 0 net violations' $(ECO_DIR)/paths_slow.log

# FIGURES
$(ECO_DIR)/figures.txt: $(BUILD_DIR)/final/edm_chip.def eco/figures.tcl flow/report_stage.tcl flow/modes.tcl \
  flow/figures.tcl $(CONSTRAINT_FILES)
	SLOW_LIB_FILES="$(SYNTH_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  DB_IN=$(BUILD_DIR)/final/edm_chip.odb PARASITICS=extracted FIGURES_OUT=$(ECO_DIR)/figures_flow.txt ECO_FIGURES=$@.new \
	  $(call run_layout_script,eco/figures.tcl,$(ECO_DIR)/figures.log)
	grep '^drc_markers' $(ECO_DIR)/splice.txt >> $@.new
	mv $@.new $@
	cat $@

# MASKS
# A per-layer XOR of release 1.1's and 1.2's GDS. Only Metal1 to Metal3 and
# Via1 and Via2, with their fill, may differ.
ECO_CHANGED_LAYERS := Metal1 Via1 Metal2 Via2 Metal3
XOR_THREADS := 8
LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

$(ECO_DIR)/masks.tsv: $(BASE_DIR)/final/edm_chip.gds $(BUILD_DIR)/final/edm_chip.gds scripts/gds_xor.drc
	klayout -b -r scripts/gds_xor.drc -rd first=$(BASE_DIR)/final/edm_chip.gds -rd second=$(BUILD_DIR)/final/edm_chip.gds \
	  -rd top=edm_chip -rd threads=$(XOR_THREADS) -rd layer_properties=$(LAYER_PROPERTIES) -rd report=$(abspath $@.new) \
	  > $(ECO_DIR)/masks.log 2>&1 || { tail -20 $(ECO_DIR)/masks.log; exit 1; }
	mv $@.new $@

.PHONY: eco-masks
eco-masks: $(ECO_DIR)/masks.tsv
	python3 scripts/check_masks.py --xor $< --changed $(ECO_CHANGED_LAYERS) | tee $(ECO_DIR)/masks.txt
	grep -qx 'MASKS PASS' $(ECO_DIR)/masks.txt

eco-checks: eco-paths eco-masks

# BAD CASES
# A held layer that differs, a patched path short of the hold bar, a patch
# that would add a branch to a net with wire on Metal4, and a patch line
# whose old net is wrong. Each must be refused for its reason.
ECO_BAD := tests/cases/eco_bad

eco-checks-bad: $(BUILD_DIR)/start/checked.txt
	mkdir -p $(ECO_DIR)/bad
	@if python3 scripts/check_masks.py --xor $(ECO_BAD)/masks.tsv --changed $(ECO_CHANGED_LAYERS) > $(ECO_DIR)/bad/masks.txt; \
	then echo "The mask check passed a held layer that differs."; exit 1; fi
	grep 'FAIL: held layer differs: 50/0 Metal4.drawing' $(ECO_DIR)/bad/masks.txt
	@if $(call judge_paths,$(ECO_BAD)/paths.tsv) > $(ECO_DIR)/bad/paths.txt; then \
	  echo "The path check passed a hold path under the bar."; exit 1; fi
	grep 'Short:.*hold' $(ECO_DIR)/bad/paths.txt
	@for case in branch_above old_net; do \
	  if ECO_LEFS="$(ECO_LEF_FILES)" ECO_DEF_IN=$(BASE_DIR)/final/edm_chip.def ECO_PATCH=$(ECO_BAD)/$$case.eco \
	    ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_WORK=$(ECO_DIR)/bad \
	    $(call try_layout_script,eco/metal_eco.tcl,$(ECO_DIR)/bad/$$case.log); then \
	    echo "The patch stage went on with $$case.eco."; exit 1; fi; \
	  grep -F "$$(cat $(ECO_BAD)/$$case.expect)" $(ECO_DIR)/bad/$$case.log || { \
	    echo "The patch stage stopped on $$case.eco for another reason."; tail -5 $(ECO_DIR)/bad/$$case.log; exit 1; }; \
	done
	@echo "The patch and mask checks refused every bad case, as they must."

# PICTURE OF THE PATCH
# The patched nets with their cells between the SRAMs around them.
ECO_PICTURE_AREA := 1490 1160 2250 1345

$(ECO_DIR)/patch.png: $(BUILD_DIR)/final/edm_chip.def eco/picture_def.py eco/picture_patch.tcl $(ECO_PATCH)
	python3 eco/picture_def.py $< "$$(awk '!/^ *(#|$$)/ { print $$3; print $$4 }' $(ECO_PATCH) | grep -vx -- - | sort -u)" \
	  $(ECO_DIR)/patch.def
	PICTURE_LEFS="$(PICTURE_LEF_FILES)" PICTURE_DEF=$(ECO_DIR)/patch.def PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	  PICTURE_RESOLUTION=0.3 PICTURE_OUT=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash eco/picture_patch.tcl \
	  > $(ECO_DIR)/patch_picture.log 2>&1

picture: $(ECO_DIR)/patch.png

# EQUIVALENCE
# The patched netlist against revision 0x02's RTL, as CI proves the placed
# netlist of the other releases. Sign-off's equiv and rtl prove it again.
eco-equivalence: $(BUILD_DIR)/final/edm_chip.def $(BUILD_DIR)/synth/edm_chip.v
	$(call run_equivalence,$(BUILD_DIR)/final/edm_chip.v,$(shell realpath $(BUILD_DIR))/equivalence)

# The layout tool's GDS step reads the flow's configuration, which takes the
# die from the synthesis folder's outline. Release 1.2's synthesis writes the
# same die as release 1.1's.
$(BUILD_DIR)/gds/merged.gds: $(BUILD_DIR)/synth/edm_chip.v
