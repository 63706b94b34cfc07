# RELEASE 1.6
# Settings that set release 1.6 apart: revision 0x03 at 100 MHz, laid out
# afresh with release 1.4's flow settings, outline, pins and spare clusters.
# Its stages and checks beyond the flow's own are in revision3/revision3.mk.
include lowpower/release_1.4.mk

# SOURCES
# rtl/ and tb/ stay as released. Revision 0x02's patches, release 1.4's and
# revision 0x03's are applied to a copy, which revision3/design.json names.
RELEASE_SOURCE_PATCHES := eco/revision_0x02_rtl.patch eco/revision_0x02_tb.patch eco/revision_0x02_sim.patch \
  lowpower/release_1.4_tb.patch lowpower/release_1.4_rtl.patch \
  revision3/revision_0x03_tb.patch revision3/revision_0x03_rtl.patch revision3/revision_0x03_sim.patch

# SETTINGS
# Files that only release 1.6 reads, so that a change to them restarts its
# layout and no other.
LOWPOWER_SETTINGS := lowpower/release_1.4.mk revision3/release_1.6.mk
