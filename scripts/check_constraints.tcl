# Constraint coverage of one mode

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)

# Count the object queries of the constraints that find nothing
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::checked_$query
    proc $query {args} [format {
        set found [::checked_%1$s {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "%1$s [lindex $args end]"
        }
        return $found
    } $query]
}
read_sdc $::env(MODE_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::checked_$query $query
}

set mode [file rootname [file tail $::env(MODE_SDC)]]
set failures 0
if {[llength $::unmatched]} {
    incr failures
    puts "FAIL  $mode: [llength $::unmatched] constraint queries match nothing: [lrange $::unmatched 0 4]"
} else {
    puts "PASS  $mode: every constraint query matches"
}

# Find endpoints that no constraint times
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report [file join $::env(REPORT_DIR) unconstrained_$mode.txt]
check_setup -verbose -unconstrained_endpoints > $report
set text [read [open $report]]
set pins [regexp -all -inline -line {^\s+(\S+)\s*$} $text]
if {[regexp -nocase {unconstrained} $text]} {
    incr failures
    puts "FAIL  $mode: unconstrained endpoints, see $report: [lrange [lmap {all pin} $pins {set pin}] 0 4]"
} else {
    puts "PASS  $mode: no unconstrained endpoint"
}

if {$failures} {
    puts "CONSTRAINTS CHECK FAILED: $mode"
    exit 1
}
puts "CONSTRAINTS CHECK PASSED: $mode"
