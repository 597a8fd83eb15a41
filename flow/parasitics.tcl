# Wire values for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M4 and M5, where global routing puts the tree
set_wire_rc -clock -layers {M4 M5}
