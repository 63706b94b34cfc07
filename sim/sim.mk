include tools/sim.mk

# INPUTS
# The placed netlist until the routed one exists. Both can be set on the
# command line, for example to run the checks on the final netlist.
SIM_BUILD ?= $(BUILD_DIR)/sim
SIM_NETLIST ?= $(BUILD_DIR)/place/placed.v
SIM_CHAINS ?= $(BUILD_DIR)/place/scan_chains.tsv

ifneq ($(RELEASE),1.2)
$(BUILD_DIR)/place/placed.v $(BUILD_DIR)/place/scan_chains.tsv: $(BUILD_DIR)/place/placed.def ;
endif

# KIT MODELS
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v
SRAM_CORE_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SRAM_MODELS := $(SRAM_CORE_MODELS) $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v)
KIT_MODELS := $(CELL_MODELS) $(SRAM_MODELS)

.PHONY: sim-checks sim-checks-bad scan-sim scan-sim-bad scan-edges-bad startup-sim startup-sim-bad bist-sim bist-sim-bad \
  bench-models lanes7 lanes7-bad

sim-checks: scan-sim startup-sim bist-sim lanes7
sim-checks-bad: scan-sim-bad scan-edges-bad startup-sim-bad bist-sim-bad lanes7-bad

# SCAN SHIFT
# The testbench watches the clock pin of every register in the chain table
# through a module generated from that table.
SCAN_RESULTS := -E '^[0-9]+ scan cycles|^EDGE |^SCAN (PASS|FAIL)$$'

scan-sim: $(SIM_NETLIST) $(SIM_CHAINS)
	mkdir -p $(SIM_BUILD)/scan
	python3 sim/scan_clock_taps.py --chains $(SIM_CHAINS) --out $(SIM_BUILD)/scan/clock_taps.sv
	$(call simulate,scan_tb,$(KIT_MODELS) $(SIM_NETLIST) $(SIM_BUILD)/scan/clock_taps.sv sim/scan_tb.sv,+chains=$(SIM_CHAINS),$(SIM_BUILD)/scan/scan.log) \
	  || { tail -20 $(SIM_BUILD)/scan/scan.log; exit 1; }
	grep $(SCAN_RESULTS) $(SIM_BUILD)/scan/scan.log
	grep -qx 'SCAN PASS' $(SIM_BUILD)/scan/scan.log

# A register of chain 5 is bypassed, so that chain is one place short.
scan-sim-bad: $(SIM_NETLIST) $(SIM_CHAINS)
	mkdir -p $(SIM_BUILD)/scan_bad
	python3 sim/edit_netlist.py --netlist $(SIM_NETLIST) --chains $(SIM_CHAINS) \
	  --edits tests/cases/scan_skipped_flop/edits.tsv --out $(SIM_BUILD)/scan_bad/netlist.v
	python3 sim/scan_clock_taps.py --chains $(SIM_CHAINS) --out $(SIM_BUILD)/scan_bad/clock_taps.sv
	@$(call simulate,scan_tb,$(KIT_MODELS) $(SIM_BUILD)/scan_bad/netlist.v $(SIM_BUILD)/scan_bad/clock_taps.sv sim/scan_tb.sv,+chains=$(SIM_CHAINS),$(SIM_BUILD)/scan_bad/scan.log); \
	  grep $(SCAN_RESULTS) $(SIM_BUILD)/scan_bad/scan.log; \
	  if grep -qx 'SCAN FAIL' $(SIM_BUILD)/scan_bad/scan.log; then echo "The scan check refused the broken chain, as it must."; \
	  else echo "The scan check did not refuse the broken chain."; exit 1; fi

# Every group clock gate is held open, so each shift edge clocks all four
# groups. The clock count itself must refuse it, not only the flush.
scan-edges-bad: $(SIM_NETLIST) $(SIM_CHAINS)
	mkdir -p $(SIM_BUILD)/scan_edges_bad
	python3 sim/edit_netlist.py --netlist $(SIM_NETLIST) --chains $(SIM_CHAINS) \
	  --edits tests/cases/scan_gates_open/edits.tsv --out $(SIM_BUILD)/scan_edges_bad/netlist.v
	python3 sim/scan_clock_taps.py --chains $(SIM_CHAINS) --out $(SIM_BUILD)/scan_edges_bad/clock_taps.sv
	@$(call simulate,scan_tb,$(KIT_MODELS) $(SIM_BUILD)/scan_edges_bad/netlist.v $(SIM_BUILD)/scan_edges_bad/clock_taps.sv sim/scan_tb.sv,+chains=$(SIM_CHAINS),$(SIM_BUILD)/scan_edges_bad/scan.log); \
	  grep $(SCAN_RESULTS) $(SIM_BUILD)/scan_edges_bad/scan.log; \
	  if grep -qx 'EDGE FAIL' $(SIM_BUILD)/scan_edges_bad/scan.log && grep -qx 'SCAN FAIL' $(SIM_BUILD)/scan_edges_bad/scan.log; \
	  then echo "The edge count refused the open group gates, as it must."; \
	  else echo "The edge count did not refuse the open group gates."; exit 1; fi

# START-UP FROM UNKNOWN
STARTUP_TB ?= sim/startup_tb.sv

startup-sim: $(SIM_NETLIST) $(STARTUP_TB)
	mkdir -p $(SIM_BUILD)/startup
	$(call simulate,startup_tb,$(KIT_MODELS) $(DESIGN_FILES) $(STARTUP_TB),,$(SIM_BUILD)/startup/rtl.log) \
	  || { tail -20 $(SIM_BUILD)/startup/rtl.log; exit 1; }
	grep -B1 -Ex 'STARTUP (PASS|FAIL)' $(SIM_BUILD)/startup/rtl.log
	grep -qx 'STARTUP PASS' $(SIM_BUILD)/startup/rtl.log
	$(call simulate,startup_tb,$(KIT_MODELS) $(SIM_NETLIST) $(STARTUP_TB),,$(SIM_BUILD)/startup/netlist.log) \
	  || { tail -20 $(SIM_BUILD)/startup/netlist.log; exit 1; }
	grep -B1 -Ex 'STARTUP (PASS|FAIL)' $(SIM_BUILD)/startup/netlist.log
	grep -qx 'STARTUP PASS' $(SIM_BUILD)/startup/netlist.log

# The host_valid register holds its own output, so it never leaves the unknown state.
startup-sim-bad: $(SIM_NETLIST) $(SIM_CHAINS)
	mkdir -p $(SIM_BUILD)/startup_bad
	python3 sim/edit_netlist.py --netlist $(SIM_NETLIST) --chains $(SIM_CHAINS) \
	  --edits tests/cases/startup_held_valid/edits.tsv --out $(SIM_BUILD)/startup_bad/netlist.v
	@$(call simulate,startup_tb,$(KIT_MODELS) $(SIM_BUILD)/startup_bad/netlist.v $(STARTUP_TB),,$(SIM_BUILD)/startup_bad/netlist.log); \
	  grep -B1 -Ex 'STARTUP (PASS|FAIL)' $(SIM_BUILD)/startup_bad/netlist.log; \
	  if grep -qx 'STARTUP FAIL' $(SIM_BUILD)/startup_bad/netlist.log; then echo "The start-up check refused the held register, as it must."; \
	  else echo "The start-up check did not refuse the held register."; exit 1; fi

# MEMORY BIST
# The faulty runs take copies of the kit's macro models whose cores can hold
# one cell stuck. Each run puts the stuck cell into one macro and must show
# that macro's flag alone, in the order of BIST_FLAGS.
BIST_FLAGS := u_meas_b0_lo u_meas_b0_hi u_meas_b1_lo u_meas_b1_hi u_ref_b0 u_ref_b1 u_template u_corr u_history
STUCK_CELL_DIR := tb/sram

# The sign-off configuration names these macro models as the bench's, so they
# stay in $(BUILD_DIR)/sim whatever SIM_BUILD is.
STUCK_MACRO_MODELS := $(foreach macro,$(SRAM_MACROS),build/sim/bist_models/$(macro).v)
# A release can add stuck-cell cores of its own (RELEASE_STUCK_CELLS), set
# before this file is read.
STUCK_MODELS := $(CELL_MODELS) $(SRAM_CORE_MODELS) $(STUCK_MACRO_MODELS) \
  $(STUCK_CELL_DIR)/edm_sram_1p_stuck_cell.sv $(STUCK_CELL_DIR)/edm_sram_2p_stuck_cell.sv $(RELEASE_STUCK_CELLS)

build/sim/bist_models/%.v: $(SRAM_DIR)/verilog/%.v
	mkdir -p $(dir $@)
	sed -e 's/SRAM_1P_behavioral_bm_bist #(/edm_sram_1p_stuck_cell #(/' \
	  -e 's/SRAM_2P_behavioral_bm_bist #(/edm_sram_2p_stuck_cell #(/' $< > $@
	grep -q 'edm_sram_[12]p_stuck_cell' $@

bench-models: $(STUCK_MACRO_MODELS)

bist-sim: $(SIM_NETLIST) $(STUCK_MACRO_MODELS)
	mkdir -p $(SIM_BUILD)/bist
	$(call simulate,bist_tb,$(KIT_MODELS) $(SIM_NETLIST) sim/bist_tb.sv,,$(SIM_BUILD)/bist/clean.log) \
	  || { tail -20 $(SIM_BUILD)/bist/clean.log; exit 1; }
	grep 'BIST done' $(SIM_BUILD)/bist/clean.log
	grep -qx 'BIST PASS' $(SIM_BUILD)/bist/clean.log
	flag=0; for macro in $(BIST_FLAGS); do \
	  log=$(SIM_BUILD)/bist/stuck_$$macro.log; \
	  $(call simulate,bist_tb,$(STUCK_MODELS) $(SIM_NETLIST) sim/bist_tb.sv,+stuck_macro=$$macro +expect_flag=$$flag,$$log) \
	    || { tail -20 $$log; exit 1; }; \
	  echo "$$macro: $$(grep 'BIST done' $$log)"; \
	  grep -qx 'BIST PASS' $$log || exit 1; \
	  flag=$$((flag + 1)); \
	done

# A stuck cell in the history macro, with no flag expected.
bist-sim-bad: $(SIM_NETLIST) $(STUCK_MACRO_MODELS)
	mkdir -p $(SIM_BUILD)/bist_bad
	@$(call simulate,bist_tb,$(STUCK_MODELS) $(SIM_NETLIST) sim/bist_tb.sv,+stuck_macro=u_history,$(SIM_BUILD)/bist_bad/stuck_u_history.log); \
	  grep -E 'BIST done|expected' $(SIM_BUILD)/bist_bad/stuck_u_history.log; \
	  if grep -qx 'BIST FAIL' $(SIM_BUILD)/bist_bad/stuck_u_history.log; then echo "The BIST check refused the stuck cell, as it must."; \
	  else echo "The BIST check did not refuse the stuck cell."; exit 1; fi

# LANE COUNT
# The chip is synthesized from a copy of the core whose LANES default is
# changed, and the netlist runs the testbench's workload. The judge compares
# the printed figures with the pass schedule for that lane count.
RTL_FILES := $(DESIGN_FILES)
BENCH_FILES := tb/edm_model.sv tb/edm_tb.sv
LANES_OVER_BUDGET = $(strip $(file < tests/cases/lanes_over_budget/lanes.txt))

.PRECIOUS: $(SIM_BUILD)/lanes%/edm_core.sv $(SIM_BUILD)/lanes%/synth/edm_chip.v

$(SIM_BUILD)/lanes%/edm_core.sv: rtl/edm_core.sv
	mkdir -p $(dir $@)
	sed 's/^\( *parameter int LANES *= *\)[0-9][0-9]*/\1$*/' $< > $@
	grep -Eq '^ *parameter int LANES *= *$*$$' $@

$(SIM_BUILD)/lanes%/synth/edm_chip.v: DESIGN_FILES = $(patsubst rtl/edm_core.sv,$(SIM_BUILD)/lanes$*/edm_core.sv,$(RTL_FILES))
$(SIM_BUILD)/lanes%/synth/edm_chip.v: TOOL_THREADS = $(SIM_THREADS)
$(SIM_BUILD)/lanes%/synth/edm_chip.v: $(SIM_BUILD)/lanes%/edm_core.sv $(RTL_FILES) $(CONSTRAINT_FILES) tools/synth.tcl
	$(call run_synthesis,$(SIM_BUILD)/lanes$*/synth)
	cat $(SIM_BUILD)/lanes$*/synth/cell_count.txt

$(SIM_BUILD)/lanes%/workload.log: $(SIM_BUILD)/lanes%/synth/edm_chip.v $(BENCH_FILES)
	$(call simulate,edm_tb,$(KIT_MODELS) $< $(BENCH_FILES),+test=workload,$@.run) || true
	mv $@.run $@

lanes7: $(SIM_BUILD)/lanes7/workload.log
	python3 sim/check_schedule.py --log $< --lanes 7

# Six lanes are below the accepted range, and their 9,360 fit cycles would
# not fit in the 8,192 that the latency leaves.
lanes7-bad: $(SIM_BUILD)/lanes$(LANES_OVER_BUDGET)/workload.log
	@if python3 sim/check_schedule.py --log $< --lanes $(LANES_OVER_BUDGET); then \
	  echo "The schedule check passed $(LANES_OVER_BUDGET) lanes."; exit 1; \
	else echo "The schedule check refused $(LANES_OVER_BUDGET) lanes, as it must."; fi
