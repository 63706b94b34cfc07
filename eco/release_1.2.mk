# RELEASE 1.2
# Settings that set release 1.2 apart. Its stages are in eco/eco.mk.
#
# Revision 0x02 as a metal-only change of release 1.1. Release 1.1's final
# layout is rebuilt in its own folder and checked against its record, and
# the patch file reconnects spare cells on it. Only the nets that the patch
# names are routed, and only below Metal4.
BASE_DIR := build/release_1.1
BASE_RECORD := eco/release_1.1.sha256
ECO_PATCH := eco/revision_0x02.eco
ECO_TOP_LAYER := Metal3
ECO_DIR := $(BUILD_DIR)/eco

# The die is release 1.1's, and so are its chains and spare clusters, whose
# tables are copied in.
SEAL_OUTLINE := $(BASE_DIR)/synth/outline.mk
CHECKS_OUTLINE := $(BASE_DIR)/synth/outline.mk
CHECKS_CELLS := $(BASE_DIR)/synth/cell_count.txt

# The spares that the patch uses are held to the patch file's nets, and the
# rest to the tie rules. The bad case adds a spare pin off its patched net.
SPARE_PATCH_ARGS := --patch $(ECO_PATCH)
SPARES_BAD := tests/cases/spares_patch_bad

# The start-up simulation reads the ID register, whose revision field is
# patched in its copy too.
STARTUP_TB := $(BUILD_DIR)/source/sim/startup_tb.sv

# Figures of the patched layout on sign-off's parasitics, as release 1.1's
# ECO stage takes them.
CHECKS_FIGURES := $(ECO_DIR)/figures.txt

# HAND-OFF
# The views' parasitics are extracted as sign-off extracts them, one corner
# a session. Releases 1.0 and 1.1 keep the views they were released with.
HANDOFF_PARASITICS := signoff
