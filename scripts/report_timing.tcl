# Timing of one stage, mode and corner

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)

# Read the mode's constraints, with clocks propagated once the tree stands
set parasitics $::env(PARASITICS)
if {$parasitics ne "placement"} {
    set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC)
if {$parasitics ne "placement"} {
    set_propagated_clock [all_clocks]
}

# Estimate or extract the wires
source $::env(PLATFORM_DIR)/setRC.tcl
switch $parasitics {
    placement {
        estimate_parasitics -placement
    }
    clock_tree {
        set_wire_rc -clock -layers {M4 M5}
        estimate_parasitics -placement
    }
    global_route {
        read_guides $::env(ROUTE_GUIDES)
        estimate_parasitics -global_routing
    }
    extraction {
        extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    }
    default {
        error "unknown parasitics '$parasitics'"
    }
}

# Apply the timer settings that match sign-off's timing
if {[info exists ::env(TIMING_SETTINGS)]} {
    source $::env(TIMING_SETTINGS)
}

# Return the instance part of a pin name, or an empty string for a port
proc instance_of {pin} {
    set name [get_full_name $pin]
    set cut [string last / $name]
    return [expr {$cut < 0 ? "" : [string range $name 0 [expr {$cut - 1}]]}]
}

# Count the cells that a path passes between its start and end registers
proc logic_depth {path_end} {
    set cells {}
    foreach point [get_property $path_end points] {
        set inst [instance_of [get_property $point pin]]
        if {$inst ne "" && [lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    set start [instance_of [get_property $path_end startpoint]]
    set end [instance_of [get_property $path_end endpoint]]
    return [llength [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $cells $start] $end]]
}

# Count the ends that fail
proc failing {ends} {
    return [llength [lsearch -all -inline -not -regexp [lmap end $ends {get_property $end slack}] {^[0-9]}]]
}

set mode [file rootname [file tail $::env(MODE_SDC)]]
set period [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : "as written"}]
set late [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set early [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set registers [llength [all_registers -edge_triggered]]
set clocked [llength [all_registers -edge_triggered -clock [all_clocks]]]
puts [format "TIMING %s %s %s clk %s: setup WNS %.1f ps TNS %.1f ps (%d of %d ends fail), hold WNS %.1f ps TNS %.1f ps (%d fail), %d of %d registers clocked" \
    $::env(STAGE) $mode $::env(CORNER_NAME) $period [worst_slack -max] [total_negative_slack -max] [failing $late] \
    [llength $late] [worst_slack -min] [total_negative_slack -min] [failing $early] $clocked $registers]

# List the worst setup paths with their logic depth, and the worst hold ends
foreach end [lrange $late 0 [expr {$::env(PATH_COUNT) - 1}]] {
    puts [format "PATH setup %8.1f ps  depth %2d  %s -> %s" [get_property $end slack] [logic_depth $end] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
foreach end [lrange $early 0 4] {
    puts [format "PATH hold %8.1f ps  %s -> %s" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
