# CLOCK GATE AND MACRO ACTIVITY
# The workload run is traced whole from sim/activity_top.sv, and the tables
# are taken in frame 2's second shot, its first shot and the whole workload,
# with the windows from the run's own FIGURE lines.
.PHONY: power-activity power-activity-bad

ACTIVITY_DIR := $(BUILD_DIR)/activity
ACTIVITY_PERIOD_NS := $(CORE_PERIOD)
ACTIVITY_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' 2>/dev/null)

# The accumulator's pipeline stages and the candidate lists are arrays,
# which the simulator dumps only when asked to (tools/sim.mk).
ACTIVITY_TRACE_ARGS := $(SIM_TRACE_ARRAYS)

# More windows can be named on the command line, for example
# ACTIVITY_WINDOWS=fit=740005:742555.
ACTIVITY_WINDOWS :=

$(ACTIVITY_DIR)/workload.vcd: $(RELEASE_SOURCE)/applied.txt sim/activity_top.sv
	mkdir -p $(ACTIVITY_DIR)
	$(call simulate,activity_top,$(KIT_MODELS) $(DESIGN_FILES) $(ACTIVITY_BENCH_FILES) sim/activity_top.sv,+test=workload \
	  $(ACTIVITY_TRACE_ARGS) +activity_trace=$@.run +period_ns=$(ACTIVITY_PERIOD_NS),$(ACTIVITY_DIR)/workload.log) \
	  || { tail -20 $(ACTIVITY_DIR)/workload.log; exit 1; }
	grep -E '^FIGURE |^BENCH ' $(ACTIVITY_DIR)/workload.log
	mv $@.run $@

power-activity: $(ACTIVITY_DIR)/workload.vcd scripts/gate_activity.py
	python3 scripts/gate_activity.py --design $(DESIGN_JSON) --trace $< --log $(ACTIVITY_DIR)/workload.log \
	  --period-ns $(ACTIVITY_PERIOD_NS) $(foreach window,$(ACTIVITY_WINDOWS),--window $(window)) \
	  --write-names $(ACTIVITY_DIR)/names.tsv --out $(ACTIVITY_DIR) | tee $(ACTIVITY_DIR)/activity.txt
	grep -qx 'ACTIVITY PASS' $(ACTIVITY_DIR)/activity.txt

# A hand-made trace at a 10 ns period against its own list of names. An edge
# of the clock is missing in the second window, a gate and a macro of the
# list are missing from the trace, and one line is cut short. Each must be
# refused.
ACTIVITY_BAD := tests/cases/gate_activity_bad
ACTIVITY_BAD_ERRORS := 'window second: 3 adc_clk edges' 'gate u_core.u_unit.u_gate_data is missing' \
  'macro u_core.u_unit.u_store.u_macro is missing' "line 'b10' at 25.000 ns: unreadable"

power-activity-bad:
	mkdir -p $(ACTIVITY_DIR)/bad
	@if python3 scripts/gate_activity.py --names $(ACTIVITY_BAD)/names.tsv --trace $(ACTIVITY_BAD)/trace.vcd \
	    --log $(ACTIVITY_BAD)/run.log --period-ns 10 --out $(ACTIVITY_DIR)/bad > $(ACTIVITY_DIR)/bad/activity.txt; then \
	  cat $(ACTIVITY_DIR)/bad/activity.txt; echo "The activity check passed the bad case."; exit 1; fi
	@grep '^ACTIVITY ' $(ACTIVITY_DIR)/bad/activity.txt
	@for error in $(ACTIVITY_BAD_ERRORS); do \
	  grep -qF "$$error" $(ACTIVITY_DIR)/bad/activity.txt \
	    || { echo "The activity check did not refuse the bad case for: $$error"; exit 1; }; done
	@echo "The activity check refused the bad case on every count, as it must."
