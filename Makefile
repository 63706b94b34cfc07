# Bhiwandi-EDM: build, checks and sign-off from a clean checkout.

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

# RELEASES
# Release 1.0 is built in build/ exactly as it was signed off. Release 1.1
# (make RELEASE=1.1 ...) adds spare cells and antenna repair, and is built in
# a folder of its own with its own sign-off configuration. Release 1.2 is
# revision 0x02, a metal-only change of release 1.1's layout, with its RTL
# and testbench patched in a copy. Release 1.3 is the 125 MHz speed grade of
# revision 0x02, a new layout of every mask. Release 1.4 is the low-power
# layout of revision 0x02 at 100 MHz, again a new layout of every mask.
# Release 1.5 is its single-port derivative on a smaller die, with seven
# SRAMs and a new layout of every mask. Release 1.6 is revision 0x03 with
# release 1.4's flow settings, release 1.7 is revision 0x04 with the same
# settings, and release 1.5 takes revision 0x04 too.
RELEASE ?= 1.0
ifeq ($(RELEASE),1.0)
BUILD_DIR := build
SIGNOFF_NAME := edm_chip
else ifeq ($(RELEASE),1.1)
BUILD_DIR := build/release_1.1
SIGNOFF_NAME := edm_chip_1_1
else ifeq ($(RELEASE),1.2)
BUILD_DIR := build/release_1.2
SIGNOFF_NAME := edm_chip_1_2
DESIGN_JSON := eco/design.json
else ifeq ($(RELEASE),1.3)
BUILD_DIR := build/release_1.3
SIGNOFF_NAME := edm_chip_1_3
DESIGN_JSON := grade/design.json
else ifeq ($(RELEASE),1.4)
BUILD_DIR := build/release_1.4
SIGNOFF_NAME := edm_chip_1_4
DESIGN_JSON := lowpower/design.json
else ifeq ($(RELEASE),1.5)
BUILD_DIR := build/release_1.5
SIGNOFF_NAME := edm_chip_1_5
DESIGN_JSON := derivative/design.json
else ifeq ($(RELEASE),1.6)
BUILD_DIR := build/release_1.6
SIGNOFF_NAME := edm_chip_1_6
DESIGN_JSON := revision3/design.json
else ifeq ($(RELEASE),1.7)
BUILD_DIR := build/release_1.7
SIGNOFF_NAME := edm_chip_1_7
DESIGN_JSON := revision4/design.json
LAYOUT_CONFIG := revision4/config.mk
else
$(error RELEASE must be 1.0, 1.1, 1.2, 1.3, 1.4, 1.5, 1.6 or 1.7)
endif
export RELEASE BUILD_DIR

# CORE PERIOD
# The constraints take the core clock's period and every bound of one core
# period from CORE_PERIOD: 8.0 ns in the speed grade of release 1.3, 10.0 ns
# in the others.
ifeq ($(RELEASE),1.3)
export CORE_PERIOD := 8.0
else
export CORE_PERIOD := 10.0
endif
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml

include flow/flow.mk
include sim/sim.mk
include sim/timed.mk
include scripts/checks.mk
include proofs/proofs.mk


.PHONY: help ci bench function signoff tools-check

help:
	@echo "make ci          checks of every landing (sign-off groups, flow to placement, equivalence, early sign-off, floorplan)"
	@echo "make bench       sign-off groups lock, design and bench"
	@echo "make signoff     the whole layout to GDS and hand-off views, the own checks on it and the whole sign-off"
	@echo "make synth | floorplan | place | cts | grt | route | eco | final | gds | handoff | picture"
	@echo "make equivalence | early | check-floorplan"
	@echo "make sim-checks  scan flush, start-up, BIST and 7-lane simulations on the placed netlist"
	@echo "make final-sims  scan flush, start-up and BIST simulations on the final netlist"
	@echo "make timed-sims  scan and BIST simulations on the final netlist with the layout's delays, slow and fast"
	@echo "make hold-paths  the ten worst hold paths of func and shift at the fast corner"
	@echo "make own-checks  shift-mode IR drop, insertion, hold-buffer area, utilization and scan on the final layout"
	@echo "make topmetal2-wide | topmetal2-wide-bad  the kit's recommended rule TM2.bR on the GDS, and on a drawn case"
	@echo "make signoff-release  the release run of the sign-off on the build that make signoff left"
	@echo "RELEASE=1.1      any target above for release 1.1 (spare cells), built in build/release_1.1"
	@echo "RELEASE=1.2      any target above for release 1.2 (revision 0x02, metal-only), built in build/release_1.2"
	@echo "RELEASE=1.3      any target above for release 1.3 (revision 0x02 at 125 MHz, every mask), built in build/release_1.3"
	@echo "RELEASE=1.4      any target above for release 1.4 (revision 0x02 at low power, every mask), built in build/release_1.4"
	@echo "RELEASE=1.5      any target above for release 1.5 (single-port derivative of revision 0x04, every mask), built in build/release_1.5"
	@echo "RELEASE=1.6      any target above for release 1.6 (revision 0x03 at low power, every mask), built in build/release_1.6"
	@echo "RELEASE=1.7      any target above for release 1.7 (revision 0x04 at low power, every mask), built in build/release_1.7"
	@echo "make spare-check | antenna-strict  (release 1.1) spare clusters; the kit's stricter antenna rules on the GDS"
	@echo "make eco-checks | eco-paths | eco-masks | eco-equivalence  (release 1.2) the patch, its paths and masks"
	@echo "make proof-95 | proof-102 | proof-110  property proofs of three mutant survivors (110 is undecided)"
	@echo "make RELEASE=1.4 proof-29  property proof of a survivor of release 1.4's draw"
	@echo "make RELEASE=1.5 proof-99 | proof-103  property proofs of two survivors of release 1.5's draw"
	@echo "make RELEASE=1.4 power-start | power-windows | power-units | power-activity | power-paths | port-trace  (release 1.4) power in three windows, by unit, gate activity, worst paths, port trace"

	@echo "make RELEASE=1.5 bist-halves-bad | macro-check | bond-pads | port-trace  (release 1.5) BIST halves swapped, seven macros, bond pad table, port trace against 1.7"
	@echo "make RELEASE=1.5|1.6|1.7 revision-0x03-bad  revision 0x03's new bench runs on the RTL before it, which must fail"
	@echo "make RELEASE=1.5|1.7 revision-0x04-bad  revision 0x04's new bench checks on the RTL before it, which must fail"
	@echo "make RELEASE=1.5|1.7 window-check | window-check-bad  the peak search's window bounds against the rule, and on revision 0x03"
	@echo "make RELEASE=1.7 mutant-92-bad  the run revision4 on the RTL of mutant 92 of release 1.7's draw, which must fail"

tools-check:
	@for tool in signoff python3 tclsh openroad verilator; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# SIGN-OFF GROUPS
bench: bench-models
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff/bench

function: bench-models
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD_DIR)/signoff/function

# FULL SIGN-OFF
# From a clean checkout: the layout to GDS with its hand-off views, the own
# simulations and checks on the final netlist and layout, each with its bad
# case, and the whole sign-off. Every step runs, and the target fails if any
# of them failed. SIGNOFF_ARGS=--record renews runs/signoff.csv.
FINAL_SIM := SIM_NETLIST=$(BUILD_DIR)/final/edm_chip.v SIM_CHAINS=$(BUILD_DIR)/place/scan_chains.tsv SIM_BUILD=$(BUILD_DIR)/sim_final

.PHONY: final-sims final-sims-bad
final-sims: $(BUILD_DIR)/final/edm_chip.def
	$(MAKE) --no-print-directory $(FINAL_SIM) scan-sim startup-sim bist-sim

final-sims-bad: $(BUILD_DIR)/final/edm_chip.def
	$(MAKE) --no-print-directory $(FINAL_SIM) scan-sim-bad scan-edges-bad startup-sim-bad bist-sim-bad

# Release 1.1 adds the spare-cell check and the kit's stricter antenna rules,
# and its sign-off holds the pins and outline to release 1.0's final layout,
# which is built first.
# The stricter antenna check takes about 55 minutes on one thread, so it
# runs beside the rest. The layout is built by then, and the background run
# must not remake it: two makes that refresh the same stage stamps at once
# collide.
ifeq ($(RELEASE),1.1)
FROZEN_START := RELEASE=1.0 final
RELEASE_CHECKS := spare-check spare-check-bad antenna-strict-bad
BACKGROUND_CHECKS := antenna-strict
BACKGROUND_BUILT := $(BUILD_DIR)/final/edm_chip.gds $(BUILD_DIR)/final/edm_chip.def
signoff: frozen-start
endif

# Release 1.2 starts from release 1.1's final layout and GDS, and adds the
# checks of the patch and of the masks that it changed.
ifeq ($(RELEASE),1.2)
FROZEN_START := RELEASE=1.1 final gds
RELEASE_CHECKS := spare-check spare-check-bad antenna-strict-bad eco-checks eco-checks-bad revision-0x01-bad \
  revision-0x01-netlist-bad proof-95 proof-95-bad proof-102 proof-102-bad
BACKGROUND_CHECKS := antenna-strict
BACKGROUND_BUILT := $(BUILD_DIR)/final/edm_chip.gds $(BUILD_DIR)/final/edm_chip.def
signoff: frozen-start
endif

# Release 1.3 is a new layout of revision 0x02 at 8 ns with the spare
# clusters of release 1.1. Its sign-off holds the pins and outline to release
# 1.0's final layout, which is built first.
ifeq ($(RELEASE),1.3)
FROZEN_START := RELEASE=1.0 final
RELEASE_CHECKS := spare-check spare-check-bad antenna-strict-bad
BACKGROUND_CHECKS := antenna-strict
BACKGROUND_BUILT := $(BUILD_DIR)/final/edm_chip.gds $(BUILD_DIR)/final/edm_chip.def
signoff: frozen-start
endif

# Release 1.4 is a new layout of revision 0x02 at 10 ns for low power, with
# the spare clusters of release 1.1 and the same frozen start. Its checks
# add the port trace against revision 0x02, the proof of mutant 29 and the
# bad cases of its power tables.
ifeq ($(RELEASE),1.4)
FROZEN_START := RELEASE=1.0 final
RELEASE_CHECKS := spare-check spare-check-bad antenna-strict-bad port-trace port-trace-bad proof-29 proof-29-bad \
  power-units-bad power-activity-bad
BACKGROUND_CHECKS := antenna-strict
BACKGROUND_BUILT := $(BUILD_DIR)/final/edm_chip.gds $(BUILD_DIR)/final/edm_chip.def
signoff: frozen-start
endif

# Release 1.5 is the single-port derivative on a smaller die, with the
# spare clusters of release 1.1. Its sign-off holds the ports and the pad
# order to release 1.0's final layout, which is built first. Its checks add
# the port trace against release 1.4's RTL, the BIST check with the halves
# swapped, the seven macros and the bond pad table. After the sign-off, the
# power goal is judged again with the SRAM clock energy counted from the
# trace (derivative/macro_power.mk), on the sign-off's own power run.
ifeq ($(RELEASE),1.5)
FROZEN_START := RELEASE=1.0 final
RELEASE_CHECKS := spare-check spare-check-bad antenna-strict-bad port-trace port-trace-bad revision-0x03-bad revision-0x04-bad \
  window-check window-check-bad bist-halves-bad \
  derivative-outline-bad \
  macro-check macro-check-bad bond-pads-check bond-pads-check-bad power-units-bad power-activity-bad macro-power-bad \
  proof-99 proof-99-bad proof-103 proof-103-bad
AFTER_SIGNOFF_CHECKS := macro-power-goal POWER_RUN=$(BUILD_DIR)/signoff/$(SIGNOFF_NAME)
BACKGROUND_CHECKS := antenna-strict
BACKGROUND_BUILT := $(BUILD_DIR)/final/edm_chip.gds $(BUILD_DIR)/final/edm_chip.def
signoff: frozen-start
endif

# Release 1.6 is revision 0x03 with release 1.4's flow settings and spare
# clusters. Its sign-off holds the ports, pins, pin order and outline to
# release 1.0's final layout, which is built first. Its checks add the bench
# runs of revision 0x03 on release 1.4's RTL, which must fail.
ifeq ($(RELEASE),1.6)
FROZEN_START := RELEASE=1.0 final
RELEASE_CHECKS := spare-check spare-check-bad antenna-strict-bad revision-0x03-bad power-units-bad power-activity-bad
BACKGROUND_CHECKS := antenna-strict
BACKGROUND_BUILT := $(BUILD_DIR)/final/edm_chip.gds $(BUILD_DIR)/final/edm_chip.def
signoff: frozen-start
endif

# Release 1.7 is revision 0x04 with the same settings and spare clusters as
# release 1.6, and its sign-off holds the same ports, pins, pin order and
# outline. Its checks add the bench checks of revision 0x04 on release 1.6's
# RTL and those of revision 0x03 on release 1.4's, which must fail, the peak
# search's window bounds on their own, and the run that catches mutant 92
# of its control draw.
ifeq ($(RELEASE),1.7)
FROZEN_START := RELEASE=1.0 final
RELEASE_CHECKS := spare-check spare-check-bad antenna-strict-bad revision-0x04-bad revision-0x03-bad \
  window-check window-check-bad mutant-92-bad power-units-bad power-activity-bad
BACKGROUND_CHECKS := antenna-strict
BACKGROUND_BUILT := $(BUILD_DIR)/final/edm_chip.gds $(BUILD_DIR)/final/edm_chip.def
signoff: frozen-start
endif

.PHONY: frozen-start signoff-release
frozen-start:
	$(MAKE) --no-print-directory $(FROZEN_START)

signoff: handoff picture bench-models
	status=0; background=; \
	if [ -n "$(BACKGROUND_CHECKS)" ]; then \
	  $(MAKE) --no-print-directory $(foreach file,$(BACKGROUND_BUILT),-o $(file)) $(BACKGROUND_CHECKS) \
	    > $(BUILD_DIR)/background_checks.log 2>&1 & background=$$!; fi; \
	for target in final-sims final-sims-bad timed-sims timed-sims-bad handoff-manifest-bad own-checks own-checks-bad \
	  hold-paths ir-maps-bad topmetal2-wide-bad $(RELEASE_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || status=1; done; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff/$(SIGNOFF_NAME) || status=1; \
	$(MAKE) --no-print-directory ir-maps || status=1; \
	if [ -n "$(AFTER_SIGNOFF_CHECKS)" ]; then $(MAKE) --no-print-directory $(AFTER_SIGNOFF_CHECKS) || status=1; fi; \
	if [ -n "$$background" ]; then \
	  wait $$background || status=1; cat $(BUILD_DIR)/background_checks.log; fi; \
	exit $$status

# The release bars on the build that make signoff left.
signoff-release:
	signoff run $(SIGNOFF_CONFIG) -j 8 --release --out $(BUILD_DIR)/signoff/release

# RELEASE RECORDS
# The final DEF and netlist of each release are held to their SHA-256
# records. The GDS's bytes follow the fill's threads and the write date, so
# those of releases 1.3, 1.4, 1.6 and 1.7 are held to a digest of their content
# (scripts/gds_digest.py), which must tell the filled GDS from the unfilled
# merge.
.PHONY: records-check records-check-bad
RELEASE_RECORDS := eco/release_1.0.sha256 eco/release_1.1.sha256 eco/release_1.2.sha256 grade/release_1.3.sha256 \
  lowpower/release_1.4.sha256 revision3/release_1.6.sha256 revision4/release_1.7.sha256

records-check:
	status=0; for record in $(RELEASE_RECORDS); do sha256sum --check $$record || status=1; done; \
	python3 scripts/gds_digest.py build/release_1.3/final/edm_chip.gds | diff - grade/release_1.3_gds.sha256 || status=1; \
	python3 scripts/gds_digest.py build/release_1.4/final/edm_chip.gds | diff - lowpower/release_1.4_gds.sha256 || status=1; \
	python3 scripts/gds_digest.py build/release_1.6/final/edm_chip.gds | diff - revision3/release_1.6_gds.sha256 || status=1; \
	python3 scripts/gds_digest.py build/release_1.7/final/edm_chip.gds | diff - revision4/release_1.7_gds.sha256 || status=1; \
	exit $$status

records-check-bad:
	@if python3 scripts/gds_digest.py build/release_1.3/gds/merged.gds | sed 's#gds/merged.gds#final/edm_chip.gds#' \
	  | diff -q - grade/release_1.3_gds.sha256 > /dev/null; then \
	  echo "The GDS digest did not tell the unfilled merge from the record."; exit 1; \
	else echo "The GDS digest told the unfilled merge from the record, as it must."; fi

# CONTINUOUS INTEGRATION
# The speed grade's testbench also runs at its 8 ns core period, and the
# low-power release's with its own patches, with its port trace against
# revision 0x02 and the bad cases of its power tables. Release 1.6's bench
# follows, then revision 0x04's two parts: release 1.7's bench with the
# peak search's window check, and release 1.5's with its port trace against
# release 1.7, each with the new checks on the RTL before the revision,
# which must fail. Revision 0x03's check and the mutant's run stay with the
# sign-offs, to keep the run near 20 minutes.
# Each release builds in a folder of its own, so three run side by side.
CI_RELEASES := 1.3 1.4 1.6 1.7 1.5
.PHONY: ci-grade $(CI_RELEASES:%=ci-release-%)
ci: function place equivalence early check-floorplan check-floorplan-bad outline-bad sim-checks sim-checks-bad topmetal2-wide-bad ci-grade

ci-grade:
	$(MAKE) --no-print-directory -j 3 $(CI_RELEASES:%=ci-release-%)

ci-release-1.3:
	$(MAKE) --no-print-directory -j1 RELEASE=1.3 bench

ci-release-1.4:
	$(MAKE) --no-print-directory -j1 RELEASE=1.4 bench port-trace port-trace-bad power-units-bad power-activity-bad

ci-release-1.6:
	$(MAKE) --no-print-directory -j1 RELEASE=1.6 bench

ci-release-1.7:
	$(MAKE) --no-print-directory -j1 RELEASE=1.7 bench revision-0x04-bad window-check window-check-bad

ci-release-1.5:
	$(MAKE) --no-print-directory -j1 RELEASE=1.5 bench port-trace port-trace-bad revision-0x04-bad
