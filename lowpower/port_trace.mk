# PORT TRACE
# Release 1.4's clock gates must leave every output port as revision 0x02
# drives it, in every cycle of every bench run. Both sides run the bench
# under sim/port_trace_top.sv, which records each change of an output.
.PHONY: port-trace port-trace-bad

# The release's patch list and its patched copy (flow/release_sources.mk)
# must be set before these rules are read.
ifeq ($(strip $(RELEASE_SOURCE)),)
$(error lowpower/port_trace.mk is read before RELEASE_SOURCE is set)
endif
ifeq ($(strip $(RELEASE_SOURCE_PATCHES)),)
$(error lowpower/port_trace.mk is read before RELEASE_SOURCE_PATCHES is set)
endif

PORT_TRACE := $(BUILD_DIR)/port_trace
PORT_TRACE_RTL_PATCH := lowpower/release_1.4_rtl.patch
PORT_TRACE_BAD_PATCH := tests/cases/port_trace_bad/gate_early.patch
PORT_TRACE_JOBS := 4
PORT_TRACE_LOCK := $(PORT_TRACE)/simulator.lock
PORT_TRACE_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')

# The design and bench files of lowpower/design.json, taken from another
# copy of the sources, with the kit's cell and macro models of the bench.
# $(call port_trace_files,SOURCE_DIR)
port_trace_files = $(STUCK_MODELS) $(patsubst $(RELEASE_SOURCE)/%,$(1)/%,$(DESIGN_FILES) $(PORT_TRACE_BENCH_FILES)) \
  sim/port_trace_top.sv

# Builds, runs and comparisons hold one lock, so that no more than
# PORT_TRACE_JOBS threads run at once whatever make's -j is.
# $(call port_trace_simulation,SIDE,SOURCE_DIR)
define port_trace_simulation
	@test -z "$(filter-out $(RELEASE_SOURCE)/%,$(DESIGN_FILES) $(PORT_TRACE_BENCH_FILES))" \
	  || { echo "$(DESIGN_JSON) names files outside $(RELEASE_SOURCE)"; exit 1; }
	rm -rf $(PORT_TRACE)/$(1)/obj
	flock $(PORT_TRACE_LOCK) $(call port_trace_build,$(PORT_TRACE)/$(1)/obj,$(call port_trace_files,$(2)),$(PORT_TRACE)/$(1)/build.log) \
	  || { tail -20 $(PORT_TRACE)/$(1)/build.log; exit 1; }
	test -x $@
endef

# REVISION 0x02
# Revision 0x02's RTL with release 1.4's testbench, so that the two sides
# differ in the RTL patch alone.
PORT_TRACE_REFERENCE := $(PORT_TRACE)/revision_0x02/source
PORT_TRACE_REFERENCE_PATCHES := $(filter-out $(PORT_TRACE_RTL_PATCH),$(RELEASE_SOURCE_PATCHES))

$(PORT_TRACE_REFERENCE)/inputs.sha: flow-stamps
	$(call content_stamp,$@,$(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv tb/*/*.v sim/*.sv)) $(PORT_TRACE_REFERENCE_PATCHES))

$(PORT_TRACE_REFERENCE)/applied.txt: $(PORT_TRACE_REFERENCE)/inputs.sha
	rm -rf $(PORT_TRACE_REFERENCE)/rtl $(PORT_TRACE_REFERENCE)/tb $(PORT_TRACE_REFERENCE)/sim
	cp -r rtl tb sim $(PORT_TRACE_REFERENCE)/
	for patch in $(PORT_TRACE_REFERENCE_PATCHES); do patch -p1 -d $(PORT_TRACE_REFERENCE) < $$patch || exit 1; done > $@.new
	mv $@.new $@

$(PORT_TRACE)/revision_0x02/inputs.sha: flow-stamps $(PORT_TRACE_REFERENCE)/applied.txt | bench-models
	$(call content_stamp,$@,$(call port_trace_files,$(PORT_TRACE_REFERENCE)))

$(PORT_TRACE)/revision_0x02/obj/port_trace: $(PORT_TRACE)/revision_0x02/inputs.sha
	$(call port_trace_simulation,revision_0x02,$(PORT_TRACE_REFERENCE))

# RELEASE 1.4
$(PORT_TRACE)/release_1.4/inputs.sha: flow-stamps $(RELEASE_SOURCE)/applied.txt | bench-models
	$(call content_stamp,$@,$(call port_trace_files,$(RELEASE_SOURCE)))

$(PORT_TRACE)/release_1.4/obj/port_trace: $(PORT_TRACE)/release_1.4/inputs.sha
	$(call port_trace_simulation,release_1.4,$(RELEASE_SOURCE))

# BAD CASE
# Release 1.4's sources with one gate enable that closes a cycle early. The
# patch must apply exactly.
PORT_TRACE_BAD := $(PORT_TRACE)/bad/source

$(PORT_TRACE)/bad/sources.sha: flow-stamps $(RELEASE_SOURCE)/applied.txt
	$(call content_stamp,$@,$(RELEASE_SOURCE)/inputs.sha $(PORT_TRACE_BAD_PATCH))

$(PORT_TRACE_BAD)/applied.txt: $(PORT_TRACE)/bad/sources.sha
	rm -rf $(PORT_TRACE_BAD)
	mkdir -p $(PORT_TRACE_BAD)
	cp -r $(RELEASE_SOURCE)/rtl $(RELEASE_SOURCE)/tb $(RELEASE_SOURCE)/sim $(PORT_TRACE_BAD)/
	patch -p1 --fuzz=0 -d $(PORT_TRACE_BAD) < $(PORT_TRACE_BAD_PATCH) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

$(PORT_TRACE)/bad/inputs.sha: flow-stamps $(PORT_TRACE_BAD)/applied.txt | bench-models
	$(call content_stamp,$@,$(call port_trace_files,$(PORT_TRACE_BAD)))

$(PORT_TRACE)/bad/obj/port_trace: $(PORT_TRACE)/bad/inputs.sha
	$(call port_trace_simulation,bad,$(PORT_TRACE_BAD))

# BENCH RUNS
# Every run of the design file, each with the core period last, four at a
# time on one thread each. A run that fails its testbench is still kept:
# the comparison refuses it.
$(PORT_TRACE)/%/runs.txt: $(PORT_TRACE)/%/obj/port_trace $(DESIGN_JSON) scripts/port_trace.py
	flock $(PORT_TRACE_LOCK) python3 scripts/port_trace.py run --design $(DESIGN_JSON) --binary $< \
	  --out $(PORT_TRACE)/$*/runs --jobs $(PORT_TRACE_JOBS) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# COMPARISON
# A release RTL patch that is in lowpower/ but not among the release's
# patches would leave both sides on revision 0x02, so that is refused.
port-trace: $(PORT_TRACE)/revision_0x02/runs.txt $(PORT_TRACE)/release_1.4/runs.txt
	@if [ -f $(PORT_TRACE_RTL_PATCH) ] && [ -z "$(filter $(PORT_TRACE_RTL_PATCH),$(RELEASE_SOURCE_PATCHES))" ]; then \
	  echo "$(PORT_TRACE_RTL_PATCH) is not among RELEASE_SOURCE_PATCHES, so release 1.4 would run revision 0x02's RTL."; \
	  exit 1; fi
	@[ -f $(PORT_TRACE_RTL_PATCH) ] || echo "There is no $(PORT_TRACE_RTL_PATCH) yet, so both sides run revision 0x02's RTL."
	flock $(PORT_TRACE_LOCK) python3 scripts/port_trace.py compare --design $(DESIGN_JSON) --jobs $(PORT_TRACE_JOBS) \
	  --reference $(PORT_TRACE)/revision_0x02/runs --reference-chip $(PORT_TRACE_REFERENCE)/rtl/edm_chip.sv \
	  --candidate $(PORT_TRACE)/release_1.4/runs --candidate-chip $(RELEASE_SOURCE)/rtl/edm_chip.sv \
	  --names "revision 0x02" "release 1.4"

# The bad case must differ at a port in at least one run, while revision
# 0x02 passes its testbench in every run.
port-trace-bad: $(PORT_TRACE)/revision_0x02/runs.txt $(PORT_TRACE)/bad/runs.txt
	@flock $(PORT_TRACE_LOCK) python3 scripts/port_trace.py compare --design $(DESIGN_JSON) --jobs $(PORT_TRACE_JOBS) \
	  --reference $(PORT_TRACE)/revision_0x02/runs --reference-chip $(PORT_TRACE_REFERENCE)/rtl/edm_chip.sv \
	  --candidate $(PORT_TRACE)/bad/runs --candidate-chip $(PORT_TRACE_BAD)/rtl/edm_chip.sv \
	  --names "revision 0x02" "the bad case" > $(PORT_TRACE)/bad/compare.txt; \
	  status=$$?; cat $(PORT_TRACE)/bad/compare.txt; \
	  if [ $$status -eq 1 ] && grep -q ': differs at ' $(PORT_TRACE)/bad/compare.txt \
	    && ! grep -q 'FAIL, revision 0x02 ' $(PORT_TRACE)/bad/compare.txt; then \
	    echo "The port trace comparison refused the gate that closes a cycle early, as it must."; \
	  else echo "The port trace comparison did not refuse the gate that closes a cycle early."; exit 1; fi
