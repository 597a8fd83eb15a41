# Clock gate test enables

set block [ord::get_db_block]
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
    utl::error FLW 971 "no net on port scan_en for the clock gates' test enables"
}
set scan_enable [$scan_port getNet]

# Return 1 for a net that holds a constant: a supply, tie cells alone, or no driver at all
proc constant_net {net} {
    if {[$net getSigType] in {POWER GROUND}} {
        return 1
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] ne "OUTPUT"} {
            return 0
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Move tied or open test enables to scan_en
# Synthesis ties the test enable of the gates that it infers low, which would stop their registers' clock in
# scan shift.
set gates 0
set connected 0
set other 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getId] == [$scan_enable getId]} {
        continue
    }
    if {$net eq "NULL" || [constant_net $net]} {
        if {$net ne "NULL"} {
            $pin disconnect
        }
        $pin connect $scan_enable
        incr connected
    } else {
        incr other
    }
}

# Check that no gate is left without a test enable
set open 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || [constant_net $net]} {
            incr open
        }
    }
}
if {$open > 0} {
    utl::error FLW 972 "$open clock gates have no test enable after connecting scan_en"
}
puts "Clock gate test enables: $connected of $gates gates connected to scan_en, $other on other nets"
