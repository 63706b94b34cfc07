# RELEASE 1.6 STAGES
# Release 1.4's power windows, unit tables and activity serve release 1.6
# too. Its function differs from release 1.4's in the fits, so it has no
# port trace against it.
include lowpower/lowpower.mk

# Revision 0x03's run on release 1.4's RTL
include flow/revision_bench.mk
$(eval $(call revision_bench_check,revision-0x03-bad,revision_0x03_before,revision3/revision_0x03_rtl.patch,revision3,drain pairs bist,,the RTL before the revision))
