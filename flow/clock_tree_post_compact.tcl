# Clock tree completion, compact revision

source $::env(DESIGN_DIR)/scan_reorder.tcl
source $::env(DESIGN_DIR)/clock_tree_post.tcl
