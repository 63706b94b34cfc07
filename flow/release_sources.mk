# PATCHED SOURCES AND RELEASED OUTLINE
# Releases 1.3 to 1.5 are new layouts of revision 0x02. Their RTL and
# testbench are rtl/ and tb/ with revision 0x02's patches and their own,
# applied to a copy. The outline of 1.3 and 1.4 is release 1.0's.
.PHONY: release-sources outline-start

# SOURCES
RELEASE_SOURCE := $(BUILD_DIR)/source

$(RELEASE_SOURCE)/inputs.sha: flow-stamps
	$(call content_stamp,$@,$(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv tb/*/*.v sim/*.sv)) $(RELEASE_SOURCE_PATCHES))

$(RELEASE_SOURCE)/applied.txt: $(RELEASE_SOURCE)/inputs.sha
	rm -rf $(RELEASE_SOURCE)/rtl $(RELEASE_SOURCE)/tb $(RELEASE_SOURCE)/sim
	cp -r rtl tb sim $(RELEASE_SOURCE)/
	for patch in $(RELEASE_SOURCE_PATCHES); do patch -p1 -d $(RELEASE_SOURCE) < $$patch || exit 1; done > $@.new
	mv $@.new $@
	cat $@

release-sources: $(RELEASE_SOURCE)/applied.txt
$(RELEASE_SOURCE)/sim/startup_tb.sv: $(RELEASE_SOURCE)/applied.txt ;
$(BUILD_DIR)/synth/inputs.sha bench function: $(RELEASE_SOURCE)/applied.txt

# OUTLINE
# Where a release keeps release 1.0's outline, 1.0's synthesis is brought up
# to date by its own make before its cell area gives the outline.
ifeq ($(OUTLINE_CELLS),build/synth/cell_count.txt)
outline-start:
	$(MAKE) --no-print-directory RELEASE=1.0 synth

$(OUTLINE_CELLS): | outline-start
$(BUILD_DIR)/synth/edm_chip.v: $(OUTLINE_CELLS)
endif

