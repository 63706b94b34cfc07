# RELEASE 1.4
# Settings that set release 1.4 apart: revision 0x02 at 100 MHz, laid out
# afresh for low power on release 1.0's outline and pins, with release 1.1's
# spare clusters. Its stages and checks beyond the flow's own are in
# lowpower/lowpower.mk.
include flow/release_1.1.mk

# SOURCES
# rtl/ and tb/ stay as released. Revision 0x02's patches and this release's
# own are applied to a copy, which lowpower/design.json names.
RELEASE_SOURCE_PATCHES := eco/revision_0x02_rtl.patch eco/revision_0x02_tb.patch eco/revision_0x02_sim.patch \
  lowpower/release_1.4_tb.patch lowpower/release_1.4_rtl.patch

# OUTLINE
# The die, core and rows are release 1.0's, so that the frozen outline holds.
OUTLINE_CELLS := build/synth/cell_count.txt

# SETTINGS
# Files that only release 1.4 reads, so that a change to them restarts its
# layout and no other.
LOWPOWER_SETTINGS := lowpower/release_1.4.mk

# The start-up simulation reads the ID register, whose revision field is
# patched in its copy too.
STARTUP_TB := $(BUILD_DIR)/source/sim/startup_tb.sv

# HAND-OFF
# The views' parasitics are extracted as sign-off extracts them, one corner
# a session.
HANDOFF_PARASITICS := signoff

# CLOCK TREE
# Each clock gate moves to the median of its registers before the tree is
# built (lowpower/pre_cts.tcl), after the macros' clock advance is asked.
export PRE_CTS_TCL = lowpower/pre_cts.tcl
CTS_EXTRA_INPUTS := lowpower/pre_cts.tcl

# GLOBAL ROUTE
# Power recovery on global routes keeps every path at least this much above
# zero: the 0.30 ns setup bar plus up to 0.18 ns that routing and extraction
# took from release 1.3's paths after global route.
export POST_GLOBAL_ROUTE_TCL = lowpower/grt_recover.tcl
export RECOVER_SETUP_FLOOR = 0.5
GRT_EXTRA_INPUTS := lowpower/grt_recover.tcl
GRT_EXTRA_VARIABLES := RECOVER_SETUP_FLOOR

# ECO
# The ECO on the sign-off's parasitics brings any path under the setup bar
# back to it.
export ECO_SETUP_MARGIN = 0.30

# Recovery leaves some drivers too small for their extracted wires: the
# first sign-off of release 1.4 found one macro address pin over its slew
# limit and two repair buffers over their capacitance limit. The ECO also
# repairs slew, capacitance and fanout, to 20% inside each limit.
export ECO_DESIGN_RULES = 20
ECO_EXTRA_VARIABLES := ECO_DESIGN_RULES
