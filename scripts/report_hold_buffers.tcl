# Hold buffers by class

source [file dirname [info script]]/read_layout.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Convert database units to microns
proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Print a failure and stop
proc fail {reason} {
    puts "HOLD FAILED: $reason"
    exit 1
}

# Drop the DEF escapes from a name
proc plain {name} {
    return [string map {\\ {}} $name]
}

# Tell buffers and inverters, which a chain passes through
proc passes {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Tell registers, clock gates and macros
proc clocked {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

# Tell scan flops
proc scan_flop {inst} {
    return [regexp {^SDF[HL]} [[$inst getMaster] getName]]
}

# Return the pins and output ports that a net reaches through buffers and inverters
proc sinks_of {net} {
    set sinks {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![passes $inst]} {
                lappend sinks [list pin $iterm]
            } elseif {[[$inst findITerm Y] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend sinks [list port $bterm]
            }
        }
    }
    return $sinks
}

# Return the pin or input port that drives a net through buffers and inverters
proc driver_of {net} {
    for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [list port $bterm]
                }
            }
            return {}
        }
        set inst [$driver getInst]
        if {![passes $inst]} {
            return [list pin $driver]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# Return the register, macro and port pins that gate inputs reach through logic
# A cone wider than 2000 cells is left open and returns nothing, and the caller counts it apart.
proc endpoints_of {iterms} {
    set ends {}
    set seen [dict create]
    while {[llength $iterms]} {
        set iterms [lassign $iterms iterm]
        set inst [$iterm getInst]
        if {[clocked $inst]} {
            lappend ends [list pin $iterm]
            continue
        }
        if {[dict exists $seen $inst]} {
            continue
        }
        dict set seen $inst 1
        if {[dict size $seen] > 2000} {
            return {}
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach next [[$output getNet] getITerms] {
                if {[$next isInputSignal]} {
                    lappend iterms $next
                }
            }
            foreach bterm [[$output getNet] getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend ends [list port $bterm]
                }
            }
        }
    }
    return $ends
}

# Return the clock port behind a clock pin and the number of buffers and clock gates on the way
proc clock_path {iterm} {
    set net [$iterm getNet]
    for {set stages 0} {$stages < 64 && $net ne "NULL"} {incr stages} {
        if {[llength [$net getBTerms]]} {
            return [list [[lindex [$net getBTerms] 0] getName] $stages]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set net [[$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    return {}
}

# Return the clock leaf net of a register
proc leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        fail "[plain [$inst getName]] has no clock net"
    }
    return [$net getName]
}

# Collect the hold buffers
set holds {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend holds $inst
    }
}
set total [llength $holds]
puts "Hold buffers: $total instances named hold<N>"
if {!$total} {
    fail "no instance named hold<N> in the layout"
}

# Find each macro's pin face and the bounds of the west and east macro bands
set die [$block getDieArea]
set macros {}
set faces {}
set bands [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set pins_x {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin [$iterm getBBox]
            lappend pins_x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
        }
    }
    set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pins_x [expr {[tcl::mathop::+ {*}$pins_x] / double([llength $pins_x])}]
    lappend faces [list [expr {$pins_x > $center ? [$box xMax] : [$box xMin]}] [expr {$pins_x > $center ? 1 : -1}] \
        [$box yMin] [$box yMax]]
    set side [expr {$center < ([$die xMin] + [$die xMax]) / 2.0 ? "west" : "east"}]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $bands $side]} {
        lassign [dict get $bands $side] x0 y0 x1 y1
        set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set bands $side $bounds
}
if {![dict exists $bands west] || ![dict exists $bands east]} {
    fail "[llength $macros] macros, which leave the [expr {[dict exists $bands west] ? "east" : "west"}] half of the die empty"
}
dict for {side bounds} $bands {
    lassign $bounds x0 y0 x1 y1
    puts [format "Hold buffers: %s macro band from x %.2f to %.2f um and y %.2f to %.2f um" $side \
        [um $x0] [um $x1] [um $y0] [um $y1]]
}

# Return where a cell sits: at a pin face, in a macro band off the faces, or elsewhere
# Only the pin side of a face counts, so that a cell behind a macro is not taken for one at its pins.
set face_reach [expr {10.0 * $micron}]
proc region_of {x y} {
    global faces bands face_reach
    foreach face $faces {
        lassign $face face_x side y0 y1
        set dx [expr {($x - $face_x) * $side}]
        set dy [expr {max(0, $y0 - $y, $y - $y1)}]
        if {$dx >= 0 && hypot($dx, $dy) <= $face_reach} {
            return face
        }
    }
    dict for {side bounds} $bands {
        lassign $bounds x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $side
        }
    }
    return elsewhere
}

# Read the scan chains, each flop after its predecessor
if {![info exists ::env(SCAN_CHAINS)]} {
    fail "SCAN_CHAINS is not set"
}
package require json
set before [dict create]
foreach chain [dict get [json::json2dict [read [open $::env(SCAN_CHAINS)]]] chains] {
    set previous [dict get $chain scan_in]
    foreach flop [dict get $chain flops] {
        dict set before $flop $previous
        set previous $flop
    }
}
puts "Hold buffers: [dict size $before] flops on the chains of $::env(SCAN_CHAINS)"

# Trace and classify each buffer
# A chain whose every sink is a scan input is shift only. Past that, a macro input among the sinks decides
# before a macro output at the driver, because the macro's own clock sets the hold check at its pins.
set classes {scan-shift register-to-macro macro-to-register other}
set subclasses {input-port output-port apb-sync logic-to-macro scan-and-function register}
set traced 0
set open_cones 0
set records {}
foreach inst $holds {
    set name [$inst getName]
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL"} {
        fail "$name ([[$inst getMaster] getName]) is no buffer"
    }
    set driver [expr {[$input getNet] eq "NULL" ? {} : [driver_of [$input getNet]]}]
    if {![llength $driver]} {
        fail "$name has no driver"
    }
    set sinks [expr {[$output getNet] eq "NULL" ? {} : [sinks_of [$output getNet]]}]
    if {![llength $sinks]} {
        fail "$name has no sinks"
    }

    # Sort the sinks
    lassign $driver driver_kind driver_object
    set driver_inst [expr {$driver_kind eq "pin" ? [$driver_object getInst] : ""}]
    set scan_inputs 0
    set macro_pins {}
    set gates {}
    set output_ports 0
    set flops {}
    foreach sink $sinks {
        lassign $sink kind object
        if {$kind eq "port"} {
            incr output_ports
            continue
        }
        set sink_inst [$object getInst]
        if {[scan_flop $sink_inst] && [[$object getMTerm] getName] eq "SI"} {
            incr scan_inputs
            lappend flops $sink_inst
        } elseif {[[$sink_inst getMaster] isBlock]} {
            lappend macro_pins $object
        } elseif {[clocked $sink_inst]} {
            lappend flops $sink_inst
        } else {
            lappend gates $object
        }
    }

    # Pick the class
    set subclass ""
    set ends {}
    if {$scan_inputs == [llength $sinks]} {
        set class scan-shift
    } elseif {[llength $macro_pins]} {
        set class register-to-macro
    } elseif {$driver_inst ne "" && [[$driver_inst getMaster] isBlock]} {
        set class macro-to-register
    } else {
        set class other

        # Split other by the registers, macros and ports at the ends of its logic
        # A port at either end decides first, then an APB register or a synchronizer, then a cone of logic that
        # ends at macro inputs alone.
        if {[llength $gates]} {
            set ends [endpoints_of $gates]
            if {![llength $ends]} {
                incr open_cones
            }
        }
        set registers $flops
        set end_macros 0
        foreach end $ends {
            lassign $end kind object
            if {$kind eq "port"} {
                incr output_ports
            } elseif {[[[$object getInst] getMaster] isBlock]} {
                incr end_macros
            } else {
                lappend registers [$object getInst]
            }
        }
        if {$driver_inst ne "" && [clocked $driver_inst]} {
            lappend registers $driver_inst
        }
        set slow_side 0
        foreach register $registers {
            if {[lindex [clock_path [$register findITerm CLK]] 0] eq "pclk" || [regexp {_sync\.} [$register getName]]} {
                set slow_side 1
            }
        }
        if {$driver_kind eq "port"} {
            set subclass input-port
        } elseif {$output_ports} {
            set subclass output-port
        } elseif {$slow_side} {
            set subclass apb-sync
        } elseif {[llength $ends] && $end_macros == [llength $ends] && ![llength $flops]} {
            set subclass logic-to-macro
        } elseif {$scan_inputs} {
            set subclass scan-and-function
        } else {
            set subclass register
        }
    }

    # Record the area and position
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set master [$inst getMaster]
    lappend records [dict create inst $inst class $class subclass $subclass driver $driver flops $flops \
        macro_pins $macro_pins ends $ends master [$master getName] \
        area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}] \
        region [region_of $x $y] \
        column [expr {min(3, int(4.0 * ($x - [$die xMin]) / [$die dx]))}] \
        row [expr {min(3, int(4.0 * ($y - [$die yMin]) / [$die dy]))}]]
    incr traced
    if {$traced % 500 == 0} {
        puts "Hold buffers: traced $traced of $total"
    }
}
puts "Hold buffers: traced $total of $total, $open_cones logic cones left open past 2000 cells"

# Add up count, area and position by class
proc tally {records {key ""} {value ""}} {
    set found [dict create count 0 area 0.0 face 0 west 0 east 0 elsewhere 0 masters {} grid {}]
    foreach record $records {
        if {$key ne "" && [dict get $record $key] ne $value} {
            continue
        }
        dict incr found count
        dict set found area [expr {[dict get $found area] + [dict get $record area]}]
        dict incr found [dict get $record region]
        dict update found masters masters grid grid {
            dict incr masters [dict get $record master]
            dict incr grid "[dict get $record row] [dict get $record column]"
        }
    }
    return $found
}

# Phrase one tally
proc summary {found} {
    return [format "%d buffers, %.2f um2: %d within 10 um of a macro pin face, %d in the west band and %d in the east\
        band off the faces, %d elsewhere" [dict get $found count] [dict get $found area] [dict get $found face] \
        [dict get $found west] [dict get $found east] [dict get $found elsewhere]]
}

# Print the total and each class
set all [tally $records]
set masters [lmap {master count} [lsort -stride 2 [dict get $all masters]] {format "%d %s" $count $master}]
puts "HOLD total [summary $all] ([join $masters {, }])"

set counted 0
foreach class $classes {
    set found [tally $records class $class]
    dict set by_class $class $found
    incr counted [dict get $found count]
    puts [format "HOLD class %-18s %s" $class [summary $found]]
}
# Count the drivers of each class
foreach class $classes {
    set kinds [dict create register 0 macro 0 gate 0 port 0]
    foreach record $records {
        if {[dict get $record class] ne $class} {
            continue
        }
        lassign [dict get $record driver] kind object
        if {$kind eq "port"} {
            dict incr kinds port
        } elseif {[[[$object getInst] getMaster] isBlock]} {
            dict incr kinds macro
        } elseif {[clocked [$object getInst]]} {
            dict incr kinds register
        } else {
            dict incr kinds gate
        }
    }
    puts [format "HOLD drivers %-18s %s" $class [join [lmap {kind count} $kinds {format "%d %ss" $count $kind}] {, }]]
}

# Print the parts of other, then check both sums
set other_count [dict get $by_class other count]
set sub_counted 0
foreach subclass $subclasses {
    set found [tally $records subclass $subclass]
    incr sub_counted [dict get $found count]
    puts [format "HOLD other %-18s %s" $subclass [summary $found]]
}
if {$counted != $total || $sub_counted != $other_count} {
    fail "classes add up to $counted of $total buffers, and the parts of other to $sub_counted of $other_count"
}

# Print the coarse grid, north row first
set tile_x [um [expr {[$die dx] / 4.0}]]
set tile_y [um [expr {[$die dy] / 4.0}]]
puts [format "HOLD grid of 4 x 4 tiles of %.2f x %.2f um, north row first, west to east" $tile_x $tile_y]
foreach class [concat total $classes] {
    set found [expr {$class eq "total" ? $all : [dict get $by_class $class]}]
    for {set row 3} {$row >= 0} {incr row -1} {
        set counts {}
        for {set column 0} {$column < 4} {incr column} {
            set key "$row $column"
            lappend counts [expr {[dict exists $found grid $key] ? [dict get $found grid $key] : 0}]
        }
        set south [expr {[um [$die yMin]] + $row * $tile_y}]
        puts [format "HOLD grid %-18s y %6.2f to %6.2f um: %s" $class $south [expr {$south + $tile_y}] \
            [join [lmap count $counts {format %5d $count}] ""]]
    }
}

# Compare the clock leaf nets at both ends of each scan-shift chain
set pairs [dict create]
set from_port 0
set misplaced {}
foreach record $records {
    if {[dict get $record class] ne "scan-shift"} {
        continue
    }
    lassign [dict get $record driver] kind object
    set source [expr {$kind eq "port" ? [$object getName] : [plain [[$object getInst] getName]]}]
    foreach flop [dict get $record flops] {
        set target [plain [$flop getName]]
        if {![dict exists $before $target] || [dict get $before $target] ne $source} {
            lappend misplaced "[[dict get $record inst] getName] from $source to $target"
        }
    }
    if {$kind eq "port"} {
        incr from_port
        continue
    }
    set launch [leaf_of [$object getInst]]
    set capture [lsort -unique [lmap flop [dict get $record flops] {leaf_of $flop}]]
    set pair "$source [lmap flop [dict get $record flops] {plain [$flop getName]}]"
    set side [expr {$capture eq [list $launch] ? "same" : "different"}]
    dict set pairs $side $pair 1
    dict lappend pairs ${side}_buffers [[dict get $record inst] getName]
}
set scan_count [dict get $by_class scan-shift count]
if {[llength $misplaced]} {
    fail "[llength $misplaced] of $scan_count scan-shift buffers lie between flops that are no neighbours on the chains\
        [lrange $misplaced 0 1]"
}
puts "HOLD scan-shift chains         $scan_count buffers, each between neighbours of the chain file"
foreach side {different same} {
    set buffers [expr {[dict exists $pairs ${side}_buffers] ? [llength [dict get $pairs ${side}_buffers]] : 0}]
    set flop_pairs [expr {[dict exists $pairs $side] ? [dict size [dict get $pairs $side]] : 0}]
    puts [format "HOLD scan-shift leaf %-9s %d buffers between %d flop pairs on %s clock leaf nets" \
        $side $buffers $flop_pairs $side]
}
puts "HOLD scan-shift leaf port      $from_port buffers after a scan_in port"
set scan_insts [dict create]
foreach inst [$block getInsts] {
    if {[scan_flop $inst]} {
        dict set scan_insts [plain [$inst getName]] $inst
    }
}
set neighbours 0
set sharing 0
dict for {flop previous} $before {
    if {[dict exists $scan_insts $flop] && [dict exists $scan_insts $previous]} {
        incr neighbours
        if {[leaf_of [dict get $scan_insts $flop]] eq [leaf_of [dict get $scan_insts $previous]]} {
            incr sharing
        }
    }
}
if {!$neighbours} {
    fail "no flop of the chain file is in the layout"
}
puts [format "HOLD scan-shift leaf all       %d of %d neighbour pairs on the chains share a clock leaf net (%.1f%%)" \
    $sharing $neighbours [expr {100.0 * $sharing / $neighbours}]]

# Count the buffers at each macro, with the clock buffer that drives the macro
# A buffer that reaches several macros counts at each of them.
set macro_counts [dict create]
set pin_counts [dict create]
set driver_stages [dict create]
foreach record $records {
    set seen {}
    lassign [dict get $record driver] kind object
    foreach pin [dict get $record macro_pins] {
        lappend seen "[[$pin getInst] getName] register-to-macro"
        if {$kind eq "pin" && [clocked [$object getInst]] && ![[[$object getInst] getMaster] isBlock]} {
            set path [clock_path [[$object getInst] findITerm CLK]]
            dict lappend driver_stages [[$pin getInst] getName] [expr {[llength $path] ? [lindex $path 1] : "untraced"}]
        }
        dict incr pin_counts [regsub {\[.*} [[$pin getMTerm] getName] {}]
    }
    if {[dict get $record subclass] eq "logic-to-macro"} {
        foreach end [dict get $record ends] {
            lappend seen "[[[lindex $end 1] getInst] getName] logic-to-macro"
        }
    }
    foreach key [lsort -unique $seen] {
        dict incr macro_counts $key
    }
}
# Print each macro with its clock buffer and the clock stages on both sides
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set clock_buffers {}
    set stages {}
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        lappend clock_buffers [expr {$driver eq "NULL" ? "none" : [[$driver getInst] getName]}]
        set path [clock_path $iterm]
        lappend stages [expr {[llength $path] ? [lindex $path 1] : "untraced"}]
    }
    if {![llength $clock_buffers]} {
        fail "[plain [$macro getName]] has no clock pin on a net"
    }
    set stages [lsort -unique $stages]
    set register_stages "no register drives a buffer to it"
    if {[dict exists $driver_stages [$macro getName]]} {
        set levels [lsort -dictionary -unique [dict get $driver_stages [$macro getName]]]
        set range [expr {[llength $levels] == 1 ? $levels : "[lindex $levels 0] to [lindex $levels end]"}]
        set register_stages "$range at the registers that drive its buffers"
    }
    set counts {}
    foreach kind {register-to-macro logic-to-macro} {
        set key "[$macro getName] $kind"
        lappend counts [expr {[dict exists $macro_counts $key] ? [dict get $macro_counts $key] : 0}]
    }
    puts [format "HOLD macro %-45s %-18s %4d register-to-macro %4d logic-to-macro, clock %s, %s stages from the port, %s" \
        [plain [$macro getName]] [[$macro getMaster] getName] {*}$counts [join [lsort -unique $clock_buffers] ,] \
        [join $stages ,] $register_stages]
}
puts "HOLD macro pins of register-to-macro buffers: [join [lmap {pin count} [lsort -stride 2 $pin_counts] {format "%s %d" $pin $count}] {, }]"
