# Scan chain order along the clock tree's leaves

set block [ord::get_db_block]

# Return the scan flop whose scan input a net drives
proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Return the net of a flop's scan output, made if it has none
proc scan_output {block flop} {
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $net
    }
    return $net
}

# Return the point nearest to a start among a list of {x y item}, and the rest
proc nearest {x y points} {
    set best 0
    set best_distance ""
    set index 0
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return [list [lindex $points $best] [lreplace $points $best $best]]
}

# Return the source of a scan net, through the buffers and inverter pairs that repair put on the scan path
# A port's own buffer stays, so the climb stops at a buffer that a port drives.
proc scan_source {net} {
    set source $net
    set inversions 0
    for {set level 0} {$level < 16} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set above [[[$driver getInst] findITerm A] getNet]
        set inverter [regexp {^(CK)?INV} [[[$driver getInst] getMaster] getName]]
        if {!$inverter && [llength [$above getBTerms]]} {
            break
        }
        incr inversions $inverter
        set net $above
        if {$inversions % 2 == 0} {
            set source $net
        }
    }
    return $source
}

# Return the pin that takes a scan output port's signal: the port's own buffer, or the port
proc scan_out_sink {block index} {
    set port [$block findBTerm "scan_out\[$index\]"]
    set net [$port getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return [[$driver getInst] findITerm A]
    }
    return $port
}

# Return the net that a scan input port reaches through its own buffer
proc scan_in_net {block index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        return [[[[lindex $iterms 0] getInst] findITerm Y] getNet]
    }
    return $net
}

# Take the buffers and inverter pairs off the scan paths, which the new order would leave on wrong or dead nets
# Each scan input and scan output joins its source net directly, and the tree's repair buffers it again where it must.
set sinks {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend sinks [$inst findITerm SI]
    }
}
for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
    lappend sinks [scan_out_sink $block $index]
}
foreach sink $sinks {
    set source [scan_source [$sink getNet]]
    if {$source ne [$sink getNet]} {
        $sink disconnect
        $sink connect $source
    }
}
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
            continue
        }
        if {$output eq "NULL" && [[$inst findITerm A] getNet] eq "NULL"} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
        set found 1
    }
}
puts "Scan reorder: $removed buffers and inverters taken off the scan paths"

# Read each chain from its scan input port through the scan inputs
set chains {}
set firsts {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [scan_in_net $block $index]
    set members {}
    while {[set flop [scan_load $net]] ne ""} {
        lappend members $flop
        if {[regexp {\.first_stage\$} [$flop getName]]} {
            lappend firsts $flop
        }
        set net [scan_output $block $flop]
        if {[llength $members] > 1000} {
            utl::error FLW 951 "chain $index runs past 1000 flops"
        }
    }
    if {[[scan_out_sink $block $index] getNet] ne $net} {
        utl::error FLW 952 "chain $index does not end on scan_out\[$index\]"
    }
    lappend chains [list $index $members]
}
if {[llength $chains] != 11} {
    utl::error FLW 953 "found [llength $chains] scan chains, not 11"
}

# Order each chain's flops by clock leaf, leaf after nearest leaf, and within a leaf flop after nearest flop
# Neighbours on one leaf net see the same clock edge, so their shift paths need no hold buffer. The chain keeps its
# flops, so the chains stay balanced and within one clock domain.
set ordered_chains {}
set pairs_before 0
set pairs_after 0
foreach chain $chains {
    lassign $chain index members
    set leaves [dict create]
    set previous ""
    foreach flop $members {
        set leaf [[$flop findITerm CLK] getNet]
        dict lappend leaves [$leaf getName] $flop
        if {$previous ne "" && $previous eq $leaf} {
            incr pairs_before
        }
        set previous $leaf
    }
    set groups {}
    dict for {leaf flops} $leaves {
        set sum_x 0.0
        set sum_y 0.0
        foreach flop $flops {
            lassign [$flop getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lappend groups [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}] $flops]
    }
    lassign [[lindex $members 0] getLocation] x y
    set order {}
    while {[llength $groups]} {
        lassign [nearest $x $y $groups] group groups
        set points [lmap flop [lindex $group 2] {list {*}[$flop getLocation] $flop}]
        while {[llength $points]} {
            lassign [nearest $x $y $points] point points
            lassign $point x y flop
            lappend order $flop
        }
        incr pairs_after [expr {[llength [lindex $group 2]] - 1}]
    }

    # Move the last flop that is not a synchronizer's first stage to the end of the chain
    for {set last [expr {[llength $order] - 1}]} {$last > 0 && [lindex $order $last] in $firsts} {incr last -1} {}
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    if {[lindex $order end] in $firsts} {
        utl::error FLW 954 "chain $index ends on a synchronizer's first stage"
    }
    lappend ordered_chains [list $index $order]
}
puts "Scan reorder: neighbours on one clock leaf net $pairs_before before, $pairs_after after"

# Join the scan inputs again in the new order
foreach chain $ordered_chains {
    lassign $chain index members
    set previous [scan_in_net $block $index]
    foreach flop $members {
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [scan_output $block $flop]
    }
    set sink [scan_out_sink $block $index]
    $sink disconnect
    $sink connect $previous
}

# Rewrite the chains for the shift simulation, keeping the placement's order for its floorplan check
# A rerun of the clock tree finds the placement's order already kept.
set placed_chains $::env(RESULTS_DIR)/scan_chains_place.json
if {![file exists $placed_chains]} {
    file copy $::env(RESULTS_DIR)/scan_chains.json $placed_chains
}
set clocks [dict create]
set file [open $::env(RESULTS_DIR)/scan_chains.json]
foreach {- index clock} [regexp -all -inline {"index": (\d+), "clock": "(\w+)"} [read $file]] {
    dict set clocks $index $clock
}
close $file
set file [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $file "\{\n  \"chains\": \["
set last [expr {[llength $ordered_chains] - 1}]
foreach chain $ordered_chains {
    lassign $chain index members
    set names [lmap flop $members {format {"%s"} [string map {\\ {} \" \\\"} [$flop getName]]}]
    puts $file [format "    \{\"index\": %d, \"clock\": \"%s\", \"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\", \"length\": %d, \"inverted\": %s,\n     \"flops\": \[%s\]\}%s" \
        $index [dict get $clocks $index] $index $index [llength $members] [expr {[llength $members] % 2 ? "true" : "false"}] \
        [join $names ", "] [expr {$index == $last ? "" : ","}]]
}
puts $file "  \]\n\}"
close $file
