# Worst paths of a routed layout

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Read the given extraction, or extract with the platform's rules
if {[info exists ::env(SPEF_FILE)]} {
    if {![file exists $::env(SPEF_FILE)]} {
        error "no extraction at $::env(SPEF_FILE)"
    }
    read_spef $::env(SPEF_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# Apply the timer settings that match sign-off's timing
if {[info exists ::env(TIMING_SETTINGS)]} {
    source $::env(TIMING_SETTINGS)
}

# Name a path's class from its start and end
# The end decides, except that a path from an SRAM's clock pin is a read of that SRAM.
proc path_class {start end} {
    if {[string match */CLK $start] && [regexp {opbuf|result|bank} $start]} {
        set master [get_property [get_property [get_cells -of_objects [get_pins $start]] liberty_cell] name]
        if {[string match fake* $master]} {
            return "SRAM read"
        }
    }
    foreach {pattern class} {
        compute.u_sched.* "scheduler pick loop"
        compute.u_steer.* "steering"
        compute.u_array.*.u_pe.product* "multiply"
        compute.u_array.* "accumulate"
        compute.u_act_stream.* "stream unpack"
        compute.u_wt_stream.* "stream unpack"
        fill* "fill"
        cmd* "command and drain ports"
        drain* "command and drain ports"
        apb* "crossings"
        regs* "crossings"
        scan_out* "scan"
    } {
        if {[string match $pattern $end]} {
            return $class
        }
    }
    if {[regexp {/(D|SI|SE|CE|WE|ADDR|WEN|CEN|A[0-9]|D[0-9])} $end] && [regexp {opbuf|result} $end]} {
        return "SRAM write"
    }
    return "other"
}

# Return the instance part of a pin name, or an empty string for a port
proc instance_of {pin} {
    set name [get_full_name $pin]
    set cut [string last / $name]
    return [expr {$cut < 0 ? "" : [string range $name 0 [expr {$cut - 1}]]}]
}

# List the cells between a path's start and end registers
proc path_cells {path_end} {
    set start [instance_of [get_property $path_end startpoint]]
    set end [instance_of [get_property $path_end endpoint]]
    set cells {}
    foreach point [get_property $path_end points] {
        set inst [instance_of [get_property $point pin]]
        if {$inst ne "" && $inst ne $start && $inst ne $end && [lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    return $cells
}

set mode [file rootname [file tail $::env(MODE_SDC)]]
set corner $::env(CORNER_NAME)
set period [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : "as written"}]
set count $::env(PATH_COUNT)

# Rank the setup ends
if {$::env(CHECK) ni {setup hold}} {
    error "unknown check '$::env(CHECK)'"
}
if {$::env(CHECK) eq "setup"} {
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set slacks [lmap end $ends {get_property $end slack}]
    puts [format "WORST %s %s clk %s: setup WNS %.1f ps TNS %.1f ps over %d ends" $mode $corner $period \
        [worst_slack -max] [total_negative_slack -max] [llength $ends]]
    foreach bound {0 10 20 30 50} {
        set below 0
        foreach slack $slacks {
            if {$slack < $bound} {
                incr below
            }
        }
        puts [format "WORST %s %s clk %s: %d ends below %d ps" $mode $corner $period $below $bound]
    }

    # List the worst ends with their class and depth
    foreach end [lrange $ends 0 [expr {$count - 1}]] {
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        puts [format "SETUP %8.1f ps  depth %2d  %-22s %s -> %s" [get_property $end slack] \
            [llength [path_cells $end]] [path_class $start $finish] $start $finish]
    }

    # Sum up every end below 50 ps by class, with its counts below 0, 10, 20, 30 and 50 ps
    set bounds {0 10 20 30 50}
    set classes {}
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack >= 50} {
            break
        }
        set class [path_class [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        if {![dict exists $classes $class]} {
            dict set classes $class [list $slack [llength [path_cells $end]] 0 0 0 0 0]
        }
        set figures [dict get $classes $class]
        for {set index 0} {$index < [llength $bounds]} {incr index} {
            if {$slack < [lindex $bounds $index]} {
                lset figures [expr {$index + 2}] [expr {[lindex $figures [expr {$index + 2}]] + 1}]
            }
        }
        dict set classes $class $figures
    }
    dict for {class figures} $classes {
        lassign $figures worst depth below0 below10 below20 below30 below50
        puts [format "CLASS %-22s below 0/10/20/30/50 ps: %5d %5d %5d %5d %5d, worst %6.1f ps at depth %d" $class \
            $below0 $below10 $below20 $below30 $below50 $worst $depth]
    }

    # Count the cells on the failing paths by threshold voltage and size
    set failing {}
    foreach end $ends {
        if {[get_property $end slack] >= 0} {
            break
        }
        foreach cell [path_cells $end] {
            dict set failing $cell 1
        }
    }
    set kinds {}
    foreach cell [dict keys $failing] {
        set master [get_property [get_property [get_cells $cell] liberty_cell] name]
        regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master all function vt
        set vt [dict get {SL SLVT L LVT R RVT} $vt]
        set size [expr {[regexp {x([0-9p]+[a-z]*)$} $function all drive] ? "x$drive" : "other"}]
        dict incr kinds "$vt $size"
    }
    puts [format "CELLS on failing paths: %d" [dict size $failing]]
    foreach kind [lsort [dict keys $kinds]] {
        puts [format "CELLS %-14s %d" $kind [dict get $kinds $kind]]
    }
    exit
}

# Rank the hold ends
set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set slacks [lmap end $ends {get_property $end slack}]
set within 0
foreach slack $slacks {
    if {$slack < 5} {
        incr within
    }
}
puts [format "WORST %s %s clk %s: hold WNS %.1f ps over %d ends, %d below 5 ps" $mode $corner $period \
    [worst_slack -min] [llength $ends] $within]
foreach end [lrange $ends 0 [expr {max($count, $within) - 1}]] {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    puts [format "HOLD %8.1f ps  depth %2d  %-22s %s -> %s" [get_property $end slack] [llength [path_cells $end]] \
        [path_class $start $finish] $start $finish]
}
