# RELEASE 1.7 STAGES
# Release 1.4's power windows, unit tables and activity serve release 1.7
# too. Its function differs from release 1.4's in the fits, so it has no
# port trace against it.
include lowpower/lowpower.mk

# Revision 0x04's run on release 1.6's RTL, and revision 0x03's on release
# 1.4's
include flow/revision_bench.mk
$(eval $(call revision_bench_check,revision-0x04-bad,revision_0x04_before,revision4/revision_0x04_rtl.patch,revision4,input1 input2 three undershoot,,the RTL before the revision))
$(eval $(call revision_bench_check,revision-0x03-bad,revision_0x03_before,revision3/revision_0x03_rtl.patch revision4/revision_0x04_rtl.patch,revision3,drain pairs bist,,the RTL before the revision))
include revision4/window_check.mk

# Mutant 92 of release 1.7's control draw, caught by the run revision4
$(eval $(call revision_bench_check,mutant-92-bad,mutant_92,,revision4,report,tests/cases/mutant_92/mutant.patch,mutant 92's RTL))
