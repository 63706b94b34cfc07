# RELEASE 1.6 STAGES
# Release 1.4's power windows, unit tables and activity serve release 1.6
# too. Its function differs from release 1.4's in the fits, so it has no
# port trace against it.
include lowpower/lowpower.mk

REV3_RTL_PATCH := revision3/revision_0x03_rtl.patch
REV3_FAULTS := drain pairs bist
include revision3/bench.mk
