# Lavender-MXU flow settings, 1.2 GHz revision

include $(dir $(DESIGN_CONFIG))config.mk

# Clock
# The constraints read the period from the environment, in every stage.
export CLK_PERIOD_PS = 833

# Outline of the base revision
# The revision takes the base's array slot, so the outline is fixed rather than solved from the netlist's area.
export PRE_FLOORPLAN_TCL =
export DIE_AREA = 0 0 157.14 157.14
export CORE_AREA = 2.16 2.16 154.98 154.98

# Pins of the base revision
# The flow places no pins when a footprint script sets them, so every signal pin takes the base's shape and place.
export FOOTPRINT_TCL = $(DESIGN_DIR)/slot_pins.tcl
export SLOT_DEF ?= $(PROJECT_DIR)/build/flow/results/asap7/mxu/columns4/6_final.def

# Scan chains, stitched on a first placement that the fixed pins would otherwise skip
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/place_skip_io.tcl
