# TIMED SIMULATION
# The scan and BIST runs again on the final netlist, with the delays of the
# routed layout at the slow and the fast corner. These show what the runs
# without delays cannot: the staggered group clocks, the chain crossings
# between groups and the macros' early clock.
TIMED_BUILD ?= $(BUILD_DIR)/sim_timed
TIMED_NETLIST ?= $(BUILD_DIR)/final/edm_chip.v
TIMED_CHAINS ?= $(BUILD_DIR)/place/scan_chains.tsv
TIMED_CORNERS := slow fast
TIMED_BAD_CASE := tests/cases/timed_sdf_stretched

# The core period of the timed BIST runs, which a speed grade sets, and the
# bad cases that only a shorter period can refuse.
TIMED_PERIOD_NS ?= 10.0
TIMED_PERIOD_BAD ?=

.PHONY: timed-sims timed-sims-bad timed-bist-period-bad
.PHONY: $(foreach corner,$(TIMED_CORNERS),timed-scan-$(corner) timed-bist-$(corner))
.PHONY: $(foreach corner,$(TIMED_CORNERS),timed-scan-bad-$(corner) timed-bist-bad-$(corner) timed-bist-period-bad-$(corner))

timed-sims: $(foreach corner,$(TIMED_CORNERS),timed-scan-$(corner) timed-bist-$(corner))
timed-sims-bad: $(foreach corner,$(TIMED_CORNERS),timed-scan-bad-$(corner) timed-bist-bad-$(corner)) $(TIMED_PERIOD_BAD)

# DELAYS
# One layout session a corner, with that corner's libraries alone, on the
# wires extracted from the final database as HANDOFF_PARASITICS chooses
# (flow/handoff.mk), in the folder SDF_DIR. The delays carry neither the OCV
# derate nor crosstalk, so the margins of the timing sign-off are not repeated
# here.
SDF_LIB_FILES_slow = $(SYNTH_LIB_FILES)
SDF_LIB_FILES_fast = $(FAST_LIB_FILES)
SDF_SCRIPTS := flow/write_sdf.tcl flow/extract_signoff.tcl
SDF_VARIABLES := FLOW_MODES EXTRACT_ARGS SDF_WRITE_ARGS $(HANDOFF_EXTRACTION)

.PRECIOUS: $(SDF_DIR)/edm_chip_%.sdf

$(foreach corner,$(TIMED_CORNERS),$(SDF_DIR)/edm_chip_$(corner).sha): $(SDF_DIR)/edm_chip_%.sha: \
  flow-stamps $(BUILD_DIR)/final/edm_chip.def
	$(handoff_parasitics_check)
	$(call stage_stamp,$@,$(BUILD_DIR)/final/edm_chip.odb $(SDF_SCRIPTS) $(CONSTRAINT_FILES),$(SDF_VARIABLES) SDF_LIB_FILES_$*)

$(SDF_DIR)/edm_chip_%.sdf: TOOL_THREADS = $(SIM_THREADS)
$(SDF_DIR)/edm_chip_%.sdf: $(SDF_DIR)/edm_chip_%.sha
	mkdir -p $(SDF_DIR)
	CORNER=$* CORNER_LIB_FILES="$(SDF_LIB_FILES_$*)" PLATFORM_DIR=$(PLATFORM_DIR) DB_IN=$(BUILD_DIR)/final/edm_chip.odb \
	  HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) TIMING_SPEF=$(SDF_DIR)/edm_chip_$*.spef SDF_OUT=$@.new \
	  $(call run_layout_script,flow/write_sdf.tcl,$(SDF_DIR)/edm_chip_$*.log)
	mv $@.new $@
	grep -m2 -E '^ *\((VOLTAGE|TEMPERATURE) ' $@

# SCAN
# The run without delays writes the unload that the timed runs must repeat
# bit for bit, from the same testbench.
$(TIMED_BUILD)/scan/reference.txt: $(TIMED_NETLIST) $(TIMED_CHAINS) sim/scan_timed_tb.sv
	mkdir -p $(dir $@)
	$(call simulate,scan_timed_tb,$(KIT_MODELS) $(TIMED_NETLIST) sim/scan_timed_tb.sv,+chains=$(TIMED_CHAINS) +unload=$@.run,$(TIMED_BUILD)/scan/reference.log) \
	  || { tail -20 $(TIMED_BUILD)/scan/reference.log; exit 1; }
	grep -E '^(FLUSH|UNLOAD)' $(TIMED_BUILD)/scan/reference.log
	grep -qx 'SCAN PASS' $(TIMED_BUILD)/scan/reference.log
	mv $@.run $@

$(foreach corner,$(TIMED_CORNERS),timed-scan-$(corner)): timed-scan-%: $(SDF_DIR)/edm_chip_%.sdf $(TIMED_BUILD)/scan/reference.txt
	$(call simulate_timed,scan_timed_tb,$(KIT_MODELS) $(TIMED_NETLIST) sim/scan_timed_tb.sv,+chains=$(TIMED_CHAINS) \
	  +unload=$(TIMED_BUILD)/scan/$*.txt +reference=$(TIMED_BUILD)/scan/reference.txt,$(TIMED_BUILD)/scan/$*.log,$<,$*,$(TIMED_BUILD)/scan/$*_violations.tsv) \
	  || { tail -30 $(TIMED_BUILD)/scan/$*.log; exit 1; }
	$(call check_sdf_annotation,$(TIMED_BUILD)/scan/$*.log,$<)
	grep -E '^(FLUSH|UNLOAD)' $(TIMED_BUILD)/scan/$*.log
	$(call check_timing_violations,$(TIMED_BUILD)/scan/$*.log,$(TIMED_BUILD)/scan/$*_violations.tsv,0)
	cmp $(TIMED_BUILD)/scan/reference.txt $(TIMED_BUILD)/scan/$*.txt
	grep -qx 'SCAN PASS' $(TIMED_BUILD)/scan/$*.log

# In the copy of the SDF, the wire from group 2 into group 1 of chain 2 takes
# 140 ns, more than the three scan periods from the group 2 edge that
# launches a bit to the group 1 edge that must take it. The bit arrives past
# that edge and its hold, so the chain takes it a round late.
$(foreach corner,$(TIMED_CORNERS),timed-scan-bad-$(corner)): timed-scan-bad-%: $(SDF_DIR)/edm_chip_%.sdf $(TIMED_BUILD)/scan/reference.txt
	mkdir -p $(TIMED_BUILD)/scan_bad
	python3 sim/edit_sdf.py --sdf $< --chains $(TIMED_CHAINS) --edits $(TIMED_BAD_CASE)/scan_crossing.tsv \
	  --out $(TIMED_BUILD)/scan_bad/$*.sdf
	@$(call simulate_timed,scan_timed_tb,$(KIT_MODELS) $(TIMED_NETLIST) sim/scan_timed_tb.sv,+chains=$(TIMED_CHAINS) \
	  +unload=$(TIMED_BUILD)/scan_bad/$*.txt +reference=$(TIMED_BUILD)/scan/reference.txt,$(TIMED_BUILD)/scan_bad/$*.log,$(TIMED_BUILD)/scan_bad/$*.sdf,$*,$(TIMED_BUILD)/scan_bad/$*_violations.tsv); \
	  $(call check_sdf_annotation,$(TIMED_BUILD)/scan_bad/$*.log,$(TIMED_BUILD)/scan_bad/$*.sdf) || exit 1; \
	  grep -E '^(FLUSH|UNLOAD [0-9])|^SCAN (PASS|FAIL)' $(TIMED_BUILD)/scan_bad/$*.log; \
	  if grep -qx 'SCAN FAIL' $(TIMED_BUILD)/scan_bad/$*.log; then echo "The timed scan run at $* refused the late crossing, as it must."; \
	  else echo "The timed scan run at $* did not refuse the late crossing."; exit 1; fi

# MEMORY BIST
# Every macro passes, and a stuck cell in each macro in turn shows that
# macro's flag alone. The macro models have no timing inside, so the
# simulator times each macro at its pins from the SDF: the clock-to-output
# time and the checks of the Liberty view, nothing more.
#
# The testbench holds both resets for their first 200 ns, which is 20 core
# cycles at 10 ns and the ring reset's four ring cycles at any shorter period.
# Timing checks before then come from the inputs settling from time zero, so
# they are left out.
TIMED_BIST_FROM_NS := 200

# The testbench prints the core period it ran at. A run at any other period
# than the one asked for fails.
# $(call check_core_period,LOG,PERIOD_NS)
check_core_period = awk -v period=$(2) '/^core period / { lines++; print; if (($$3 - period) ^ 2 > 1e-8) bad = 1 } \
  END { if (lines != 1) { print lines + 0, "core period lines in the log"; bad = 1 } \
    if (bad) print "the run did not use the core period of", period, "ns"; exit bad }' $(1)

$(foreach corner,$(TIMED_CORNERS),timed-bist-$(corner)): timed-bist-%: $(SDF_DIR)/edm_chip_%.sdf $(STUCK_MACRO_MODELS)
	mkdir -p $(TIMED_BUILD)/bist
	$(call simulate_timed,bist_tb,$(KIT_MODELS) $(TIMED_NETLIST) sim/bist_tb.sv,+core_period_ns=$(TIMED_PERIOD_NS),$(TIMED_BUILD)/bist/$*_clean.log,$<,$*,$(TIMED_BUILD)/bist/$*_clean_violations.tsv) \
	  || { tail -20 $(TIMED_BUILD)/bist/$*_clean.log; exit 1; }
	$(call check_sdf_annotation,$(TIMED_BUILD)/bist/$*_clean.log,$<)
	$(call check_core_period,$(TIMED_BUILD)/bist/$*_clean.log,$(TIMED_PERIOD_NS))
	grep 'BIST done' $(TIMED_BUILD)/bist/$*_clean.log
	$(call check_timing_violations,$(TIMED_BUILD)/bist/$*_clean.log,$(TIMED_BUILD)/bist/$*_clean_violations.tsv,$(TIMED_BIST_FROM_NS))
	grep -qx 'BIST PASS' $(TIMED_BUILD)/bist/$*_clean.log
	flag=0; for macro in $(BIST_FLAGS); do \
	  log=$(TIMED_BUILD)/bist/$*_stuck_$$macro.log; \
	  $(call simulate_timed,bist_tb,$(STUCK_MODELS) $(TIMED_NETLIST) sim/bist_tb.sv,+core_period_ns=$(TIMED_PERIOD_NS) +stuck_macro=$$macro +expect_flag=$$flag,$$log,$<,$*,$${log%.log}_violations.tsv) \
	    || { tail -20 $$log; exit 1; }; \
	  $(call check_sdf_annotation,$$log,$<) > $$log.checks || { cat $$log.checks; exit 1; }; \
	  $(call check_core_period,$$log,$(TIMED_PERIOD_NS)) >> $$log.checks || { cat $$log.checks; exit 1; }; \
	  echo "$$macro: $$(grep 'BIST done' $$log)"; \
	  $(call check_timing_violations,$$log,$${log%.log}_violations.tsv,$(TIMED_BIST_FROM_NS)) >> $$log.checks \
	    || { cat $$log.checks; exit 1; }; \
	  grep -qx 'BIST PASS' $$log || exit 1; \
	  flag=$$((flag + 1)); \
	done

# In the copy of the SDF, the template macro's clock-to-output time is 15 ns,
# longer than the core period, so its read register takes the word of the
# previous read and the BIST must flag that macro.
$(foreach corner,$(TIMED_CORNERS),timed-bist-bad-$(corner)): timed-bist-bad-%: $(SDF_DIR)/edm_chip_%.sdf
	mkdir -p $(TIMED_BUILD)/bist_bad
	python3 sim/edit_sdf.py --sdf $< --chains $(TIMED_CHAINS) --edits $(TIMED_BAD_CASE)/macro_access.tsv \
	  --out $(TIMED_BUILD)/bist_bad/$*.sdf
	@$(call simulate_timed,bist_tb,$(KIT_MODELS) $(TIMED_NETLIST) sim/bist_tb.sv,+core_period_ns=$(TIMED_PERIOD_NS),$(TIMED_BUILD)/bist_bad/$*.log,$(TIMED_BUILD)/bist_bad/$*.sdf,$*,$(TIMED_BUILD)/bist_bad/$*_violations.tsv); \
	  $(call check_sdf_annotation,$(TIMED_BUILD)/bist_bad/$*.log,$(TIMED_BUILD)/bist_bad/$*.sdf) || exit 1; \
	  $(call check_core_period,$(TIMED_BUILD)/bist_bad/$*.log,$(TIMED_PERIOD_NS)) || exit 1; \
	  grep -E 'BIST done|expected' $(TIMED_BUILD)/bist_bad/$*.log; \
	  if grep -qx 'BIST FAIL' $(TIMED_BUILD)/bist_bad/$*.log; then echo "The timed BIST run at $* refused the slow macro, as it must."; \
	  else echo "The timed BIST run at $* did not refuse the slow macro."; exit 1; fi

# In the copy of the SDF, one measurement macro reads in 9 ns. That fits a
# 10.0 ns core period and not 8.0 ns, so the run at 10.0 must pass and the run
# at 8.0 must show that macro's flag. A bench that kept its own period would
# pass both.
TIMED_PERIOD_CASE := $(TIMED_BAD_CASE)/macro_read_9ns.tsv
TIMED_PERIOD_PASS_NS := 10.0
TIMED_PERIOD_FAIL_NS := 8.0

timed-bist-period-bad: $(foreach corner,$(TIMED_CORNERS),timed-bist-period-bad-$(corner))

$(foreach corner,$(TIMED_CORNERS),timed-bist-period-bad-$(corner)): timed-bist-period-bad-%: $(SDF_DIR)/edm_chip_%.sdf
	mkdir -p $(TIMED_BUILD)/bist_period_bad
	python3 sim/edit_sdf.py --sdf $< --chains $(TIMED_CHAINS) --edits $(TIMED_PERIOD_CASE) \
	  --out $(TIMED_BUILD)/bist_period_bad/$*.sdf
	@macro=$$(awk -F'\t' '$$1 == "iopath" { count = split($$2, path, "."); print path[count - 1] }' $(TIMED_PERIOD_CASE)); \
	  flag=-1; position=0; for name in $(BIST_FLAGS); do \
	    if [ "$$name" = "$$macro" ]; then flag=$$position; fi; position=$$((position + 1)); done; \
	  if [ $$flag -lt 0 ]; then echo "$(TIMED_PERIOD_CASE) names no macro of the BIST"; exit 1; fi; \
	  sdf=$(TIMED_BUILD)/bist_period_bad/$*.sdf; \
	  log=$(TIMED_BUILD)/bist_period_bad/$*_$(TIMED_PERIOD_PASS_NS).log; \
	  $(call simulate_timed,bist_tb,$(KIT_MODELS) $(TIMED_NETLIST) sim/bist_tb.sv,+core_period_ns=$(TIMED_PERIOD_PASS_NS),$$log,$$sdf,$*,$${log%.log}_violations.tsv); \
	  $(call check_sdf_annotation,$$log,$$sdf) || exit 1; \
	  $(call check_core_period,$$log,$(TIMED_PERIOD_PASS_NS)) || exit 1; \
	  grep 'BIST done' $$log; \
	  $(call check_timing_violations,$$log,$${log%.log}_violations.tsv,$(TIMED_BIST_FROM_NS)) \
	    || { echo "The timed BIST run at $* and $(TIMED_PERIOD_PASS_NS) ns did not meet the timing checks."; exit 1; }; \
	  grep -qx 'BIST PASS' $$log || { echo "The timed BIST run at $* and $(TIMED_PERIOD_PASS_NS) ns refused the 9 ns read of $$macro."; exit 1; }; \
	  log=$(TIMED_BUILD)/bist_period_bad/$*_$(TIMED_PERIOD_FAIL_NS).log; \
	  $(call simulate_timed,bist_tb,$(KIT_MODELS) $(TIMED_NETLIST) sim/bist_tb.sv,+core_period_ns=$(TIMED_PERIOD_FAIL_NS),$$log,$$sdf,$*,$${log%.log}_violations.tsv); \
	  $(call check_sdf_annotation,$$log,$$sdf) || exit 1; \
	  $(call check_core_period,$$log,$(TIMED_PERIOD_FAIL_NS)) || exit 1; \
	  grep -E 'BIST done|expected' $$log; \
	  flags=$$(sed -n 's/^BIST done .*fail flags \([01xz]*\)$$/\1/p' $$log); \
	  if grep -qx 'BIST FAIL' $$log && [ $${#flags} -eq 9 ] && [ "$${flags:$$((8 - flag)):1}" = 1 ]; then \
	    echo "The timed BIST run at $* and $(TIMED_PERIOD_FAIL_NS) ns refused the 9 ns read of $$macro, as it must."; \
	  else echo "The timed BIST run at $* and $(TIMED_PERIOD_FAIL_NS) ns did not flag the 9 ns read of $$macro."; exit 1; fi
