# TIMING MODES
# From the clock tree on, every mode of the sign-off configuration is timed
# at both corners, and every repair works on all of them at once.
export FLOW_MODES = func shift capture bist
# Flow-only additions to the modes, which a release may name. It is set here
# so that a release built from another's make, such as release 1.0 built as
# release 1.3's frozen start, does not take that release's file from the
# environment.
export FLOW_MODES_EXTRA =

# CLOCK TREE
# The macros are clocked 0.5 to 0.8 ns ahead of the registers that feed
# them. Asked for 0.6 ns, they landed between 0.58 and 0.74 ns once routed;
# 0.65 ns already reached 0.80 at one macro.
export SRAM_CLOCK_ADVANCE = 0.6
export PRE_CTS_TCL = flow/cts_offset.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/cts_repair.tcl

# GLOBAL ROUTE
# The layer adjustments are set in flow/grt_setup.tcl.
export PRE_GLOBAL_ROUTE_TCL = flow/grt_setup.tcl
export POST_GLOBAL_ROUTE_TCL = flow/grt_check.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# Worst setup slack, in ns, from which detailed routing may start.
export GRT_SETUP_FLOOR = -0.1

# DETAILED ROUTE
export DETAILED_ROUTE_END_ITERATION = 64
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
# Plain fillers only: the decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ECO
# Margins aimed at when the routed design is repaired on extracted wires.
# Sign-off asks hold of at least 0.10 ns at the fast corner, and its
# extraction read 7 ps less than the ECO's on route-7.
export ECO_SETUP_MARGIN = 0.0
export ECO_HOLD_MARGIN = 0.15
# Parasitics that the ECO judges by. With flow it extracts on the cut
# resistances that the database carries, as in release 1.0, and times both
# corners at nominal capacitance. With signoff the cuts take the technology
# LEF's resistance (ohm) for the extraction, and each corner takes sign-off's
# capacitance scale on the platform's rules.
export ECO_PARASITICS = flow
export ECO_CUT_RESISTANCE = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
export ECO_CAP_SCALE = slow 1.12 fast 0.88

# GDS
# The macros' layouts join the cells' and pads' in the merge.
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# FINAL
# Static IR drop is judged by sign-off at the peak workload, so the flow's
# own drop analysis is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
