# Global-route overflow traced to nets

proc um {value} {
    return [expr {$value / 1000.0}]
}

proc box_text {x0 y0 x1 y1} {
    return [format "(%.2f, %.2f)-(%.2f, %.2f)" $x0 $y0 $x1 $y1]
}

# Read the global-route log
if {![info exists ::env(GRT_LOG)]} {
    error "GRT_LOG must name the global-route log (5_1_grt.log)"
}
set log_file $::env(GRT_LOG)
if {![file readable $log_file]} {
    error "cannot read the global-route log $log_file"
}
set handle [open $log_file]
set log [read $handle]
close $handle

# Pair each global_route call with its report and its overflow
set calls {}
foreach line [split $log \n] {
    if {[regexp {^global_route .*-congestion_report_file (\S+)} $line -> report]} {
        lappend calls [list $report ""]
    } elseif {[regexp {GRT-9010\] (\d+) gcell edges exceed} $line -> edges] && [llength $calls] > 0} {
        lset calls end 1 $edges
    }
}
if {[llength $calls] == 0} {
    error "$log_file holds no global_route call with a congestion report"
}
puts "OVERFLOW log $log_file"
foreach call $calls {
    lassign $call report edges
    if {$edges eq ""} {
        set edges 0
    }
    puts [format "OVERFLOW %4d edges  %s" $edges [file tail $report]]
}
foreach line [split $log \n] {
    if {[regexp {^(M\d+)\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)} $line -> layer horizontal vertical total]
            && $total > 0} {
        puts "OVERFLOW layer $layer: $total edges, at most [expr {max($horizontal, $vertical)}] track over on one edge"
    }
    if {[regexp {GRT-9011\] (.*)} $line -> tightest]} {
        puts "OVERFLOW $tightest"
    }
}

# Pick the report of the first route unless CONGESTION_REPORT names another
set expected [lindex $calls 0 1]
set report_file [lindex $calls 0 0]
if {[info exists ::env(CONGESTION_REPORT)]} {
    set report_file $::env(CONGESTION_REPORT)
    set expected ""
    foreach call $calls {
        if {[file tail [lindex $call 0]] eq [file tail $report_file]} {
            set expected [lindex $call 1]
        }
    }
}
if {![file readable $report_file]} {
    error "cannot read the congestion report $report_file"
}

# Parse the over-capacity edges
set handle [open $report_file]
set text [read $handle]
close $handle
set edges {}
set pattern {violation type: (\w+) congestion\s+srcs:([^\n]*)\n\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)}
foreach {match direction sources capacity usage over x0 y0 x1 y1 layer} [regexp -all -inline $pattern $text] {
    set nets [lmap item $sources {string range $item 4 end}]
    lappend edges [list $direction $nets $capacity $usage $x0 $y0 $x1 $y1 $layer]
}
set entries [regexp -all {violation type:} $text]
if {$entries == 0 || [llength $edges] != $entries} {
    error "$report_file: parsed [llength $edges] of $entries congestion entries"
}
if {$expected ne "" && $expected != [llength $edges]} {
    error "$report_file lists [llength $edges] edges where the log counts $expected"
}
puts "OVERFLOW report $report_file: [llength $edges] edges"

# Read the layout
source [file dirname [info script]]/read_layout.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Name the unit of a register by the first part of its name
proc unit_of_name {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^(_\d+_|hold\d+|rebuffer\d+|remap\d+|input\d+|output\d+|net\d+|split\d+|clkbuf\S*|max_length\d+|wire\d+)$} $name]} {
        return ""
    }
    regsub {\$.*} [lindex [split $name .] 0] "" unit
    return $unit
}

# Find the units that an unnamed cell serves, through up to three unnamed cells
proc units_of_inst {inst} {
    global unit_memo
    set key [$inst getName]
    if {[info exists unit_memo($key)]} {
        return $unit_memo($key)
    }
    set units {}
    set frontier [list $inst]
    set seen [dict create $key 1]
    for {set depth 0} {$depth < 3 && [llength $units] == 0 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach cell $frontier {
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    set name [$neighbour getName]
                    if {[dict exists $seen $name]} {
                        continue
                    }
                    dict set seen $name 1
                    set unit [unit_of_name $name]
                    if {$unit ne ""} {
                        lappend units $unit
                    } else {
                        lappend next $neighbour
                    }
                }
            }
        }
        set frontier $next
    }
    set unit_memo($key) [lsort -unique $units]
    return $unit_memo($key)
}

proc units_of_net {net} {
    set units {}
    foreach iterm [$net getITerms] {
        set unit [unit_of_name [[$iterm getInst] getName]]
        if {$unit ne ""} {
            lappend units $unit
        }
    }
    if {[llength $units] == 0} {
        foreach iterm [$net getITerms] {
            lappend units {*}[units_of_inst [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend units "pin:[$bterm getName]"
    }
    return [lsort -unique $units]
}

proc driver_of_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            return "[string map {\\ ""} [$inst getName]] ([[$inst getMaster] getName])"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return "pin [$bterm getName]"
        }
    }
    return "none"
}

# Collect the routed wires of every net over the edges' gcells
puts "OVERFLOW reading the routed wires of [llength [$block getNets]] nets"
set crossing [dict create]
set reach_x0 [expr {[tcl::mathfunc::min {*}[lmap edge $edges {lindex $edge 4}]] * $micron}]
set reach_y0 [expr {[tcl::mathfunc::min {*}[lmap edge $edges {lindex $edge 5}]] * $micron}]
set reach_x1 [expr {[tcl::mathfunc::max {*}[lmap edge $edges {lindex $edge 6}]] * $micron}]
set reach_y1 [expr {[tcl::mathfunc::max {*}[lmap edge $edges {lindex $edge 7}]] * $micron}]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $shape]} {
            set rect [$shape cget -shape]
            if {[$rect isVia] || [$rect xMin] >= $reach_x1 || [$rect xMax] <= $reach_x0
                    || [$rect yMin] >= $reach_y1 || [$rect yMax] <= $reach_y0} {
                continue
            }
            set layer [$shape cget -layer]
            set index 0
            foreach edge $edges {
                lassign $edge direction - - - x0 y0 x1 y1
                set preferred [expr {$direction eq "Horizontal" ? "HORIZONTAL" : "VERTICAL"}]
                if {[$layer getDirection] eq $preferred
                        && [$rect xMin] < $x1 * $micron && [$rect xMax] > $x0 * $micron
                        && [$rect yMin] < $y1 * $micron && [$rect yMax] > $y0 * $micron} {
                    dict lappend crossing $index "[$layer getName]:[$net getName]"
                }
                incr index
            }
        }
    }
}

# Collect the macros and power straps near each edge
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach rect [$swire getWires] {
            if {![$rect isVia] && [[$rect getTechLayer] getName] in {M5 M6}} {
                lappend straps [list [$net getName] [[$rect getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
}

# Print each edge with its nets and surroundings
set index 0
foreach edge $edges {
    lassign $edge direction nets capacity usage x0 y0 x1 y1 layer
    puts ""
    puts [format "EDGE %d %s %s capacity %d usage %d" [expr {$index + 1}] $direction [box_text $x0 $y0 $x1 $y1] $capacity $usage]

    foreach inst $macros {
        set rect [$inst getBBox]
        set gap_x [expr {max([$rect xMin] - $x1 * $micron, $x0 * $micron - [$rect xMax], 0)}]
        set gap_y [expr {max([$rect yMin] - $y1 * $micron, $y0 * $micron - [$rect yMax], 0)}]
        if {$gap_x <= 2 * $micron && $gap_y <= 2 * $micron} {
            set pin_edge [expr {[$inst getOrient] eq "MY" ? [$rect xMax] : [$rect xMin]}]
            puts [format "  macro %s %s %s %s, pin edge x = %.3f, %.2f um away" \
                [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] [$inst getOrient] \
                [box_text [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]] \
                [um $pin_edge] [expr {abs($pin_edge - ($x0 + $x1) / 2.0 * $micron) / $micron}]]
        }
    }
    foreach strap $straps {
        lassign $strap name strap_layer sx0 sy0 sx1 sy1
        if {$sx0 < $x1 * $micron && $sx1 > $x0 * $micron && $sy0 < $y1 * $micron && $sy1 > $y0 * $micron} {
            puts "  strap $name $strap_layer [box_text [um $sx0] [um $sy0] [um $sx1] [um $sy1]]"
        }
    }

    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            puts "  net $name: not in the final layout"
            continue
        }
        puts [format "  net %-10s %3d pins  driver %s  units %s" $name \
            [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] \
            [driver_of_net $net] [join [units_of_net $net] ,]]
    }

    set routed {}
    if {[dict exists $crossing $index]} {
        set routed [lsort -unique [dict get $crossing $index]]
    }
    set per_layer [dict create]
    foreach item $routed {
        dict incr per_layer [lindex [split $item :] 0]
    }
    set kept [llength [lsort -unique [lmap item $routed {
        set name [lindex [split $item :] 1]
        expr {$name in $nets ? $name : [continue]}
    }]]]
    puts "  routed: [join [lmap {name count} $per_layer {string cat "$count nets on $name"}] {, }]; $kept of [llength $nets] global-route nets still cross it"
    incr index
}
puts ""

# Relate the units to the edges
if {[info exists ::env(UNITS)]} {
    foreach unit $::env(UNITS) {
        set registers [lmap inst [$block getInsts] {
            expr {[string match "$unit.*" [string map {\\ ""} [$inst getName]]]
                  && [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]] ? $inst : [continue]}
        }]
        if {[llength $registers] == 0} {
            error "no registers named $unit.* in the layout"
        }
        set boxes [lmap inst $registers {$inst getBBox}]
        set ux0 [um [tcl::mathfunc::min {*}[lmap rect $boxes {$rect xMin}]]]
        set uy0 [um [tcl::mathfunc::min {*}[lmap rect $boxes {$rect yMin}]]]
        set ux1 [um [tcl::mathfunc::max {*}[lmap rect $boxes {$rect xMax}]]]
        set uy1 [um [tcl::mathfunc::max {*}[lmap rect $boxes {$rect yMax}]]]
        set nearest ""
        foreach edge $edges {
            lassign $edge - - - - x0 y0 x1 y1
            set gap [expr {hypot(max($ux0 - $x1, $x0 - $ux1, 0), max($uy0 - $y1, $y0 - $uy1, 0))}]
            if {$nearest eq "" || $gap < [lindex $nearest 0]} {
                set nearest [list $gap [box_text $x0 $y0 $x1 $y1]]
            }
        }
        puts [format "UNIT %s: %d registers in %s, nearest edge %s at %.2f um" $unit [llength $registers] \
            [box_text $ux0 $uy0 $ux1 $uy1] [lindex $nearest 1] [lindex $nearest 0]]
    }
}
puts "OVERFLOW traced [llength $edges] edges"
