# ECO routing of the touched nets

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]

# Collect the nets that the rounds touched
# A round lists each cell it changed. A threshold swap keeps the footprint and the pins, so its wires stand; an
# added or resized cell lists the nets on its pins, which are routed again.
set swaps 0
set touched {}
foreach changes $::env(ECO_CHANGES) {
    set list [open $changes]
    while {[gets $list line] >= 0} {
        switch -- [lindex $line 0] {
            vt_swap {
                incr swaps
            }
            net {
                dict set touched [lindex $line 1] 1
            }
            default {
                error "unknown change '$line' in $changes"
            }
        }
    }
    close $list
}
puts [format "ECO route: %d threshold swaps, %d touched nets" $swaps [dict size $touched]]

# Route the touched nets again, leaving every other wire as it is
if {[dict size $touched]} {
    set fill_masters {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master] && $master ni $fill_masters} {
            lappend fill_masters $master
        }
    }
    remove_fillers
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    foreach name [dict keys $touched] {
        foreach iterm [[$block findNet $name] getITerms] {
            [$iterm getInst] setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    global_route -start_incremental
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1
    filler_placement $fill_masters
    global_connect
    puts [format "ECO route: %d nets routed again" [dict size $touched]]
} else {
    puts "ECO route: no net was touched, so the base's wires and fill stand"
}

# Save the database with the ECO revision's constraints
write_db $::env(ECO_OUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
write_sdc $::env(ECO_SDC_OUT)
