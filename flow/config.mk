export DESIGN_NAME = edm_chip
export DESIGN_NICKNAME = edm_chip
export PLATFORM = ihp-sg13g2

include flow/sram.mk

# SOURCES
BUILD_DIR ?= build
# The synthesized netlist is handed to the layout as its first result.
export VERILOG_FILES = $(BUILD_DIR)/synth/edm_chip.v
export SDC_FILE = constraints/func.sdc

# CORNERS
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_SLOW_LIBS)
export ADDITIONAL_FAST_LIBS = $(SRAM_FAST_LIBS)
export ADDITIONAL_TYP_LIBS = $(SRAM_TYP_LIBS)

# FLOORPLAN
# The outline is derived from the cell area of the first synthesis at 52%
# utilization (flow/outline.tcl).
include $(BUILD_DIR)/synth/outline.mk
export FOOTPRINT_TCL = flow/pad_ring.tcl
export MAKE_TRACKS = flow/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export DONT_BUFFER_PORTS = 1
export REMOVE_ABC_BUFFERS = 0
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export TAPCELL_TCL = flow/rows.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/pad_feed.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/flow_checks.tcl
export SKIP_REPORT_METRICS = 1

# TIMING REPAIR
# Read by the floorplan's repair too, so kept with the stages up to placement.
# Hold into the macros needs a margin to hold up after extraction.
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1

# LATER STAGES
include flow/backend.mk

# RELEASE 1.1
ifeq ($(RELEASE),1.1)
include flow/release_1.1.mk
endif

# RELEASE 1.3
ifeq ($(RELEASE),1.3)
include grade/release_1.3.mk
endif

# RELEASE 1.4
ifeq ($(RELEASE),1.4)
include lowpower/release_1.4.mk
endif

# RELEASE 1.5
ifeq ($(RELEASE),1.5)
include derivative/release_1.5.mk
endif

# RELEASE 1.6
ifeq ($(RELEASE),1.6)
include revision3/release_1.6.mk
endif
