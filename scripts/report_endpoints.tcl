# Slack at chosen endpoints

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
if {[info exists ::env(TIMING_SETTINGS)]} {
    source $::env(TIMING_SETTINGS)
}

# Report the worst path to each group of endpoints
# A group is a glob on pin or port names; one that matches nothing stops the report.
set check $::env(CHECK)
set delay [expr {$check eq "setup" ? "max" : "min"}]
foreach pattern $::env(ENDPOINTS) {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
        set pins [get_ports -quiet $pattern]
    }
    if {![llength $pins]} {
        error "ENDPOINTS: $pattern matches no pin or port"
    }
    set paths [find_timing_paths -path_delay $delay -to $pins -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "ENDPOINTS: no timed path ends at $pattern"
    }
    set path [lindex $paths 0]
    puts [format "ENDPOINT %s %s %s: slack %.1f ps, from %s" $::env(CORNER_NAME) $check $pattern \
        [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
