# RELEASE 1.4 STAGES
include lowpower/activity.mk
ifeq ($(filter $(RELEASE),1.6 1.7),)
include lowpower/port_trace.mk
endif

.PHONY: power-start power-windows power-units power-units-bad power-paths

spare-check spare-check-bad: $(BUILD_DIR)/place/spare_cells.tsv $(BUILD_DIR)/place/scan_chains.tsv

# POWER WINDOWS
# The sign-off's power and IR checks in frame 2's second shot (1.4's own
# window), in its first shot (the released window) and over the whole
# workload run from its first configuration write, on a layout folder (POWER_LAYOUT) and into
# $(BUILD_DIR)/signoff/POWER_TAG_WINDOW.
POWER_LAYOUT ?= $(BUILD_DIR)
POWER_TAG ?= power
POWER_WINDOW_second := second_start_ns second_end_ns
POWER_WINDOW_first := peak_start_ns peak_end_ns
POWER_WINDOW_average := workload_start_ns workload_end_ns
POWER_WINDOWS := second first average

power-windows:
	for window in $(POWER_WINDOWS); do \
	  case $$window in second) range="$(POWER_WINDOW_second)";; first) range="$(POWER_WINDOW_first)";; \
	    average) range="$(POWER_WINDOW_average)";; esac; set -- $$range; \
	  signoff run $(SIGNOFF_CONFIG) --only power,ir -D layout=$(POWER_LAYOUT) -D power_from=$$1 -D power_to=$$2 -j 4 \
	    --out $(BUILD_DIR)/signoff/$(POWER_TAG)_$$window || exit 1; done

# START FIGURE
# Release 1.2's final layout in the three windows.
power-start:
	$(MAKE) --no-print-directory RELEASE=1.2 final
	$(MAKE) --no-print-directory POWER_LAYOUT=build/release_1.2 POWER_TAG=start_1_2 power-windows

# POWER BY UNIT
# Each power run's instances by unit and part, and by clock gate, on the
# layout that it read.
POWER_RUN ?= $(BUILD_DIR)/signoff/power_second
POWER_NETLIST ?= $(BUILD_DIR)/final/edm_chip.v

power-units:
	python3 scripts/power_units.py --netlist $(POWER_NETLIST) --instances $(POWER_RUN)/power/instances.tsv \
	  --report $(POWER_RUN)/report.json --tsv $(POWER_RUN)/units.tsv --clock-gates $(POWER_RUN)/clock_gates.tsv

POWER_UNITS_BAD := tests/cases/power_units_bad
power-units-bad:
	@for instances in instances instances_cut instances_stray; do \
	  if python3 scripts/power_units.py --netlist $(POWER_UNITS_BAD)/edm_chip.v --instances $(POWER_UNITS_BAD)/$$instances.tsv \
	    --report $(POWER_UNITS_BAD)/report.json --liberty $(POWER_UNITS_BAD)/cells.lib > /dev/null 2>&1; then \
	    echo "The power table passed the bad case $$instances."; exit 1; fi; done; \
	echo "The power table refused the three bad cases, as it must."

# WORST SETUP PATHS
# Every functional endpoint within 1.5 ns of failing at the slow corner, on
# sign-off's extraction of a final database (POWER_PATHS_DB), by class, with
# the 20 worst.
POWER_PATHS_DB ?= $(BUILD_DIR)/final/edm_chip.odb
POWER_PATHS_DIR ?= $(BUILD_DIR)/paths/power

power-paths:
	mkdir -p $(POWER_PATHS_DIR)
	CORNER=slow CORNER_LIB_FILES="$(SYNTH_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) DB_IN=$(POWER_PATHS_DB) \
	  PARASITICS=extracted ENDPOINTS_WORK=$(POWER_PATHS_DIR) ENDPOINT_MODES=func SETUP_MARGIN=1.5 HOLD_MARGIN=-100 \
	  REPORT_OUT=$(POWER_PATHS_DIR)/endpoints_slow.tsv \
	  $(call run_layout_script,grade/endpoints.tcl,$(POWER_PATHS_DIR)/endpoints_slow.log)
	python3 grade/classify_paths.py --table $(POWER_PATHS_DIR)/endpoints_slow.tsv | tee $(POWER_PATHS_DIR)/classes.txt
