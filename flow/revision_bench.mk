# REVISION BENCH RUNS ON THE RTL BEFORE THEM
# A revision's run in the release's own testbench must fail on the RTL
# without the revision's RTL patches, and must name each fault that the
# revision mends. The same check shows that a run catches a mutant, whose
# patch is added to the list. The run must end with BENCH FAIL or stop on
# an assertion.
#
# $(call revision_bench_check,NAME,FOLDER,RTL_PATCHES,RUN,FAULTS,ADDED_PATCHES,WHAT)
# defines the target NAME, built in $(BUILD_DIR)/FOLDER from the release's
# patch list less RTL_PATCHES and with ADDED_PATCHES after it. Each fault F
# of FAULTS has its marker, an extended regular expression, in
# REVISION_MARKER_F. WHAT names that RTL in the messages.
PORT_TRACE_JOBS ?= 4
REVISION_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')

# The design and bench files of the release's design file, taken from the
# copy, with the kit's cell and macro models of the bench, under the port
# trace's top, which takes the run's name and period as the bench does.
revision_files = $(STUCK_MODELS) $(patsubst $(RELEASE_SOURCE)/%,$(1)/%,$(DESIGN_FILES) $(REVISION_BENCH_FILES)) sim/port_trace_top.sv

define revision_bench_check
.PHONY: $(1)

$(BUILD_DIR)/$(2)/source/inputs.sha: flow-stamps
	$$(call content_stamp,$$@,$$(sort $$(wildcard rtl/*.sv tb/*.sv tb/*/*.sv tb/*/*.v sim/*.sv)) $$(filter-out $(3),$$(RELEASE_SOURCE_PATCHES)) $(6))

$(BUILD_DIR)/$(2)/source/applied.txt: $(BUILD_DIR)/$(2)/source/inputs.sha
	rm -rf $(BUILD_DIR)/$(2)/source/rtl $(BUILD_DIR)/$(2)/source/tb $(BUILD_DIR)/$(2)/source/sim
	cp -r rtl tb sim $(BUILD_DIR)/$(2)/source/
	for patch in $$(filter-out $(3),$$(RELEASE_SOURCE_PATCHES)) $(6); do patch -p1 -d $(BUILD_DIR)/$(2)/source < $$$$patch || exit 1; done > $$@.new
	mv $$@.new $$@

$(BUILD_DIR)/$(2)/inputs.sha: flow-stamps $(BUILD_DIR)/$(2)/source/applied.txt | bench-models
	$$(call content_stamp,$$@,$$(call revision_files,$(BUILD_DIR)/$(2)/source))

$(BUILD_DIR)/$(2)/obj/port_trace: $(BUILD_DIR)/$(2)/inputs.sha
	rm -rf $(BUILD_DIR)/$(2)/obj
	$$(call port_trace_build,$(BUILD_DIR)/$(2)/obj,$$(call revision_files,$(BUILD_DIR)/$(2)/source),$(BUILD_DIR)/$(2)/build.log) \
	  || { tail -20 $(BUILD_DIR)/$(2)/build.log; exit 1; }
	test -x $$@

$(1): $(BUILD_DIR)/$(2)/obj/port_trace
	@for patch in $(3) $(6); do [ -s $$$$patch ] || { echo "$$$$patch is missing or empty."; exit 1; }; done
	@log=$(BUILD_DIR)/$(2)/$(4).log; \
	$$< +verilator+seed+1 +test=$(4) +period_ns=$$(CORE_PERIOD) +port_trace=$(BUILD_DIR)/$(2)/$(4).trace > $$$$log 2>&1; \
	grep -E '$(foreach fault,$(5),$(REVISION_MARKER_$(fault))|)^BENCH (PASS|FAIL)$$$$' $$$$log | head -12; \
	status=0; \
	if grep -qx 'BENCH PASS' $$$$log || ! { grep -qx 'BENCH FAIL' $$$$log || grep -q 'Assertion failed' $$$$log; }; then \
	  echo "The run $(4) did not fail on $(7)."; status=1; fi; \
	$(foreach fault,$(5),if grep -Eq '$(REVISION_MARKER_$(fault))' $$$$log; then \
	  echo "The run $(4) refused $(7) on $(fault), as it must."; \
	  else echo "The run $(4) did not name $(fault) on $(7)."; status=1; fi;) \
	exit $$$$status
endef

REVISION_MARKER_drain := cycles after capture went idle gave
REVISION_MARKER_pairs := ERROR .*weak echo at bin [0-9]+ reported
REVISION_MARKER_bist := BIST finished [0-9]+ cycles after its request|Assertion failed
REVISION_MARKER_input1 := echo mask: input 1
REVISION_MARKER_input2 := echo mask: input 2
REVISION_MARKER_three := echo mask: three echoes
REVISION_MARKER_undershoot := echo mask: undershoot
REVISION_MARKER_report := host sampled valid [01] data [0-9a-f]+ after edge [0-9]+, expected
