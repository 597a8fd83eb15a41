# Hand-off views against the routed block

source [file dirname [info script]]/read_layout.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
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

# Collect the ports of the routed block
set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [port_kind $bterm]
}
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($micron)}]
set die_height [expr {[$die dy] / double($micron)}]
puts "VIEWS block: [dict size $ports] ports, die $die_width x $die_height um"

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
}

# Compare each timing model with the ports
foreach lib $::env(VIEW_LIBS) {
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
