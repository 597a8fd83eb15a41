# Timing model and abstract of the routed block

set corner $::env(CORNER_NAME)
puts "Reading the $corner libraries and the routed layout"
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)

# Read the constraints with the clocks propagated
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Load the extracted wires
read_spef $::env(SPEF_FILE)

# Write the model with a library name of its own, so the top can load every corner at once
set view_dir $::env(VIEW_DIR)
puts "Writing $view_dir/mxu_$corner.lib"
write_timing_model -library_name mxu_$corner -cell_name mxu $view_dir/mxu_$corner.lib

# Write the abstract, which needs one corner only
if {[info exists ::env(ABSTRACT_LEF)]} {
    puts "Writing $::env(ABSTRACT_LEF)"
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
