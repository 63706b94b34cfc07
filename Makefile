# Bhiwandi-EDM: build, checks and sign-off from a clean checkout.

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

include flow/flow.mk
include sim/sim.mk

SIGNOFF_CONFIG := signoff/edm_chip.toml

.PHONY: help ci bench function signoff tools-check

help:
	@echo "make ci          checks of every landing (sign-off groups, flow to placement, equivalence, early sign-off, floorplan)"
	@echo "make bench       sign-off groups lock, design and bench"
	@echo "make synth | floorplan | place | picture | eqcheck | early | check-floorplan"
	@echo "make sim-checks  scan flush, start-up, BIST and 7-lane simulations on the placed netlist"

tools-check:
	@for tool in signoff python3 tclsh openroad verilator; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# SIGN-OFF GROUPS
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

# CONTINUOUS INTEGRATION
ci: function place eqcheck early check-floorplan check-floorplan-bad sim-checks sim-checks-bad
