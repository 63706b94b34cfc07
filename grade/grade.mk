# RELEASE 1.3 STAGES
.PHONY: grade-start grade-paths

spare-check spare-check-bad: $(BUILD_DIR)/place/spare_cells.tsv $(BUILD_DIR)/place/scan_chains.tsv

# START FIGURE
# Release 1.2's final layout timed by the sign-off at this grade's period.
grade-start:
	$(MAKE) --no-print-directory RELEASE=1.2 final
	signoff run $(SIGNOFF_CONFIG) --only timing -D layout=build/release_1.2 -j 8 --out $(BUILD_DIR)/signoff/start_1_2

# ENDPOINTS BY CLASS
# Every setup endpoint below zero in the functional and BIST modes at the slow
# corner, and every hold endpoint below the project's bar at the fast corner,
# on a stage's database: GRADE_STAGE is place, cts, grt or final.
GRADE_STAGE ?= final
GRADE_PATHS_DIR := $(BUILD_DIR)/paths/$(GRADE_STAGE)
GRADE_DB_place := $(LAYOUT_RESULTS)/3_place.odb
GRADE_DB_cts := $(BUILD_DIR)/cts/edm_chip.odb
GRADE_DB_grt := $(BUILD_DIR)/grt/edm_chip.odb
GRADE_DB_final := $(BUILD_DIR)/final/edm_chip.odb
GRADE_PARASITICS_place := placement
GRADE_PARASITICS_cts := placement
GRADE_PARASITICS_grt := global_route
GRADE_PARASITICS_final := extracted
GRADE_LIBS_slow = $(SYNTH_LIB_FILES)
GRADE_LIBS_fast = $(FAST_LIB_FILES)
GRADE_MODES_slow := func bist
GRADE_MODES_fast := func shift capture bist
GRADE_SETUP_MARGIN_slow := 0.0
GRADE_SETUP_MARGIN_fast := -100
GRADE_HOLD_MARGIN_slow := -100
GRADE_HOLD_MARGIN_fast := 0.10

grade-paths:
	mkdir -p $(GRADE_PATHS_DIR)
	for corner in slow fast; do \
	  $(MAKE) --no-print-directory GRADE_CORNER=$$corner grade-paths-corner || exit 1; done
	python3 grade/classify_paths.py --table $(GRADE_PATHS_DIR)/endpoints_slow.tsv $(GRADE_PATHS_DIR)/endpoints_fast.tsv \
	  | tee $(GRADE_PATHS_DIR)/classes.txt

.PHONY: grade-paths-corner
grade-paths-corner:
	CORNER=$(GRADE_CORNER) CORNER_LIB_FILES="$(GRADE_LIBS_$(GRADE_CORNER))" PLATFORM_DIR=$(PLATFORM_DIR) \
	  DB_IN=$(GRADE_DB_$(GRADE_STAGE)) PARASITICS=$(GRADE_PARASITICS_$(GRADE_STAGE)) ENDPOINTS_WORK=$(GRADE_PATHS_DIR) \
	  ENDPOINT_MODES="$(GRADE_MODES_$(GRADE_CORNER))" SETUP_MARGIN=$(GRADE_SETUP_MARGIN_$(GRADE_CORNER)) \
	  HOLD_MARGIN=$(GRADE_HOLD_MARGIN_$(GRADE_CORNER)) REPORT_OUT=$(GRADE_PATHS_DIR)/endpoints_$(GRADE_CORNER).tsv \
	  $(call run_layout_script,grade/endpoints.tcl,$(GRADE_PATHS_DIR)/endpoints_$(GRADE_CORNER).log)

# HOST OUTPUT BALANCE
# Before the ECO, the routed layout is timed one corner a session on
# sign-off's parasitics at the host outputs alone, and each output's delay
# cells are chosen from that (grade/host_balance.py). The ECO's script then
# changes their masters (grade/host_swap.tcl) in its round of edits.
HOST_PORTS := host_data[0] host_data[1] host_data[2] host_data[3] host_data[4] host_data[5] host_data[6] host_data[7] \
  host_data[8] host_data[9] host_data[10] host_data[11] host_data[12] host_data[13] host_data[14] host_data[15] host_valid
HOST_BALANCE_DIR := $(BUILD_DIR)/eco/host_balance

# $(call host_timing,CORNER,LIBS,SETUP_MARGIN,HOLD_MARGIN)
define host_timing
	CORNER=$(1) CORNER_LIB_FILES="$(2)" PLATFORM_DIR=$(PLATFORM_DIR) DB_IN=$(LAYOUT_RESULTS)/5_3_fillcell.odb \
	  PARASITICS=extracted ENDPOINTS_WORK=$(HOST_BALANCE_DIR) ENDPOINT_MODES=func ENDPOINT_PORTS="$(HOST_PORTS)" \
	  SETUP_MARGIN=$(3) HOLD_MARGIN=$(4) REPORT_OUT=$(HOST_BALANCE_DIR)/endpoints_$(1).tsv \
	  $(call run_layout_script,grade/endpoints.tcl,$(HOST_BALANCE_DIR)/endpoints_$(1).log)
endef

define ECO_PREPARE
mkdir -p $(HOST_BALANCE_DIR)
	$(call host_timing,slow,$(SYNTH_LIB_FILES),100,-100)
	$(call host_timing,fast,$(FAST_LIB_FILES),-100,100)
	python3 grade/host_balance.py --slow $(HOST_BALANCE_DIR)/endpoints_slow.tsv --fast $(HOST_BALANCE_DIR)/endpoints_fast.tsv \
	  --ports $(HOST_PORTS) > $(HOST_BALANCE_DIR)/swaps.tsv
	cat $(HOST_BALANCE_DIR)/swaps.tsv
endef
ECO_EDIT_ENV = ECO_EDIT_TCL=grade/host_swap.tcl HOST_SWAPS=$(HOST_BALANCE_DIR)/swaps.tsv
ECO_EXTRA_INPUTS := grade/endpoints.tcl grade/host_balance.py grade/host_swap.tcl flow/extract_signoff.tcl
