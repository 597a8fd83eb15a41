# Lavender-MXU flow settings, register-file derivative

include $(dir $(DESIGN_CONFIG))config.mk

# Outline of the base revision
# The derivative drops into the base's slot, so the outline is fixed rather than solved from the netlist's area.
export PRE_FLOORPLAN_TCL =
export DIE_AREA = 0 0 157.14 157.14
export CORE_AREA = 2.16 2.16 154.98 154.98

# Pins of the base revision
# The base's placed DEF holds its pins exactly as routed, and lets the floorplan start before the base is routed.
export FOOTPRINT_TCL = $(DESIGN_DIR)/slot_pins.tcl
export SLOT_DEF ?= $(PROJECT_DIR)/build/flow/results/asap7/mxu/columns4/3_place.def

# Result banks
# The register file is half the SRAM's width and half again as tall, so the four banks stack in one column the
# height of the core, 1.7 um from its top and bottom. The drain link's registers reach the east edge through the
# gaps and over the banks. Two columns of two (RESULT_COLUMNS = 2, with the channel below for the east column's
# pins) read 3.7 ps less setup slack at global route, for 88 fewer hold buffers at the banks' inputs.
export RESULT_COLUMNS = 1
export RESULT_CHANNEL = 7.0

# Scan chains, stitched on a first placement that the fixed pins would otherwise skip
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/place_skip_io.tcl
