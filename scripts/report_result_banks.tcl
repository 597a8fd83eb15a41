# Result bank paths and hold buffers

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Estimate the wires from the global route, or extract the routed layout
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ROUTE_GUIDES)]} {
    read_guides $::env(ROUTE_GUIDES)
    estimate_parasitics -global_routing
} else {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
if {[info exists ::env(TIMING_SETTINGS)]} {
    source $::env(TIMING_SETTINGS)
}

# Find the result banks by instance path
set banks [get_cells -hierarchical *$::env(RESULT_GROUP_NAME)*]
set banks [lsearch -all -inline -regexp [lmap cell $banks {get_full_name $cell}] {macro$}]
if {[llength $banks] != 4} {
    error "found [llength $banks] result banks, not 4"
}
set inputs [get_pins -of_objects [get_cells $banks] -filter "direction == input"]
set outputs [get_pins -of_objects [get_cells $banks] -filter "direction == output"]
puts [format "BANKS %d result banks, %d input and %d output pins" [llength $banks] [llength $inputs] [llength $outputs]]

# Report the worst path of a group with its ends
proc worst {label paths} {
    if {![llength $paths]} {
        error "no timed path for $label"
    }
    set path [lindex $paths 0]
    puts [format "BANKS %-22s %8.1f ps  %s -> %s (%d ends)" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [llength $paths]]
}

# Time the paths into and out of the banks
worst "setup into banks" [find_timing_paths -to $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
worst "setup out of banks" [find_timing_paths -through $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
worst "hold into banks" [find_timing_paths -to $inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]

# Count the hold buffers in front of the bank inputs
# Repair names its hold buffers hold<n>. Each input is followed back through buffers and inverters to the register
# or logic that drives it.
set buffers {}
set held 0
foreach pin $inputs {
    set net [get_nets -of_objects $pin]
    set found 0
    for {set level 0} {$level < 32} {incr level} {
        set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {![regexp {^(BUF|HB|INV|CKINV)} [get_property $cell ref_name]]} {
            break
        }
        set name [get_full_name $cell]
        if {[string match hold* $name]} {
            set found 1
            if {[lsearch -exact $buffers $name] < 0} {
                lappend buffers $name
            }
        }
        set net [get_nets -of_objects [get_pins $name/A]]
    }
    incr held $found
}
puts [format "BANKS hold buffers %d in front of %d of %d bank inputs" [llength $buffers] $held [llength $inputs]]
