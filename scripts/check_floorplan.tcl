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
# Settings files come first to last, and the first that sets a value wins
proc setting {name} {
    foreach file $::env(FLOW_CONFIG) {
        if {[regexp -line "^export $name = (.*)\$" [read [open $file]] -> value]} {
            return [string trim $value]
        }
    }
    error "the flow settings give no $name"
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
# Result banks are known by instance path, since the register-file derivative builds them from the value banks' master.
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
    set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set facing [expr {$pins_x > $center ? "east" : "west"}]
    set name [string map {\\ {}} [$macro getName]]
    if {[string first [setting RESULT_GROUP_NAME] $name] >= 0} {
        set wanted west
    } else {
        set wanted east
        foreach group {ACTIVATION WEIGHT} {
            if {[string first [setting ${group}_GROUP_NAME] $name] >= 0} {
                dict lappend group_x $group $center
            }
        }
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
# The signal wires are read from the DEF's NETS section, since the database reader gives no shapes of a wire.
set high_layers {}
foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend high_layers [$layer getName]
    }
}
set high_signal {}
set routed 0
set file [open $::env(LAYOUT_DEF)]
set section ""
while {[gets $file line] >= 0} {
    if {[regexp {^(NETS|SPECIALNETS|END NETS|END SPECIALNETS)\M} $line -> section]} {
        continue
    }
    if {$section ne "NETS"} {
        continue
    }
    if {[regexp {^\s*- (\S+)} $line -> net]} {
        set name $net
        continue
    }
    if {[regexp {(?:ROUTED|NEW) (\S+)} $line -> layer]} {
        if {$layer in $high_layers && [lsearch -exact $high_signal $name] < 0} {
            lappend high_signal $name
        }
        incr routed
    }
}
close $file
verdict layers [expr {$top_layer eq "M7" && [llength $high_signal] == 0}] \
    "signals up to $top_layer by the flow settings, $routed signal wires, [llength $high_signal] nets on [join $high_layers {, }] [lrange $high_signal 0 2]"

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
        for {set level 0} {$level < 64 && $net ne "NULL" && [llength [$net getBTerms]] == 0} {incr level} {
            set driver [$net getFirstOutput]
            set kind [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
            # Repair may drive the enable through the kit's clock inverters too
            if {![regexp {^(BUF|INV|CKINV)} $kind -> stage]} {
                set net NULL
                break
            }
            set inverted [expr {$inverted ^ ($stage ne "BUF")}]
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$net eq "NULL" || $inverted || [lsearch -exact [lmap port [$net getBTerms] {$port getName}] scan_en] < 0} {
            lappend loose [$inst getName]
        }
    }
}
verdict scan-flops [expr {[llength $plain] == 0 && [llength $loose] == 0}] \
    "[llength $plain] plain flops [lrange $plain 0 1], [llength $loose] scan enables not fed from scan_en"

# Check that macros are placed inside the core, on the grid and apart
set grid [[$block getTech] getManufacturingGrid]
set illegal {}
foreach macro $macros {
    set name [string map {\\ {}} [$macro getName]]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
        lappend illegal "$name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name leaves the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend illegal "$name is off the grid"
    }
    foreach other $macros {
        set second [$other getBBox]
        if {[string compare [$macro getName] [$other getName]] < 0 && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
                && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [string map {\\ {}} [$other getName]]"
        }
    }
}
verdict macro-legal [expr {[llength $macros] == 16 && [llength $illegal] == 0}] \
    "[llength $macros] macros, [llength $illegal] illegal [lrange $illegal 0 1]"

# Check that every supply pin is on a supply net of its kind
set open {}
set supply_nets 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend open "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        incr supply_nets
        if {![llength [$net getBTerms]] || ![llength [$net getSWires]]} {
            lappend open "[$net getName] without pins or straps"
        }
    }
}
verdict supplies [expr {$supply_nets == 2 && [llength $open] == 0}] \
    "$supply_nets supply nets, [llength $open] open supply pins or nets [lrange $open 0 2]"

# Return the instance that drives a net through buffers and delay cells, and the inversions on the way
proc source_of {net} {
    set inverted 0
    for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
        if {[llength [$net getBTerms]] && [$net getFirstOutput] eq "NULL"} {
            return [list port [[lindex [$net getBTerms] 0] getName] $inverted]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            return [list flop $inst $inverted]
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
            puts "FLOORPLAN scan path stops at [$inst getName] ($master)"
            break
        }
        set inverted [expr {$inverted ^ ($kind in {INV CKINV})}]
        set net [[$inst findITerm A] getNet]
    }
    return [list none "" $inverted]
}

# Return the clock port of a flop through clock gates and buffers
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set net [[$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    return ""
}

# Check the scan chains against the layout and the chain file
package require json
set chains [dict get [json::json2dict [read [open $::env(SCAN_CHAINS)]]] chains]
set faults {}
set lengths {}
set stitched 0
foreach chain $chains {
    set index [dict get $chain index]
    set wanted [expr {$index < 10 ? "clk" : "pclk"}]
    set port [$block findBTerm "scan_out\[$index\]"]
    lassign [source_of [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]] kind inst inverted
    set traced {}
    set domains {}
    while {$kind eq "flop" && [llength $traced] <= 1000} {
        lappend traced [string map {\\ {}} [$inst getName]]
        dict set domains [clock_of $inst] 1
        lassign [source_of [[$inst findITerm SI] getNet]] kind next extra
        set inverted [expr {$inverted ^ $extra}]
        set inst $next
    }
    set traced [lreverse $traced]
    set length [llength $traced]
    dict set lengths $wanted $index $length
    incr stitched $length
    if {$kind ne "port" || $inst ne "scan_in\[$index\]"} {
        lappend faults "chain $index does not reach scan_in\[$index\]"
    }
    if {$traced ne [dict get $chain flops]} {
        lappend faults "chain $index differs from the chain file"
    }
    if {[dict keys $domains] ne [list $wanted] || [dict get $chain clock] ne $wanted} {
        lappend faults "chain $index is clocked by [dict keys $domains], not $wanted"
    }
    if {$length > 1000 || $length == 0} {
        lappend faults "chain $index holds $length flops"
    }
    if {[regexp {\.first_stage\$} [lindex $traced end]]} {
        lappend faults "chain $index ends on a synchronizer's first stage"
    }
    if {(($length + $inverted) % 2 == 1) != [string is true [dict get $chain inverted]]} {
        lappend faults "chain $index inverts otherwise than the chain file says"
    }
}
set scan_flops [llength [lsearch -all [lmap inst [$block getInsts] {string match SDF* [[$inst getMaster] getName]}] 1]]
set core_lengths [expr {[dict exists $lengths clk] ? [dict values [dict get $lengths clk]] : {0}}]
if {[llength $chains] != 11 || [dict size [dict get $lengths clk]] != 10} {
    lappend faults "[llength $chains] chains, not 10 on clk and 1 on pclk"
}
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    lappend faults "clk chains of $core_lengths flops are not balanced"
}
if {$stitched != $scan_flops} {
    lappend faults "$stitched of $scan_flops scan flops on chains"
}
verdict scan-chains [expr {[llength $faults] == 0}] \
    "[llength $chains] chains of $core_lengths and [dict values [dict get $lengths pclk]] flops, [llength $faults] faults [lrange $faults 0 1]"

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures of $checks checks"
    exit 1
}
puts "FLOORPLAN CHECK PASSED: $checks checks"
