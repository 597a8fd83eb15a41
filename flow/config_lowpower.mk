# Lavender-MXU flow settings, low-power revision

include $(dir $(DESIGN_CONFIG))config.mk

# Outline of the base revision
# The revision drops into the base's slot, so the outline is fixed rather than solved from the netlist's area. The
# floorplan first ties the test enable of the clock gates that synthesis added to scan_en.
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/clock_gate_test_enable.tcl
export DIE_AREA = 0 0 157.14 157.14
export CORE_AREA = 2.16 2.16 154.98 154.98

# Pins of the base revision
# The base's placed DEF holds its pins exactly as routed, and lets the floorplan start before the base is routed.
export FOOTPRINT_TCL = $(DESIGN_DIR)/slot_pins.tcl
export SLOT_DEF ?= $(PROJECT_DIR)/build/flow/results/asap7/mxu/columns4/3_place.def

# Clock gates
# Repair grew the base's gates to ICGx8DC in SLVT, whose clock pins load the free-running tree and whose own
# switching cost 0.62 mW on the workload. Gates stay at x3 or below, out of SLVT, and buffers behind them carry
# larger loads at the gated rate.
override export DONT_USE_CELLS += ICGx4* ICGx5* ICGx6* ICGx8* ICG*_SL

# Scan chains, stitched on a first placement that the fixed pins would otherwise skip
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/place_skip_io.tcl

# Workload activity for placement and repair
# Placement, the clock tree and repair price the power of the workload's own port activity, and line up the
# registers of each clock gate, where the stock estimate clocks every register at the full rate.
export PRE_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/power_test_hook.tcl
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/power_test_hook.tcl

# Clock tree
# The tree is built from BUFx8 and smaller cells to a slew of 75 ps at SS, which stays under sign-off's 60 ps at TT.
# The root cell also roots each tree behind a clock gate, so it is a BUFx6f, where a BUFx12 put 110 large buffers
# behind the gates.
export PRE_CTS_TCL = $(DESIGN_DIR)/clock_tree_pre_lowpower.tcl
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
    -root_buf BUFx6f_ASAP7_75t_L -max_skew 40 -max_slew 75

# Scan chains ordered along the clock tree's leaves
export POST_CTS_TCL = $(DESIGN_DIR)/clock_tree_post_compact.tcl

# SRAM clock feeds
# The thinner tree has fewer ungated branches than the base's, so two SRAMs may share a feed, as in the compact
# revision.
export SRAM_FEED_SHARE = 2

# Power recovery on the global route
# The repair keeps about 11 ps beyond the margin for the wires to come. A recovery that left 9.0 ps on the global
# route read 8.0 ps routed, so the margin of 1 ps keeps the routed figure above 10 ps.
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/recover_power.tcl
export RECOVER_SETUP_MARGIN = 1
