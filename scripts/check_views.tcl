# Hand-off views against the routed block

source [file dirname [info script]]/read_layout.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set supply_layer $::env(SUPPLY_LAYER)
set failures 0
set checks 0

# Print one result and count a failure
proc verdict {name ok detail} {
    global failures checks
    incr checks
    puts [format "%-5s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

# List the names that differ between two port dicts, or whose directions differ
proc port_faults {expected found} {
    set faults {}
    dict for {name direction} $expected {
        if {![dict exists $found $name]} {
            lappend faults "no $name"
        } elseif {[dict get $found $name] ne $direction} {
            lappend faults "$name is [dict get $found $name]"
        }
    }
    foreach name [dict keys $found] {
        if {![dict exists $expected $name]} {
            lappend faults "extra $name"
        }
    }
    return $faults
}

# Name a supply by its use and a signal by its direction, as Liberty does
proc port_kind {term} {
    set use [$term getSigType]
    return [string tolower [expr {$use in {POWER GROUND} ? $use : [$term getIoType]}]]
}

# Return the shapes of a list of boxes as {layer x1 y1 x2 y2} items
proc shapes {boxes} {
    set found {}
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
            lappend found [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort -unique $found]
}

proc port_shapes {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    return [shapes $boxes]
}

proc pin_shapes {mterm} {
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    return [shapes $boxes]
}

# Return true when a shape lies within one of the others on the same layer
proc covered {shape others} {
    lassign $shape layer u1 v1 u2 v2
    foreach other $others {
        lassign $other other_layer x1 y1 x2 y2
        if {$layer eq $other_layer && $x1 <= $u1 && $y1 <= $v1 && $u2 <= $x2 && $v2 <= $y2} {
            return 1
        }
    }
    return 0
}

# Collect the ports of the routed block, their shapes and the edge that each signal pin lies on
set die [$block getDieArea]
set ports {}
set supplies {}
set signals {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    dict set ports $name [port_kind $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supplies $name [port_shapes $bterm]
    } else {
        dict set signals $name [port_shapes $bterm]
    }
}
proc edge_of {shape} {
    global die
    lassign $shape layer x1 y1 x2 y2
    if {$y1 <= [$die yMin]} {
        return south
    } elseif {$y2 >= [$die yMax]} {
        return north
    } elseif {$x1 <= [$die xMin]} {
        return west
    } elseif {$x2 >= [$die xMax]} {
        return east
    }
    return inside
}
set die_width [expr {[$die dx] / double($micron)}]
set die_height [expr {[$die dy] / double($micron)}]
puts "VIEWS block: [dict size $ports] ports, die $die_width x $die_height um"

# Count the signal pins by edge and layer
set plan {}
dict for {name items} $signals {
    foreach shape $items {
        dict incr plan "[edge_of $shape] [lindex $shape 0]"
    }
}
foreach key [lsort [dict keys $plan]] {
    lassign $key edge layer
    puts "VIEWS pins on the $edge edge, $layer: [dict get $plan $key]"
}

# Compare the abstract with the die and its ports
set lef $::env(VIEW_LEF)
read_lef $lef
set master [[ord::get_db] findMaster mxu]
if {$master eq "NULL"} {
    verdict lef-read 0 "$lef has no macro mxu"
} else {
    set width [expr {[$master getWidth] / double($micron)}]
    set height [expr {[$master getHeight] / double($micron)}]
    verdict lef-size [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
        "macro $width x $height um, die $die_width x $die_height um"
    set found {}
    foreach mterm [$master getMTerms] {
        dict set found [$mterm getName] [port_kind $mterm]
    }
    set faults [port_faults $ports $found]
    verdict lef-ports [expr {[llength $faults] == 0}] \
        "[dict size $found] of [dict size $ports] ports, [llength $faults] faults [lrange $faults 0 2]"

    # Match each signal pin's shapes with the layout's
    set faults {}
    dict for {name items} $signals {
        set mterm [$master findMTerm $name]
        if {$mterm ne "NULL" && [pin_shapes $mterm] ne $items} {
            lappend faults $name
        }
    }
    verdict lef-pin-shapes [expr {[llength $faults] == 0}] \
        "[dict size $signals] signal pins, [llength $faults] off the layout's shapes [lrange $faults 0 2]"

    # Keep the south edge free of signal pins, since the tile abuts its neighbour there
    set south [dict filter $signals script {name items} {expr {"south" in [lmap shape $items {edge_of $shape}]}}]
    verdict lef-south [expr {[dict size $south] == 0}] \
        "[dict size $south] signal pins on the south edge [lrange [dict keys $south] 0 2]"

    # Cover every supply strap on the supply layer, with no pin shape on another layer
    if {![dict size $supplies]} {
        verdict lef-supplies 0 "the layout has no supply port"
    }
    dict for {name items} $supplies {
        set layer_shapes [lsearch -all -inline -index 0 $items $supply_layer]
        set straps {}
        foreach shape $layer_shapes {
            if {![covered $shape [lsearch -all -inline -exact -not $layer_shapes $shape]]} {
                lappend straps $shape
            }
        }
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            verdict lef-supplies 0 "$name: no pin in $lef"
            continue
        }
        set pins [pin_shapes $mterm]
        set missing {}
        foreach strap $straps {
            if {![covered $strap $pins]} {
                lappend missing $strap
            }
        }
        set layers [lsort -unique [lmap pin $pins {lindex $pin 0}]]
        verdict lef-supplies [expr {[llength $straps] && ![llength $missing] && $layers eq [list $supply_layer]}] \
            "$name: [expr {[llength $straps] - [llength $missing]}] of [llength $straps] $supply_layer straps,\
            pins on [join $layers {, }]"
    }

    # Cover every strap that the supply nets' special wiring has on the supply layer, whether or not the terminal
    # carries a pin over it, so that a strap added as a wire alone is not left out of the abstract
    dict for {name items} $supplies {
        set net [$block findNet $name]
        set wires {}
        if {$net ne "NULL"} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_layer && [$box getDY] > [$box getDX]} {
                        lappend wires [list $supply_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
        set mterm [$master findMTerm $name]
        set pins [expr {$mterm eq "NULL" ? {} : [pin_shapes $mterm]}]
        set missing {}
        foreach wire $wires {
            if {![covered $wire $pins]} {
                lappend missing [format %.2f [expr {([lindex $wire 1] + [lindex $wire 3]) / 2.0 / $micron}]]
            }
        }
        verdict lef-straps [expr {[llength $wires] && ![llength $missing]}] \
            "$name: [expr {[llength $wires] - [llength $missing]}] of [llength $wires] $supply_layer straps of the\
            wiring under a pin[expr {[llength $missing] ? ", none at [join $missing {, }] um" : ""}]"
    }
}

# Read each hand-off SDC with only SDC commands defined, so that a variable, expr, source or proc stops it
# Every object query must match the layout: ports, register pins, library masters and the clocks that it creates.
proc sdc_query {command args} {
    global block ports sdc_clocks sdc_unmatched
    set escapes {[ \\[ ] \\]}
    set patterns [concat {*}$args]
    foreach pattern $patterns {
        set glob [string map $escapes $pattern]
        switch $command {
            get_ports {
                set found [expr {[lsearch -glob [dict keys $ports] $glob] >= 0}]
            }
            get_pins {
                # The database keeps the DEF's escapes before brackets.
                set cut [string last / $pattern]
                set instance [$block findInst [string map $escapes [string range $pattern 0 [expr {$cut - 1}]]]]
                set found [expr {$instance ne "NULL" && [$instance findITerm [string range $pattern $cut+1 end]] ne "NULL"}]
            }
            get_clocks {
                set found [expr {$pattern in $sdc_clocks}]
            }
            get_lib_cells {
                set master [lindex [split $pattern /] end]
                set found [expr {[[ord::get_db] findMaster $master] ne "NULL"}]
            }
            default {
                set found 0
            }
        }
        if {!$found} {
            lappend sdc_unmatched "$command $pattern"
        }
    }
    return "@$command"
}
proc sdc_command {command args} {
    global sdc_clocks sdc_count
    incr sdc_count
    if {$command eq "create_clock"} {
        lappend sdc_clocks [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    }
}
foreach sdc [expr {[info exists ::env(VIEW_SDCS)] ? $::env(VIEW_SDCS) : {}}] {
    set name [file rootname [file tail $sdc]]
    set sdc_clocks {}
    set sdc_unmatched {}
    set sdc_count 0
    set reader [interp create]
    foreach command [$reader eval {info commands}] {
        $reader hide $command
    }
    foreach command {set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
        set_clock_transition set_clock_groups set_propagated_clock set_timing_derate set_case_analysis
        set_driving_cell set_input_transition set_load set_input_delay set_output_delay set_max_delay set_min_delay
        set_false_path set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout} {
        $reader alias $command sdc_command $command
    }
    foreach command {get_ports get_pins get_clocks get_lib_cells} {
        $reader alias $command sdc_query $command
    }
    $reader alias all_inputs list @all_inputs
    $reader alias all_outputs list @all_outputs
    $reader alias all_clocks list @all_clocks
    set file [open $sdc]
    set text [read $file]
    close $file
    if {[catch {$reader eval $text} message]} {
        verdict $name 0 "$sdc does not read as plain SDC: $message"
    } else {
        verdict $name [expr {$sdc_count > 0 && ![llength $sdc_unmatched]}] \
            "$sdc_count commands, clocks [join $sdc_clocks {, }], [llength $sdc_unmatched] queries that match nothing\
            [lrange $sdc_unmatched 0 2]"
    }
    interp delete $reader
}

# Compare each timing model with the ports
foreach lib [expr {[info exists ::env(VIEW_LIBS)] ? $::env(VIEW_LIBS) : {}}] {
    set library [file rootname [file tail $lib]]
    read_liberty $lib
    set cell [get_lib_cells -quiet $library/mxu]
    if {$cell eq ""} {
        verdict $library 0 "$lib has no cell $library/mxu"
        continue
    }
    set found {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set bits [list $port]
        if {[$port is_bus]} {
            set bits {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend bits [$members next]
            }
            $members finish
        }
        foreach bit $bits {
            dict set found [get_name $bit] [string map {bidirect inout} [get_property $bit direction]]
        }
    }
    $iterator finish
    set faults [port_faults $ports $found]
    verdict $library [expr {[llength $faults] == 0}] \
        "[dict size $found] of [dict size $ports] pins, [llength $faults] faults [lrange $faults 0 2]"
}

if {$failures} {
    puts "VIEWS CHECK FAILED: $failures of $checks checks"
    exit 1
}
puts "VIEWS CHECK PASSED: $checks checks"
