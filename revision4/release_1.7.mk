# RELEASE 1.7
# Settings that set release 1.7 apart: revision 0x04 at 100 MHz, laid out
# afresh with release 1.4's flow settings, outline, pins and spare clusters.
# Its stages and checks beyond the flow's own are in revision4/revision4.mk.
include lowpower/release_1.4.mk

# SOURCES
# rtl/ and tb/ stay as released. The patches of revision 0x02, release 1.4,
# revision 0x03 and revision 0x04 are applied to a copy, which
# revision4/design.json names.
RELEASE_SOURCE_PATCHES := eco/revision_0x02_rtl.patch eco/revision_0x02_tb.patch eco/revision_0x02_sim.patch \
  lowpower/release_1.4_tb.patch lowpower/release_1.4_rtl.patch \
  revision3/revision_0x03_tb.patch revision3/revision_0x03_rtl.patch revision3/revision_0x03_sim.patch \
  revision4/revision_0x04_tb.patch revision4/revision_0x04_rtl.patch revision4/revision_0x04_sim.patch

# SETTINGS
# Files that only release 1.7 reads, so that a change to them restarts its
# layout and no other.
LOWPOWER_SETTINGS := lowpower/release_1.4.mk revision4/release_1.7.mk revision4/config.mk

# CLOCK TREE
# As in release 1.5, a leaf with a load more than 200 um away takes the
# strongest cell of its kind once the tree is built. On the layout with the
# 5 um core ring an inverter of size 8 drove a register 269 um away, at
# 160 ps at the typical corner against 150.
export POST_CTS_TCL = derivative/post_cts.tcl
export CTS_LEAF_REACH = 200
CTS_EXTRA_INPUTS := lowpower/pre_cts.tcl derivative/post_cts.tcl
CTS_EXTRA_VARIABLES := CTS_LEAF_REACH
