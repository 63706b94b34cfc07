# RELEASE 1.3
# Settings that set release 1.3 apart: revision 0x02 at 125 MHz, laid out
# afresh on release 1.0's outline and pins, with release 1.1's spare
# clusters. The layout stages are the flow's own, with the core period at
# 8 ns. Its stages and checks beyond those are in grade/grade.mk.
include flow/release_1.1.mk

# SOURCES
# rtl/ and tb/ stay as released. Revision 0x02's patches and this grade's
# own are applied to a copy, which grade/design.json names.
RELEASE_SOURCE_PATCHES := eco/revision_0x02_rtl.patch eco/revision_0x02_tb.patch eco/revision_0x02_sim.patch grade/release_1.3_tb.patch

# OUTLINE
# The die, core and rows are release 1.0's, computed from release 1.0's
# synthesis, so that the frozen outline holds. This synthesis is held to the
# same 52% starting utilization within half a point.
OUTLINE_CELLS := build/synth/cell_count.txt

# SETTINGS
# Files that only release 1.3 reads, so that a change to them restarts its
# layout and no other.
GRADE_SETTINGS := grade/release_1.3.mk grade/pre_cts.tcl grade/host_delay.tcl grade/modes.tcl

# The start-up simulation reads the ID register, whose revision field is
# patched in its copy too.
STARTUP_TB := $(BUILD_DIR)/source/sim/startup_tb.sv

# The timed BIST runs at the grade's core period.
TIMED_PERIOD_NS := 8.0

# HAND-OFF
# The views' parasitics are extracted as sign-off extracts them, one corner
# a session.
HANDOFF_PARASITICS := signoff

# CLOCK TREE
# The macros are clocked ahead of the registers by the offset that the
# specification derives at 8 ns from the read and write budgets.
export SRAM_CLOCK_ADVANCE = 0.9

# The host outputs get their fixed delay before the tree, and the flow's
# repairs leave their paths alone (grade/modes.tcl).
export PRE_CTS_TCL = grade/pre_cts.tcl
export FLOW_MODES_EXTRA = grade/modes.tcl

# The timed BIST's bad case with a read of 9 ns, which the 10 ns period
# passes and the grade's 8 ns must refuse.
TIMED_PERIOD_BAD := timed-bist-period-bad
