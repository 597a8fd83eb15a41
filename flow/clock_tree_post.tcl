# Clock tree completion

set block [ord::get_db_block]
if {![info exists ::sram_clock_pins] || ![llength $::sram_clock_pins]} {
    utl::error FLW 921 "no SRAM clock pins were taken off clk before the tree"
}

# Return 1 if a net hangs from clk through buffers and inverters alone
proc ungated_clk {net} {
    for {set level 0} {$level < 32 && $net ne "NULL"} {incr level} {
        if {[lsearch -exact [lmap port [$net getBTerms] {$port getName}] clk] >= 0} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Find the leaf nets of the register tree
set leaves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr flops
        }
    }
    if {$flops && [ungated_clk $net]} {
        lappend leaves [list $net {*}[[$driver getInst] getLocation]]
    }
}
if {![llength $leaves]} {
    utl::error FLW 922 "no ungated leaf net of clk found for the SRAM clock pins"
}

# Give each SRAM a clock buffer beside its pins, fed from the input of a nearby leaf buffer
# Hanging the pins on a leaf net itself loaded one leaf with several macros and their wires, which slowed its edge
# to 500 ps and clocked the macros up to 300 ps after the registers. A buffer of the leaf's own level keeps the
# macros near the registers' arrival. Each feed takes one SRAM at most, since eight on one branch delayed them by
# 70 ps, unless SRAM_FEED_SHARE allows more.
set micron [$block getDbUnitsPerMicron]
set share [expr {[info exists ::env(SRAM_FEED_SHARE)] ? $::env(SRAM_FEED_SHARE) : 1}]
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set sram_pins [dict create]
foreach pin $::sram_clock_pins {
    dict lappend sram_pins [lindex $pin 0] [lindex $pin 1]
}
set count 0
set fed {}
dict for {name terminals} $sram_pins {
    set inst [$block findInst $name]
    set box [[$inst findITerm [lindex $terminals 0]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        if {[llength [lsearch -all -exact $fed [[[[$net getFirstOutput] getInst] findITerm A] getNet]]] >= $share} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 923 "no free leaf buffer left to feed $name"
    }
    set feed [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    lappend fed $feed

    set buffer [odb::dbInst_create $block $buffer_master "sram_clkbuf_$count"]
    set net [odb::dbNet_create $block "sram_clknet_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach terminal $terminals {
        [$inst findITerm $terminal] connect $net
    }
    set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    $buffer setLocation [expr {$x + $side * round(2.0 * $micron)}] $y
    $buffer setPlacementStatus PLACED
    puts [format "Clock tree: %s (%s) on sram_clkbuf_%d, fed from %s, %.1f um from the leaf buffer" \
        [string map {\\ {}} $name] [join $terminals " "] $count [$feed getName] [expr {$best_distance / double($micron)}]]
    incr count
}
global_connect
detailed_placement

# Time the tree with the port budgets that follow it
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
