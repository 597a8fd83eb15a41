# Scan chain stitching

set block [ord::get_db_block]

# Return the clock port that reaches a clock pin through clock gates and buffers
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set level 0} {$level < 32 && $net ne "NULL"} {incr level} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Return the net of a port, made if the port has none
proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        utl::error FLW 911 "no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $port connect $net
    }
    return $net
}

# Sort flops along horizontal bands, west to east and back
# The band height gives about as many flops across a band as there are bands.
proc serpentine {flops} {
    if {![llength $flops]} {
        return {}
    }
    set core [[ord::get_db_block] getCoreArea]
    set bands [expr {max(1, round(sqrt([llength $flops] / 2.0)))}]
    set height [expr {double([$core dy]) / $bands}]
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set band [expr {min($bands - 1, int(($y - [$core yMin]) / $height))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $flop]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Sort the scan flops by clock port
set domains [dict create clk {} pclk {}]
set firsts {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port_of [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        utl::error FLW 912 "scan flop [$inst getName] is clocked from '$port', not from clk or pclk"
    }
    dict lappend domains $port $inst
    if {[regexp {\.first_stage\$} [$inst getName]]} {
        lappend firsts $inst
    }
}

# Split each domain into balanced chains
# Chains 0 to 9 take clk and chain 10 takes pclk, as the scan ports are numbered.
set plan [list clk 0 10 pclk 10 1]
set chains {}
foreach {clock first count} $plan {
    set ordered [serpentine [dict get $domains $clock]]
    set total [llength $ordered]
    set start 0
    for {set i 0} {$i < $count} {incr i} {
        set length [expr {$total / $count + ($i < $total % $count ? 1 : 0)}]
        set members [lrange $ordered $start [expr {$start + $length - 1}]]
        incr start $length
        if {$length > 1000} {
            utl::error FLW 913 "chain [expr {$first + $i}] on $clock would hold $length flops, above 1000"
        }
        # Move a synchronizer's first stage off the end of the chain
        if {[lindex $members end] in $firsts} {
            set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
        }
        if {[lindex $members end] in $firsts} {
            utl::error FLW 914 "chain [expr {$first + $i}] ends on a synchronizer's first stage"
        }
        lappend chains [list [expr {$first + $i}] $clock $members]
    }
}

# Join scan inputs to the outputs ahead of them, and the last flop to scan_out
# The scan outputs come tied low from synthesis, through a buffer that is removed once it drives nothing.
foreach chain $chains {
    lassign $chain index clock members
    set previous [port_net $block "scan_in\[$index\]"]
    foreach flop $members {
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $previous
        }
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
        set driver [$tied getFirstOutput]
        if {$driver ne "NULL"} {
            odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $tied
    }
}

# Write the chains for the shift simulation
set file [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $file "\{\n  \"chains\": \["
set last [expr {[llength $chains] - 1}]
foreach chain $chains {
    lassign $chain index clock members
    set names [lmap flop $members {format {"%s"} [string map {\\ {} \" \\\"} [$flop getName]]}]
    puts $file [format "    \{\"index\": %d, \"clock\": \"%s\", \"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\", \"length\": %d, \"inverted\": %s,\n     \"flops\": \[%s\]\}%s" \
        $index $clock $index $index [llength $members] [expr {[llength $members] % 2 ? "true" : "false"}] \
        [join $names ", "] [expr {$index == $last ? "" : ","}]]
}
puts $file "  \]\n\}"
close $file

# Report each chain
foreach chain $chains {
    lassign $chain index clock members
    set wire 0
    set previous [lindex $members 0]
    foreach flop [lrange $members 1 end] {
        lassign [$previous getLocation] x0 y0
        lassign [$flop getLocation] x1 y1
        set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
        set previous $flop
    }
    puts [format "Scan chain %2d on %-4s %4d flops, %s, %.0f um between flops" $index $clock [llength $members] \
        [expr {[llength $members] % 2 ? "inverting" : "not inverting"}] [expr {$wire / double([$block getDbUnitsPerMicron])}]]
}
