# Lavender-MXU flow settings, compact revision

include $(dir $(DESIGN_CONFIG))config.mk

# Floorplan
# The compact part solves its square core from the netlist at 65% starting utilization.
export TARGET_UTILIZATION = 65
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl

# Pins of the base revision, in their order on the shorter edges
export FOOTPRINT_TCL = $(DESIGN_DIR)/compact_pins.tcl
export SLOT_DEF ?= $(PROJECT_DIR)/build/flow/results/asap7/mxu/columns4/3_place.def

# Power grid, with M9 straps under the bump columns
export PDN_TCL = $(DESIGN_DIR)/pdn_compact.tcl
export M9_STRAP_WIDTH = 1.6

# Placement, with the band's channels kept for the macros' pin nets
export PLACE_DENSITY = 0.70
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/channels.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/channels_open.tcl
export CHANNEL_DENSITY = 20

# Scan chains, stitched on a first placement that the fixed pins would otherwise skip
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/place_skip_io.tcl

# Clock tree, with the scan chains ordered along its leaves
# Two SRAMs may share a feed, because the west band's outer columns have few leaf buffers near them. With one a feed
# the farthest feed was 93 um from its SRAM, with two 78 um, and the register-to-macro hold buffers fell from 927 to
# 870.
export POST_CTS_TCL = $(DESIGN_DIR)/clock_tree_post_compact.tcl
export SRAM_FEED_SHARE = 2
