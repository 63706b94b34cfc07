# Bhiwandi-EDM: build, checks and sign-off from a clean checkout.

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

include flow/flow.mk
include sim/sim.mk
include sim/timed.mk
include scripts/checks.mk

SIGNOFF_CONFIG := signoff/edm_chip.toml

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

tools-check:
	@for tool in signoff python3 tclsh openroad verilator; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# SIGN-OFF GROUPS
bench: bench-models
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

function: bench-models
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

# FULL SIGN-OFF
# From a clean checkout: the layout to GDS with its hand-off views, the own
# simulations and checks on the final netlist and layout, each with its bad
# case, and the whole sign-off. Every step runs, and the target fails if any
# of them failed. SIGNOFF_ARGS=--record renews runs/signoff.csv.
FINAL_SIM := SIM_NETLIST=build/final/edm_chip.v SIM_CHAINS=build/place/scan_chains.tsv SIM_BUILD=build/sim_final

.PHONY: final-sims final-sims-bad
final-sims: build/final/edm_chip.def
	$(MAKE) --no-print-directory $(FINAL_SIM) scan-sim startup-sim bist-sim

final-sims-bad: build/final/edm_chip.def
	$(MAKE) --no-print-directory $(FINAL_SIM) scan-sim-bad scan-edges-bad startup-sim-bad bist-sim-bad

signoff: handoff picture bench-models
	status=0; \
	for target in final-sims final-sims-bad timed-sims timed-sims-bad handoff-manifest-bad own-checks own-checks-bad \
	  hold-paths ir-maps-bad; do \
	  $(MAKE) --no-print-directory $$target || status=1; done; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) --out build/signoff/edm_chip || status=1; \
	$(MAKE) --no-print-directory ir-maps || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
ci: function place equivalence early check-floorplan check-floorplan-bad outline-bad sim-checks sim-checks-bad
