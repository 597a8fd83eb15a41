# Clock tree levels and latest path

if {![info exists ::env(CLOCK_PORT)]} {
    puts "TRACE FAILED: CLOCK_PORT is not set"
    exit 1
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Print a failure and stop
proc fail {reason} {
    puts "TRACE FAILED: $reason"
    exit 1
}

# Return a net's routed length in microns
# The database's length runs about 0.2% above the sum of the DEF's segments, which sign-off's wire figure takes.
proc wire_um {net} {
    global micron
    set wire [$net getWire]
    return [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / $micron}]
}

# Return the centre of a pin or cell in microns
proc centre {object} {
    global micron
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

# Return the late rising arrival at a pin in ps
proc arrival {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
        fail "the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [get_property $pin arrival_max_rise]
}

# Find the clock port and its net
set port [$block findBTerm $::env(CLOCK_PORT)]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no port $::env(CLOCK_PORT) with a net"
}
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}

# Walk the tree from the port, one level per buffer, inverter or clock gate
# A level's nets are those its cells drive, so level 0 is the port's own net.
set pending [list [list [$port getNet] 0]]
set seen [dict create]
set sinks {}
set levels [dict create]
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net level
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    dict update levels $level record {
        dict incr record nets
        dict set record wire [expr {[dict exists $record wire] ? [dict get $record wire] + [wire_um $net] : [wire_um $net]}]
        set fanout [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
        if {![dict exists $record fanout] || $fanout > [dict get $record fanout]} {
            dict set record fanout $fanout
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
            set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
            set next [[$inst findITerm $output] getNet]
            if {$next eq "NULL"} {
                fail "[$inst getName] ($master) on the clock tree drives nothing"
            }
            dict update levels [expr {$level + 1}] record {
                dict incr record "cell $master"
            }
            lappend pending [list $next [expr {$level + 1}]]
        } else {
            lappend sinks [list $iterm $level [expr {$master in $macro_masters}]]
        }
    }
}
if {![llength $sinks]} {
    fail "the tree from $::env(CLOCK_PORT) reaches no register"
}
puts [format "TRACE %s: %d nets, %d sinks" $::env(CLOCK_PORT) [dict size $seen] [llength $sinks]]

# Print each level: cells by master, nets, wire and sinks with their arrivals
set total_wire 0.0
dict for {level record} $levels {
    set cells {}
    foreach key [lsort [dict keys $record "cell *"]] {
        lappend cells "[dict get $record $key] [lindex $key 1]"
    }
    set reached {}
    set macros 0
    foreach sink $sinks {
        if {[lindex $sink 1] == $level} {
            if {[lindex $sink 2]} {
                incr macros
            } else {
                lappend reached [arrival [lindex $sink 0]]
            }
        }
    }
    set arrivals ""
    if {[llength $reached]} {
        set arrivals [format ", late arrival mean %.1f and max %.1f ps" \
            [expr {[tcl::mathop::+ {*}$reached] / double([llength $reached])}] [tcl::mathfunc::max {*}$reached]]
    }
    set wire [expr {[dict exists $record wire] ? [dict get $record wire] : 0.0}]
    set total_wire [expr {$total_wire + $wire}]
    puts [format "TRACE level %d: %s; %d nets, %.1f um of wire, fanout up to %d; %d registers and %d macro pins%s" \
        $level [expr {[llength $cells] ? [join $cells ", "] : "port"}] \
        [expr {[dict exists $record nets] ? [dict get $record nets] : 0}] $wire \
        [expr {[dict exists $record fanout] ? [dict get $record fanout] : 0}] [llength $reached] $macros $arrivals]
}
set masters [dict create]
dict for {level record} $levels {
    foreach key [dict keys $record "cell *"] {
        dict incr masters [lindex $key 1] [dict get $record $key]
    }
}
puts [format "TRACE tree: %s; %.1f um of wire" \
    [join [lmap {master count} [lsort -stride 2 $masters] {format "%d %s" $count $master}] ", "] $total_wire]

# Find the latest register and the latest macro clock pin
foreach kind {register macro} {
    set latest ""
    foreach sink $sinks {
        lassign $sink iterm level macro
        if {$macro != ($kind eq "macro")} {
            continue
        }
        set time [arrival $iterm]
        if {$latest eq "" || $time > $latest_time} {
            set latest $iterm
            set latest_time $time
        }
    }
    if {$latest eq ""} {
        puts "TRACE latest $kind: none"
        continue
    }

    # Climb from the pin to the port, stage by stage
    set stages {}
    set iterm $latest
    while {1} {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $::env(CLOCK_PORT)] < 0} {
                fail "the clock of [[$latest getInst] getName] does not climb to $::env(CLOCK_PORT)"
            }
            set stages [linsert $stages 0 [list port $net $iterm]]
            break
        }
        set stages [linsert $stages 0 [list $driver $net $iterm]]
        set inst [$driver getInst]
        set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {[llength $stages] > 64} {
            fail "the clock of [[$latest getInst] getName] climbs more than 64 stages"
        }
    }
    puts [format "TRACE latest %s: %s at %.1f ps, %d stages" $kind \
        [[$latest getInst] getName]/[[$latest getMTerm] getName] $latest_time [expr {[llength $stages] - 1}]]

    # Print each stage: the cell, where it sits, its delay, and the wire to the next stage
    set level 0
    set path_wire 0.0
    set path_span 0.0
    foreach stage $stages {
        lassign $stage driver net load
        lassign [centre $load] load_x load_y
        if {$driver eq "port"} {
            lassign [centre [lindex [$port getBPins] 0]] x y
            set name $::env(CLOCK_PORT)
            set master port
            set cell_delay 0.0
            set out_time 0.0
        } else {
            set inst [$driver getInst]
            lassign [centre $inst] x y
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
            set out_time [arrival $driver]
            set cell_delay [expr {$out_time - [arrival $input]}]
        }
        set span [expr {abs($load_x - $x) + abs($load_y - $y)}]
        set path_wire [expr {$path_wire + [wire_um $net]}]
        set path_span [expr {$path_span + $span}]
        puts [format "TRACE   %2d %-40s %-22s at (%6.1f, %6.1f) um, cell %5.1f ps, net %6.1f um with %3d loads,\
            %5.1f um to the next stage, wire %5.1f ps" $level $name $master $x $y $cell_delay [wire_um $net] \
            [expr {[llength [$net getITerms]] - ($driver eq "port" ? 0 : 1)}] $span [expr {[arrival $load] - $out_time}]]
        incr level
    }
    puts [format "TRACE latest %s path: %.1f um of net wire, %.1f um driver to load" $kind $path_wire $path_span]
}
