# Stepping B layout

# Read both corners and the patched database
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
file mkdir $reports
set started [clock seconds]

# Write the start as DEF for the comparison at the end
write_def $reports/eco_in.def

# Read the change list
set added {}
set removed {}
set touched {}
set list [open $::env(ECO_CHANGES)]
while {[gets $list line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    lassign $line kind name master
    switch -- $kind {
        add {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "ECO_CHANGES adds $name, which is not in $::env(ECO_IN)"
            }
            if {[[$inst getMaster] getName] ne $master} {
                error "ECO_CHANGES adds $name as $master, but it is [[$inst getMaster] getName]"
            }
            dict set added $name $master
        }
        remove {
            if {[$block findInst $name] ne "NULL"} {
                error "ECO_CHANGES removes $name, which is still in $::env(ECO_IN)"
            }
            dict set removed $name $master
        }
        net {
            dict set touched $name 1
        }
        default {
            error "unknown change '$line' in $::env(ECO_CHANGES)"
        }
    }
}
close $list

# Check that every unplaced cell was declared
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} && ![dict exists $added [$inst getName]]} {
        error "[$inst getName] is unplaced but not added in $::env(ECO_CHANGES)"
    }
}

# Take in the nets on the new cells' pins
dict for {name master} $added {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
puts [format "ECO layout: %d cells added, %d removed, %d nets touched" [dict size $added] [dict size $removed] \
    [dict size $touched]]

# Read the constraints
# They are read once, for timing and for the constraints written with the result.
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Set the flow's routing layers
source [file join [file dirname [info script]] .. .. flow route_layers.tcl]

# Collect the fill masters in use
set fill_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fill_masters} {
        lappend fill_masters [$master getName]
    }
}

# Return the centre of a new cell's placed neighbours, skipping wide nets
proc neighbour_centre {inst placed} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 32} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ([$neighbour getPlacementStatus] in {NONE UNPLACED} \
                    && ![dict exists $placed [$neighbour getName]])} {
                continue
            }
            set box [$neighbour getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {!$count} {
        return {}
    }
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Place new cells in free sites, taking out only the fill that they cover
# The placer sees fill as blockage, so every fill and decap cell is lifted and put back afterwards under its own
# name, except those that overlap a new cell. Every other cell is locked while the new ones are legalized.
proc place_cells {names} {
    global block db fill_masters
    set fill {}
    set status {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lassign [$inst getLocation] x y
            dict set fill $name [list [[$inst getMaster] getName] $x $y [$inst getOrient] \
                [$inst getPlacementStatus] [$inst getSourceType]]
        } elseif {$name ni $names && [$inst getPlacementStatus] in {PLACED FIRM}} {
            dict set status $name [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    foreach name [dict keys $fill] {
        odb::dbInst_destroy [$block findInst $name]
    }

    # Start unplaced cells at their neighbours, those with placed neighbours first
    set placed {}
    set waiting {}
    foreach name $names {
        if {[[$block findInst $name] getPlacementStatus] in {NONE UNPLACED}} {
            lappend waiting $name
        } else {
            dict set placed $name 1
        }
    }
    while {[llength $waiting]} {
        set later {}
        foreach name $waiting {
            set inst [$block findInst $name]
            set centre [neighbour_centre $inst $placed]
            if {$centre eq ""} {
                lappend later $name
                continue
            }
            set master [$inst getMaster]
            $inst setLocation [expr {[lindex $centre 0] - [$master getWidth] / 2}] \
                [expr {[lindex $centre 1] - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            dict set placed $name 1
        }
        if {[llength $later] == [llength $waiting]} {
            error "no placed neighbour for [join $later {, }]"
        }
        set waiting $later
    }
    detailed_placement

    # Unlock the start cells
    dict for {name value} $status {
        [$block findInst $name] setPlacementStatus $value
    }

    # Put back the fill that no new cell covers
    set boxes {}
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set lost {}
    dict for {name record} $fill {
        lassign $record master x y orient value source
        set cell [$db findMaster $master]
        set right [expr {$x + [$cell getWidth]}]
        set top [expr {$y + [$cell getHeight]}]
        set covered 0
        foreach box $boxes {
            lassign $box left bottom far high
            if {$x < $far && $left < $right && $y < $high && $bottom < $top} {
                set covered 1
                break
            }
        }
        if {$covered} {
            lappend lost [list $name $master $x $y]
            continue
        }
        set inst [odb::dbInst_create $block $cell $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $value
        $inst setSourceType $source
    }

    # Fill the gaps left beside the new cells
    filler_placement -prefix ECO_FILL_ $fill_masters
    check_placement -verbose
    foreach name $names {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        puts [format "ECO place: %s (%s) at %.3f %.3f um" $name [[$inst getMaster] getName] \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    return $lost
}

# Route the given nets again, leaving the other wires in place
proc route_nets {names tag} {
    global block reports
    global_route -end_incremental
    detailed_route -output_drc $reports/route_drc_$tag.rpt -droute_end_iter 64 -verbose 1
    set drc [open $reports/route_drc_$tag.rpt]
    set text [read $drc]
    close $drc
    set count [regexp -all -line {^\s*violation type} $text]
    if {!$count && [string trim $text] ne ""} {
        error "ECO route $tag: $reports/route_drc_$tag.rpt lists no violation type but is not empty"
    }
    set open {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
                && [$net getWire] eq "NULL"} {
            lappend open $name
        }
    }
    puts [format "ECO route %s: %d nets, %d DRC violations left, %d nets without wire" $tag [llength $names] \
        $count [llength $open]]
    if {$count || [llength $open]} {
        error "ECO route $tag: $count violations (see $reports/route_drc_$tag.rpt), unrouted: $open"
    }
}

# Destroy the wires of the given nets inside an incremental global route
proc clear_wires {names} {
    global block
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Extract the routed wires and time both corners
proc time_layout {label} {
    global reports
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $reports/eco.spef
    read_spef $reports/eco.spef
    report_slack $label
}

# Print setup at the slow corner and hold at the fast one
proc report_slack {label} {
    puts [format "ECO timing %s: setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps TNS %.1f ps at fast" \
        $label [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
        [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
}

# Return the instance part of a pin name, or an empty string for a port
proc instance_of {pin} {
    set name [get_full_name $pin]
    set cut [string last / $name]
    return [expr {$cut < 0 ? "" : [string range $name 0 [expr {$cut - 1}]]}]
}

# Tell whether a cell may take another threshold, which rules out registers, clock gates, macros and the clock
proc may_swap {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

# Set the repair limits
# The margins default to sign-off's zero. Hold buffers are BUFx2 in RVT because the flow bars the delay cells
# (*xp*), and two rounds of them are allowed, since each round costs a placement and an incremental route.
set setup_margin [expr {[info exists ::env(SETUP_MARGIN_PS)] ? $::env(SETUP_MARGIN_PS) : 0.0}]
set hold_margin [expr {[info exists ::env(HOLD_MARGIN_PS)] ? $::env(HOLD_MARGIN_PS) : 0.0}]
set hold_buffer BUFx2_ASAP7_75t_R
set hold_rounds 2

# Place, route and time the change
set cells [dict keys $added]
set nets [dict keys $touched]
set swaps {}
set buffers {}
set repair_nets {}
set lost {}
set round 0
while 1 {
    lappend lost {*}[place_cells $cells]
    global_route -start_incremental
    clear_wires $nets
    route_nets $nets $round
    time_layout "after route $round"

    # Swap the cells of late paths one threshold faster, R to L to SL
    for {set pass 1} {$pass <= 4 && [worst_slack -max -corner slow] < $setup_margin} {incr pass} {
        set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $setup_margin -sort_by_slack]
        set changed {}
        foreach end $ends {
            set start [instance_of [get_property $end startpoint]]
            set finish [instance_of [get_property $end endpoint]]
            foreach point [get_property $end points] {
                set name [instance_of [get_property $point pin]]
                if {$name eq "" || $name eq $start || $name eq $finish || [dict exists $changed $name]} {
                    continue
                }
                set inst [$block findInst $name]
                set master [[$inst getMaster] getName]
                if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master all stem vt] || ![may_swap $inst]} {
                    continue
                }
                set twin [expr {$vt eq "R" ? "${stem}L" : "${stem}SL"}]
                if {[$db findMaster $twin] eq "NULL"} {
                    continue
                }
                replace_cell [get_cells $name] [get_lib_cells */$twin]
                if {![dict exists $swaps $name]} {
                    dict set swaps $name $master
                }
                dict set changed $name $twin
            }
        }
        puts [format "ECO setup pass %d: %d ends below %.1f ps, %d cells swapped" $pass [llength $ends] \
            $setup_margin [dict size $changed]]
        if {![dict size $changed]} {
            break
        }
        report_slack "after swap pass $pass"
    }

    # Buffer the ends that miss hold, then place and route the buffers
    set ends [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $hold_margin]
    if {![llength $ends] || $round == $hold_rounds} {
        break
    }
    incr round
    set cells {}
    set nets {}
    foreach end $ends {
        set pin [get_property $end endpoint]
        if {[instance_of $pin] eq ""} {
            continue
        }
        set iterm [$block findITerm [get_full_name $pin]]
        lassign [[$iterm getInst] getLocation] x y
        set inst [insert_buffer -buffer_cell $hold_buffer -load_pins [get_full_name $pin] -buffer_name eco_hold \
            -net_name eco_hold_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]]
        set inst [$block findInst [get_full_name $inst]]
        lappend cells [$inst getName]
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
                lappend nets [[$term getNet] getName]
            }
        }
        dict set buffers [$inst getName] $hold_buffer
    }
    lappend repair_nets {*}$nets
    puts [format "ECO hold round %d: %d ends below %.1f ps, %d buffers inserted" $round [llength $ends] \
        $hold_margin [llength $cells]]
    if {![llength $cells]} {
        break
    }
}

# Fail when either corner still misses
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
puts [format "ECO repair: %d threshold swaps, %d hold buffers" [dict size $swaps] [dict size $buffers]]
puts [format "ECO place: %d fill and decap cells taken out under new cells" [llength $lost]]
if {$setup < $setup_margin || $hold < $hold_margin} {
    error [format "ECO timing: setup WNS %.1f ps (margin %.1f), hold WNS %.1f ps (margin %.1f) after repair" \
        $setup $setup_margin $hold $hold_margin]
}

# Write the DEF and the constraints
global_connect
write_def $::env(ECO_DEF)
write_sdc $::env(ECO_SDC_OUT)

# Compare the start with the result
set changes_report $reports/layout_changes.txt
set list [open $reports/repair_changes.txt w]
dict for {name master} $swaps {
    puts $list "vt_swap $name $master [[[$block findInst $name] getMaster] getName]"
}
dict for {name master} $buffers {
    puts $list "add $name $master"
}
foreach name [lsort -unique $repair_nets] {
    puts $list "net $name"
}
close $list
set script [file join [file dirname [info script]] .. .. scripts count_layout_changes.py]
if {[catch {exec python3 $script --changes $::env(ECO_CHANGES) --changes $reports/repair_changes.txt \
        $reports/eco_in.def $::env(ECO_DEF) > $changes_report} message]} {
    puts [exec cat $changes_report]
    error "ECO layout: the comparison failed: $message"
}
puts [exec grep {^ECO} $changes_report]

# Write the database last, so that a failed comparison leaves no target behind
write_db $::env(ECO_OUT)
puts [format "ECO layout: done in %d s" [expr {[clock seconds] - $started}]]
