# Lavender-MXU flow settings

# Design
export DESIGN_NAME = mxu
export DESIGN_NICKNAME = mxu
export PLATFORM = asap7
export PROJECT_DIR = $(abspath $(DESIGN_DIR)/..)
export VERILOG_FILES = $(wildcard $(PROJECT_DIR)/rtl/*.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Libraries at the slow corner
# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
SRAM_MACROS = fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners
# Repair sees the slow and the fast corner together, with the macros' typical views in both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/parasitics.tcl

# Constraints
# The flow reads the functional constraints with scan_en left free, so that shift paths get hold repair too.
export LAYOUT_SDC = $(PROJECT_DIR)/constraints/func.sdc
export SCAN_ENABLE_FREE = 1

# Barred cells
# The platform's list would bar the scan flops and clock gates that the design needs. DFFHQx4 and DFFLQx4
# have no scan twin, and FAx1 is kept out as in synthesis.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* FAx1_*

# Floorplan
# The outline is the array slot's, solved from the netlist at 50% when the RTL was frozen and fixed since, so that
# a netlist of slightly other size keeps the slot. The floorplan check holds the start to within a point of 50%.
export TARGET_UTILIZATION = 50
export CORE_MARGIN = 2.16
export DIE_AREA = 0 0 157.14 157.14
export CORE_AREA = 2.16 2.16 154.98 154.98
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export ACTIVATION_GROUP_NAME = groups[0].opbuf
export WEIGHT_GROUP_NAME = groups[1].opbuf
export MACRO_CHANNEL = 7.0
export MACRO_GAP = 5.0
export RESULT_GROUP_NAME = drain.result_banks
export RESULT_EDGE_GAP = 10.0
export RESULT_COLUMNS = 1
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# Taps and power grid
export TAP_DISTANCE = 25
export TAPCELL_TCL = $(DESIGN_DIR)/tapcell.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/floorplan_def.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Pins
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins.tcl
export PLACE_PINS_ARGS = -exclude bottom:*

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/place_def.tcl

# Scan chains, stitched on the first global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl

# Clock tree
export PRE_CTS_TCL = $(DESIGN_DIR)/clock_tree_pre.tcl
# The tree builder spends skew on timing unless it is bounded. 40 ps keeps the port registers within the 5% of the
# period that sign-off allows around their mean arrival.
export CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/clock_tree_post.tcl
# Two SRAMs may share a clock feed, because the tree leaves fewer leaf-buffer parents than the 16 SRAMs.
export SRAM_FEED_SHARE = 2
# Hold is repaired with 10 ps to spare, for the difference between the flow's parasitics and sign-off's extraction.
export HOLD_SLACK_MARGIN = 10

# Global route
export FASTROUTE_TCL = $(DESIGN_DIR)/route_layers.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_report.tcl

