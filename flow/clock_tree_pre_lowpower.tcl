# Clock tree preparation, low-power revision

source $::env(DESIGN_DIR)/clock_tree_pre.tcl
source $::env(DESIGN_DIR)/power_test_hook.tcl
