# RELEASE 1.5
# Settings that set release 1.5 apart: the single-port derivative of
# release 1.4 on a smaller die, at revision 0x04. Each measurement buffer is
# one single-port 1024x64 macro in place of two two-port 1024x32, so the chip
# has seven SRAMs. The function, pins and clocks are release 1.7's. Its
# stages and checks beyond the flow's own are in derivative/derivative.mk.
include flow/release_1.1.mk

# MACROS
SRAM_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_256x16_c2_bm_bist \
  RM_IHPSG13_1P_1024x32_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist

# SOURCES
# rtl/ and tb/ stay as released. Revision 0x02's patches, release 1.4's,
# this release's own, revision 0x03's for the single-port buffers and
# revision 0x04's are applied to a copy, which derivative/design.json names.
RELEASE_SOURCE_PATCHES := eco/revision_0x02_rtl.patch eco/revision_0x02_tb.patch eco/revision_0x02_sim.patch \
  lowpower/release_1.4_tb.patch lowpower/release_1.4_rtl.patch \
  derivative/release_1.5_tb.patch derivative/release_1.5_rtl.patch \
  derivative/revision_0x03_tb.patch derivative/revision_0x03_rtl.patch revision3/revision_0x03_sim.patch \
  revision4/revision_0x04_tb.patch revision4/revision_0x04_rtl.patch revision4/revision_0x04_sim.patch

# OUTLINE
# The core takes the rows that the west pad row leaves, and its width
# follows from 52% starting utilization of this release's own synthesis
# (derivative/outline.tcl). The die may not outgrow the goal in the
# release's configuration.
OUTLINE_SCRIPT := derivative/outline.tcl
OUTLINE_LIMITS := signoff/edm_chip_1_5.toml

# SETTINGS
# Files that only release 1.5 reads, so that a change to them restarts its
# layout and no other.
DERIVATIVE_SETTINGS := derivative/release_1.5.mk

# The start-up simulation reads the ID register from the patched copy.
STARTUP_TB := $(BUILD_DIR)/source/sim/startup_tb.sv

# HAND-OFF
HANDOFF_PARASITICS := signoff

# CLOCK TREE
# As in release 1.4, each clock gate moves to the median of its registers
# before the tree is built. After it, a leaf with a load more than 200 um
# away takes the strongest cell of its kind.
export PRE_CTS_TCL = lowpower/pre_cts.tcl
export POST_CTS_TCL = derivative/post_cts.tcl
export CTS_LEAF_REACH = 200
CTS_EXTRA_INPUTS := lowpower/pre_cts.tcl derivative/post_cts.tcl
CTS_EXTRA_VARIABLES := CTS_LEAF_REACH

# GLOBAL ROUTE
# Power recovery on global routes with release 1.4's floor.
export POST_GLOBAL_ROUTE_TCL = lowpower/grt_recover.tcl
export RECOVER_SETUP_FLOOR = 0.5
GRT_EXTRA_INPUTS := lowpower/grt_recover.tcl
GRT_EXTRA_VARIABLES := RECOVER_SETUP_FLOOR

# ECO
export ECO_SETUP_MARGIN = 0.30
export ECO_DESIGN_RULES = 20
ECO_EXTRA_VARIABLES := ECO_DESIGN_RULES
