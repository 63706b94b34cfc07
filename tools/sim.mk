# SIMULATION
# Poppy compiles and runs in one call, in four states with every register
# and memory unknown at the start, and exits 1 on $error. The kit's cell
# models run without their specify blocks, and its SRAM models need
# FUNCTIONAL for the model without timing checks.
POPPY := poppy
SIM_THREADS := 3

# A single shell command, so that a check can also be run where it must fail.
# $(call simulate,TOP,FILES,PLUSARGS,LOG)
simulate = $(POPPY) sim --top $(1) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1 \
  -nospecify -DFUNCTIONAL $(2) $(3) > $(4) 2>&1
