# PORT TRACE
# A release's RTL patch must leave every output port as the release before
# it drives it, in every cycle of every bench run that both share. Both
# sides run the release's own bench under sim/port_trace_top.sv, which
# records each change of an output, and differ in the RTL patch alone.
.PHONY: port-trace port-trace-bad

# The release's patch list and its patched copy (flow/release_sources.mk)
# must be set before these rules are read.
ifeq ($(strip $(RELEASE_SOURCE)),)
$(error lowpower/port_trace.mk is read before RELEASE_SOURCE is set)
endif
ifeq ($(strip $(RELEASE_SOURCE_PATCHES)),)
$(error lowpower/port_trace.mk is read before RELEASE_SOURCE_PATCHES is set)
endif

# RELEASES
# Release 1.4's clock gates against revision 0x02, over every run of its
# bench. Release 1.5's single-port buffers against release 1.7, the
# two-port part of the same revision, over the eleven runs of release 1.4's
# bench. The revision run is left out: a BIST run that waits for a shot
# begins its march when the accumulator has written its last bins, which the
# single-port accumulator does a cycle sooner. Release 1.7's RTL needs the
# two-port model of its measurement halves. The bad case of release 1.5 may
# also be refused by a failing run.
ifeq ($(RELEASE),1.4)
PORT_TRACE_RTL_PATCH := lowpower/release_1.4_rtl.patch
PORT_TRACE_BAD_PATCH := tests/cases/port_trace_bad/gate_early.patch
PORT_TRACE_BAD_CHANGE := the gate that closes a cycle early
PORT_TRACE_REFUSALS := : differs at
PORT_TRACE_REFERENCE_SIDE := revision_0x02
PORT_TRACE_REFERENCE_NAME := revision 0x02
PORT_TRACE_CANDIDATE_SIDE := release_1.4
PORT_TRACE_CANDIDATE_NAME := release 1.4
PORT_TRACE_RUNS := $(DESIGN_JSON)
PORT_TRACE_REFERENCE_MODELS :=
else ifeq ($(RELEASE),1.5)
PORT_TRACE_RTL_PATCH := derivative/release_1.5_rtl.patch derivative/revision_0x03_rtl.patch revision4/revision_0x04_rtl.patch
PORT_TRACE_REFERENCE_RTL_PATCH := revision3/revision_0x03_rtl.patch revision4/revision_0x04_rtl.patch
PORT_TRACE_BAD_PATCH := tests/cases/port_trace_slot_late/write_slot_late.patch
PORT_TRACE_BAD_CHANGE := the write slot moved a cycle late
PORT_TRACE_REFUSALS := : differs at |: FAIL, the bad case
PORT_TRACE_REFERENCE_SIDE := release_1.7
PORT_TRACE_REFERENCE_NAME := release 1.7
PORT_TRACE_CANDIDATE_SIDE := release_1.5
PORT_TRACE_CANDIDATE_NAME := release 1.5
PORT_TRACE_RUNS := lowpower/design.json
PORT_TRACE_REFERENCE_MODELS := build/sim/bist_models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
else
$(error lowpower/port_trace.mk has no port trace for release $(RELEASE))
endif

PORT_TRACE := $(BUILD_DIR)/port_trace
PORT_TRACE_JOBS := 4
PORT_TRACE_LOCK := $(PORT_TRACE)/simulator.lock
PORT_TRACE_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
PORT_TRACE_DESIGNS := --design $(DESIGN_JSON) --runs-of $(PORT_TRACE_RUNS)

# The design and bench files of the release's design file, taken from
# another copy of the sources, with the kit's cell and macro models of the
# bench and any macro models that only the reference uses.
# $(call port_trace_files,SOURCE_DIR[,MORE_MODELS])
port_trace_files = $(STUCK_MODELS) $(2) $(patsubst $(RELEASE_SOURCE)/%,$(1)/%,$(DESIGN_FILES) $(PORT_TRACE_BENCH_FILES)) \
  sim/port_trace_top.sv

# Builds, runs and comparisons hold one lock, so that no more than
# PORT_TRACE_JOBS threads run at once whatever make's -j is.
# $(call port_trace_simulation,SIDE,SOURCE_DIR[,MORE_MODELS])
define port_trace_simulation
	@test -z "$(filter-out $(RELEASE_SOURCE)/%,$(DESIGN_FILES) $(PORT_TRACE_BENCH_FILES))" \
	  || { echo "$(DESIGN_JSON) names files outside $(RELEASE_SOURCE)"; exit 1; }
	rm -rf $(PORT_TRACE)/$(1)/obj
	flock $(PORT_TRACE_LOCK) $(call port_trace_build,$(PORT_TRACE)/$(1)/obj,$(call port_trace_files,$(2),$(3)),$(PORT_TRACE)/$(1)/build.log) \
	  || { tail -20 $(PORT_TRACE)/$(1)/build.log; exit 1; }
	test -x $@
endef

# REFERENCE
# The release's patch list without its RTL patches, and with the
# reference's own RTL patch where it has one, so that both sides run the
# release's own testbench.
PORT_TRACE_REFERENCE := $(PORT_TRACE)/$(PORT_TRACE_REFERENCE_SIDE)/source
PORT_TRACE_REFERENCE_PATCHES := $(filter-out $(PORT_TRACE_RTL_PATCH),$(RELEASE_SOURCE_PATCHES)) $(PORT_TRACE_REFERENCE_RTL_PATCH)

$(PORT_TRACE_REFERENCE)/inputs.sha: flow-stamps
	$(call content_stamp,$@,$(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv tb/*/*.v sim/*.sv)) $(PORT_TRACE_REFERENCE_PATCHES))

$(PORT_TRACE_REFERENCE)/applied.txt: $(PORT_TRACE_REFERENCE)/inputs.sha
	rm -rf $(PORT_TRACE_REFERENCE)/rtl $(PORT_TRACE_REFERENCE)/tb $(PORT_TRACE_REFERENCE)/sim
	cp -r rtl tb sim $(PORT_TRACE_REFERENCE)/
	for patch in $(PORT_TRACE_REFERENCE_PATCHES); do patch -p1 -d $(PORT_TRACE_REFERENCE) < $$patch || exit 1; done > $@.new
	mv $@.new $@

$(PORT_TRACE)/$(PORT_TRACE_REFERENCE_SIDE)/inputs.sha: flow-stamps $(PORT_TRACE_REFERENCE)/applied.txt \
  $(PORT_TRACE_REFERENCE_MODELS) | bench-models
	$(call content_stamp,$@,$(call port_trace_files,$(PORT_TRACE_REFERENCE),$(PORT_TRACE_REFERENCE_MODELS)))

$(PORT_TRACE)/$(PORT_TRACE_REFERENCE_SIDE)/obj/port_trace: $(PORT_TRACE)/$(PORT_TRACE_REFERENCE_SIDE)/inputs.sha
	$(call port_trace_simulation,$(PORT_TRACE_REFERENCE_SIDE),$(PORT_TRACE_REFERENCE),$(PORT_TRACE_REFERENCE_MODELS))

# CANDIDATE
$(PORT_TRACE)/$(PORT_TRACE_CANDIDATE_SIDE)/inputs.sha: flow-stamps $(RELEASE_SOURCE)/applied.txt | bench-models
	$(call content_stamp,$@,$(call port_trace_files,$(RELEASE_SOURCE)))

$(PORT_TRACE)/$(PORT_TRACE_CANDIDATE_SIDE)/obj/port_trace: $(PORT_TRACE)/$(PORT_TRACE_CANDIDATE_SIDE)/inputs.sha
	$(call port_trace_simulation,$(PORT_TRACE_CANDIDATE_SIDE),$(RELEASE_SOURCE))

# BAD CASE
# The release's sources with one change that moves a port. The patch must
# apply exactly.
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
# The shared runs, each with the core period last, four at a time on one
# thread each. A run that fails its testbench is still kept: the comparison
# refuses it.
$(PORT_TRACE)/%/runs.txt: $(PORT_TRACE)/%/obj/port_trace $(DESIGN_JSON) $(PORT_TRACE_RUNS) scripts/port_trace.py
	flock $(PORT_TRACE_LOCK) python3 scripts/port_trace.py run $(PORT_TRACE_DESIGNS) --binary $< \
	  --out $(PORT_TRACE)/$*/runs --jobs $(PORT_TRACE_JOBS) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# COMPARISON
# An RTL patch that is not among the release's patches would leave both
# sides on the reference's RTL, and a missing or empty one too, so each of
# these is refused.
port-trace: $(PORT_TRACE)/$(PORT_TRACE_REFERENCE_SIDE)/runs.txt $(PORT_TRACE)/$(PORT_TRACE_CANDIDATE_SIDE)/runs.txt
	@for patch in $(PORT_TRACE_RTL_PATCH); do \
	  if ! echo " $(RELEASE_SOURCE_PATCHES) " | grep -q " $$patch "; then \
	    echo "$$patch is not among RELEASE_SOURCE_PATCHES, so $(PORT_TRACE_CANDIDATE_NAME) would run $(PORT_TRACE_REFERENCE_NAME)'s RTL."; \
	    exit 1; fi; \
	  [ -s $$patch ] || { echo "$$patch is missing or empty, so both sides run the same RTL."; exit 1; }; done
	flock $(PORT_TRACE_LOCK) python3 scripts/port_trace.py compare $(PORT_TRACE_DESIGNS) --jobs $(PORT_TRACE_JOBS) \
	  --reference $(PORT_TRACE)/$(PORT_TRACE_REFERENCE_SIDE)/runs --reference-chip $(PORT_TRACE_REFERENCE)/rtl/edm_chip.sv \
	  --candidate $(PORT_TRACE)/$(PORT_TRACE_CANDIDATE_SIDE)/runs --candidate-chip $(RELEASE_SOURCE)/rtl/edm_chip.sv \
	  --names "$(PORT_TRACE_REFERENCE_NAME)" "$(PORT_TRACE_CANDIDATE_NAME)"

# The bad case must be refused in at least one run, while the reference
# passes its testbench in every run.
port-trace-bad: $(PORT_TRACE)/$(PORT_TRACE_REFERENCE_SIDE)/runs.txt $(PORT_TRACE)/bad/runs.txt
	@flock $(PORT_TRACE_LOCK) python3 scripts/port_trace.py compare $(PORT_TRACE_DESIGNS) --jobs $(PORT_TRACE_JOBS) \
	  --reference $(PORT_TRACE)/$(PORT_TRACE_REFERENCE_SIDE)/runs --reference-chip $(PORT_TRACE_REFERENCE)/rtl/edm_chip.sv \
	  --candidate $(PORT_TRACE)/bad/runs --candidate-chip $(PORT_TRACE_BAD)/rtl/edm_chip.sv \
	  --names "$(PORT_TRACE_REFERENCE_NAME)" "the bad case" > $(PORT_TRACE)/bad/compare.txt; \
	  status=$$?; cat $(PORT_TRACE)/bad/compare.txt; \
	  if [ $$status -eq 1 ] && grep -Eq '$(PORT_TRACE_REFUSALS)' $(PORT_TRACE)/bad/compare.txt \
	    && ! grep -q 'FAIL, $(PORT_TRACE_REFERENCE_NAME) ' $(PORT_TRACE)/bad/compare.txt; then \
	    echo "The port trace comparison refused $(PORT_TRACE_BAD_CHANGE), as it must."; \
	  else echo "The port trace comparison did not refuse $(PORT_TRACE_BAD_CHANGE)."; exit 1; fi
