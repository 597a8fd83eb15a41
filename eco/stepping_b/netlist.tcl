# Stepping B netlist changes on the released 1.2 GHz database

read_db $::env(ECO_IN)
set db [ord::get_db]
set block [ord::get_db_block]

# Return a net, created on first use
proc net_named {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Apply the change list
set touched {}
set added 0
set removed 0
set reconnected 0
set changes [open $::env(ECO_CONES)]
while {[gets $changes line] >= 0} {
    if {[llength $line] == 0} {
        continue
    }
    switch -- [lindex $line 0] {
        add {
            lassign $line kind name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "ECO netlist: no master $master_name"
            }
            odb::dbInst_create $block $master $name
            incr added
        }
        remove {
            lassign $line kind name master_name
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
                error "ECO netlist: no instance $name of $master_name"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    dict set touched [$net getName] 1
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        connect {
            lassign $line kind name pin net_name
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "ECO netlist: no instance $name"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "ECO netlist: no pin $pin on $name"
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set touched [$old getName] 1
                $iterm disconnect
            }
            set net [net_named $block $net_name]
            $iterm connect $net
            dict set touched $net_name 1
            if {![string match eco_* $name]} {
                incr reconnected
            }
        }
        default {
            error "ECO netlist: cannot read '$line'"
        }
    }
}
close $changes

# Check that no net is left without a driver or a load
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads == 0} {
        error "ECO netlist: net $name has $drivers drivers and $loads loads"
    }
}

# Write the database and the list for the layout stage
set list [open $::env(ECO_CHANGES) w]
set cones [open $::env(ECO_CONES)]
while {[gets $cones line] >= 0} {
    if {[lindex $line 0] in {add remove}} {
        puts $list $line
    }
}
close $cones
foreach name [lsort [dict keys $touched]] {
    puts $list "net $name"
}
close $list
puts [format "ECO netlist: %d cells added, %d removed, %d start pins reconnected, %d nets touched" $added $removed \
    $reconnected [dict size $touched]]
write_db $::env(ECO_OUT)
