# First placement with fixed pins

# Place the cells once without the pins
# The flow skips this placement when every pin is already placed, but the scan chains are stitched by location.
global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

source $::env(DESIGN_DIR)/scan_stitch.tcl
