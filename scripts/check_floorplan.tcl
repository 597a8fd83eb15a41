# Floorplan and scan targets

source [file dirname [info script]]/read_layout.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures 0
set checks 0

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Print one result and count a failure
proc verdict {name ok detail} {
    global failures checks
    incr checks
    puts [format "%-5s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

# Read one setting of the flow
proc setting {name} {
    set text [read [open $::env(FLOW_CONFIG)]]
    if {![regexp -line "^export $name = (.*)\$" $text -> value]} {
        error "the flow settings give no $name"
    }
    return [string trim $value]
}

# Check the square outline
set die [$block getDieArea]
set core [$block getCoreArea]
verdict outline [expr {[$die dx] == [$die dy] && [$core dx] == [$core dy]}] \
    [format "die %.2f x %.2f um, core %.2f x %.2f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

# Check keep-outs and channels around each macro
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $micron)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $micron)}]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo_x && [$box xMax] > [$keep xMin] - $halo_x
                && [$box yMin] < [$keep yMax] + $halo_y && [$box yMax] > [$keep yMin] - $halo_y} {
            lappend intruders [$inst getName]
        }
    }
}
verdict keep-outs [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside a macro keep-out [lrange $intruders 0 2]"

set narrow {}
set least_channel [expr {5.0 * $micron}]
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        if {max($gap_x, $gap_y) < $least_channel} {
            lappend narrow "[$first getName]/[$second getName]"
        }
    }
}
verdict channels [expr {[llength $narrow] == 0}] "[llength $narrow] macro pairs closer than 5 um [lrange $narrow 0 1]"

# Check that operand banks face east, result banks face west, and the activation group sits inside
set wrong {}
set group_x [dict create]
foreach macro $macros {
    set box [$macro getBBox]
    set pins_x {}
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin [$iterm getBBox]
            lappend pins_x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
        }
    }
    set pins_x [expr {[tcl::mathop::+ {*}$pins_x] / double([llength $pins_x])}]
    set master [[$macro getMaster] getName]
    set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set facing [expr {$pins_x > $center ? "east" : "west"}]
    set name [string map {\\ {}} [$macro getName]]
    if {[string match fakeregfile* $master]} {
        set wanted east
        foreach group {ACTIVATION WEIGHT} {
            if {[string first [setting ${group}_GROUP_NAME] $name] >= 0} {
                dict lappend group_x $group $center
            }
        }
    } else {
        set wanted west
    }
    if {$facing ne $wanted} {
        lappend wrong "$name faces $facing"
    }
}
verdict macro-pins [expr {[llength $wrong] == 0}] "[llength $macros] macros, [llength $wrong] facing the wrong way [lrange $wrong 0 1]"
set inner [expr {[dict exists $group_x ACTIVATION] && [dict exists $group_x WEIGHT]
    && [tcl::mathfunc::min {*}[dict get $group_x ACTIVATION]] > [tcl::mathfunc::max {*}[dict get $group_x WEIGHT]]}]
verdict macro-groups $inner "activation banks east of the weight banks in the west band"

# Check pin sides
set misplaced {}
set top_layer [setting MAX_ROUTING_LAYER]
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
        [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
    set wanted [expr {[string match fill_* $name] ? "west" : [string match drain_* $name] ? "east" : "north"}]
    if {$side ne $wanted} {
        lappend misplaced "$name on the $side edge"
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                lappend misplaced "$name on [[$shape getTechLayer] getName]"
            }
        }
    }
}
verdict pin-sides [expr {[llength $misplaced] == 0}] "[llength [$block getBTerms]] ports, [llength $misplaced] misplaced [lrange $misplaced 0 2]"

# Check routing layers: signals up to M7, M8 and M9 for power only
set high_signal {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia] == 0 && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_signal [$net getName]
                break
            }
        }
    }
}
verdict layers [expr {$top_layer eq "M7" && [llength $high_signal] == 0}] \
    "signals up to $top_layer by the flow settings, [llength $high_signal] signal nets above it"

# Check that every flop but the reset synchronizers' is a scan flop on scan_en
set plain {}
set loose {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
        lappend plain [$inst getName]
    }
    if {[string match SDF* $master]} {
        set net [[$inst findITerm SE] getNet]
        set inverted 0
        for {set level 0} {$level < 16 && $net ne "NULL" && [llength [$net getBTerms]] == 0} {incr level} {
            set driver [$net getFirstOutput]
            set kind [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
            if {![regexp {^(BUF|INV)} $kind -> stage]} {
                set net NULL
                break
            }
            set inverted [expr {$inverted ^ ($stage eq "INV")}]
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$net eq "NULL" || $inverted || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
            lappend loose [$inst getName]
        }
    }
}
verdict scan-flops [expr {[llength $plain] == 0 && [llength $loose] == 0}] \
    "[llength $plain] plain flops [lrange $plain 0 1], [llength $loose] scan enables not fed from scan_en"

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures of $checks checks"
    exit 1
}
puts "FLOORPLAN CHECK PASSED: $checks checks"
