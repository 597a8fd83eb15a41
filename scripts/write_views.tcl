# Timing model and abstract of the routed block

set corner $::env(CORNER_NAME)
set mode $::env(VIEW_MODE)
puts "Reading the $corner libraries and the routed layout"
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)

# Read the mode's constraints with the clocks propagated
puts "Reading the $mode constraints"
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Load the extracted wires
read_spef $::env(SPEF_FILE)

# Write the model with a library name of its own, so the top can load every corner and mode at once
set view_dir $::env(VIEW_DIR)
set library mxu_${mode}_$corner
puts "Writing $view_dir/$library.lib"
write_timing_model -library_name $library -cell_name mxu $view_dir/$library.lib

# List the macro masters, whose clock pins are recorded apart
set macro_masters {}
foreach db_library [[ord::get_db] getLibs] {
    foreach master [$db_library getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}

# Restore the input drivers that the constraints set, so that the arrivals are those that sign-off sees
foreach driver $::view_drivers {
    set_driving_cell {*}$driver
}

# Record the early and late rising arrival at every register and macro clock pin
# Clock gates are left out, as they are no sinks of the tree.
set arrivals $::env(ARRIVAL_FILE)
puts "Writing $arrivals"
set out [open $arrivals w]
puts $out "# clock kind pin early_ps late_ps, $mode mode at $corner"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set late {}
    set early {}
    set macro_late {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property [get_property [get_cells -of_objects $pin] liberty_cell] name]
        if {[string match ICG* $cell]} {
            continue
        }
        set kind [expr {$cell in $macro_masters ? "macro" : "register"}]
        set earliest [get_property $pin arrival_min_rise]
        set latest [get_property $pin arrival_max_rise]
        puts $out [list $name $kind [get_full_name $pin] $earliest $latest]
        if {$kind eq "macro"} {
            lappend macro_late $latest
        } else {
            lappend late $latest
            lappend early $earliest
        }
    }
    if {[llength $late]} {
        set insertion [tcl::mathfunc::max {*}$late]
        puts [format "Clock %s at %s: %d registers, insertion %.1f ps (mean %.1f), skew %.1f ps late to late,\
            %.1f ps early to late" $name $corner [llength $late] $insertion \
            [expr {[tcl::mathop::+ {*}$late] / double([llength $late])}] [expr {$insertion - [tcl::mathfunc::min {*}$late]}] \
            [expr {$insertion - [tcl::mathfunc::min {*}$early]}]]
    }
    if {[llength $macro_late]} {
        puts [format "Clock %s at %s: %d macro clock pins from %.1f to %.1f ps" $name $corner [llength $macro_late] \
            [tcl::mathfunc::min {*}$macro_late] [tcl::mathfunc::max {*}$macro_late]]
    }
}
close $out

# Write the abstract, which needs one corner only
if {[info exists ::env(ABSTRACT_LEF)]} {
    puts "Writing $::env(ABSTRACT_LEF)"
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
