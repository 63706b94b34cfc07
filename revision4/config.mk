# The flow's configuration with release 1.7's settings, which no other
# release reads.
include flow/config.mk
include revision4/release_1.7.mk
