# Placed timing of one mode and period

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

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

set mode [file rootname [file tail $::env(MODE_SDC)]]
set period [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : "as written"}]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set failing [llength [lsearch -all -inline -not -regexp [lmap end $ends {get_property $end slack}] {^[0-9]}]]
set registers [llength [all_registers -edge_triggered]]
set clocked [llength [all_registers -edge_triggered -clock [all_clocks]]]
puts [format "TIMING mode %s clk period %s: WNS %.1f ps, TNS %.1f ps, %d failing of %d endpoints, %d of %d registers clocked" \
    $mode $period [worst_slack -max] [total_negative_slack -max] $failing [llength $ends] $clocked $registers]

# List the worst paths with their logic depth
set shown 0
foreach end $ends {
    if {$shown == $::env(PATH_COUNT)} {
        break
    }
    puts [format "PATH %8.1f ps  depth %2d  %s -> %s" [get_property $end slack] [logic_depth $end] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    incr shown
}
