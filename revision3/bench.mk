# REVISION 0x03 BENCH RUN ON THE RTL BEFORE IT
# The release's own testbench, with revision 0x03's run, must fail on the
# RTL without revision 0x03's patch: release 1.4's RTL for release 1.6, and
# release 1.5's single-port RTL of revision 0x02 for release 1.5. The run
# must end with BENCH FAIL or stop on an assertion, and must name each of
# the faults that REV3_FAULTS lists: a read of a bin still being written
# (drain), the weak echo moved or classed background (pairs), and a BIST
# that ends too soon after the units went quiet, or a wrapper's assertion of
# one access a cycle (bist).
.PHONY: revision-0x03-bad

REV3_MARKER_drain := cycles after capture went idle gave
REV3_MARKER_pairs := ERROR .*weak echo at bin [0-9]+ reported
REV3_MARKER_bist := BIST finished [0-9]+ cycles after its request|Assertion failed

PORT_TRACE_JOBS ?= 4
REV3_BEFORE := $(BUILD_DIR)/revision_0x03_before
REV3_BEFORE_SOURCE := $(REV3_BEFORE)/source
REV3_BEFORE_PATCHES := $(filter-out $(REV3_RTL_PATCH),$(RELEASE_SOURCE_PATCHES))
REV3_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')

# The design and bench files of the release's design file, taken from the
# copy, with the kit's cell and macro models of the bench, under the port
# trace's top, which takes the run's name and period as the bench does.
rev3_files = $(STUCK_MODELS) $(patsubst $(RELEASE_SOURCE)/%,$(1)/%,$(DESIGN_FILES) $(REV3_BENCH_FILES)) sim/port_trace_top.sv

$(REV3_BEFORE_SOURCE)/inputs.sha: flow-stamps
	$(call content_stamp,$@,$(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv tb/*/*.v sim/*.sv)) $(REV3_BEFORE_PATCHES))

$(REV3_BEFORE_SOURCE)/applied.txt: $(REV3_BEFORE_SOURCE)/inputs.sha
	rm -rf $(REV3_BEFORE_SOURCE)/rtl $(REV3_BEFORE_SOURCE)/tb $(REV3_BEFORE_SOURCE)/sim
	cp -r rtl tb sim $(REV3_BEFORE_SOURCE)/
	for patch in $(REV3_BEFORE_PATCHES); do patch -p1 -d $(REV3_BEFORE_SOURCE) < $$patch || exit 1; done > $@.new
	mv $@.new $@

$(REV3_BEFORE)/inputs.sha: flow-stamps $(REV3_BEFORE_SOURCE)/applied.txt | bench-models
	$(call content_stamp,$@,$(call rev3_files,$(REV3_BEFORE_SOURCE)))

$(REV3_BEFORE)/obj/port_trace: $(REV3_BEFORE)/inputs.sha
	rm -rf $(REV3_BEFORE)/obj
	$(call port_trace_build,$(REV3_BEFORE)/obj,$(call rev3_files,$(REV3_BEFORE_SOURCE)),$(REV3_BEFORE)/build.log) \
	  || { tail -20 $(REV3_BEFORE)/build.log; exit 1; }
	test -x $@

revision-0x03-bad: $(REV3_BEFORE)/obj/port_trace
	@[ -s $(REV3_RTL_PATCH) ] || { echo "$(REV3_RTL_PATCH) is missing or empty."; exit 1; }
	@[ -n "$(filter %revision_0x03_tb.patch,$(REV3_BEFORE_PATCHES))" ] \
	  || { echo "The copy before revision 0x03 lacks its testbench patch."; exit 1; }
	@log=$(REV3_BEFORE)/revision3.log; \
	$< +verilator+seed+1 +test=revision3 +period_ns=$(CORE_PERIOD) +port_trace=$(REV3_BEFORE)/revision3.trace > $$log 2>&1; \
	grep -E '$(REV3_MARKER_drain)|$(REV3_MARKER_pairs)|$(REV3_MARKER_bist)|^BENCH (PASS|FAIL)$$' $$log | head -12; \
	status=0; \
	if grep -qx 'BENCH PASS' $$log || ! { grep -qx 'BENCH FAIL' $$log || grep -q 'Assertion failed' $$log; }; then \
	  echo "The run revision3 did not fail on the RTL before revision 0x03."; status=1; fi; \
	for fault in $(REV3_FAULTS); do \
	  case $$fault in drain) marker='$(REV3_MARKER_drain)';; pairs) marker='$(REV3_MARKER_pairs)';; \
	    bist) marker='$(REV3_MARKER_bist)';; *) marker='no marker for this fault';; esac; \
	  if grep -Eq "$$marker" $$log; then echo "The run revision3 refused the RTL before revision 0x03 on $$fault, as it must."; \
	  else echo "The run revision3 did not name $$fault on the RTL before revision 0x03."; status=1; fi; done; \
	exit $$status
