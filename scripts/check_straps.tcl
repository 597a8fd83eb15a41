# M9 straps under the bumps, and with STRAP_PINS set a supply pin over each strap

source [file dirname [info script]]/read_layout.tcl

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set half_pad $::env(BUMP_HALF_PAD_UM)
set failures 0

# Collect the centre of each vertical M9 strap, by net
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set centres($name) {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [$box getDX] >= [$box getDY]} {
                continue
            }
            lappend centres($name) [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]
        }
    }
    set centres($name) [lsort -real -unique $centres($name)]
    puts [format "STRAPS %s: %d on M9 at %s um" $name [llength $centres($name)] \
        [join [lmap x $centres($name) {format %.2f $x}] " "]]
}

# With STRAP_PINS set, find a pin shape of the net's supply terminal over each of its M9 straps, as the grid builder
# makes, and count the pins on M9
if {[info exists ::env(STRAP_PINS)] && $::env(STRAP_PINS)} {
    foreach name [lsort [array names centres]] {
        set bterm [$block findBTerm $name]
        set pins {}
        if {$bterm ne "NULL"} {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] eq "M9" && [$box getDY] > [$box getDX]} {
                        lappend pins [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]
                    }
                }
            }
        }
        set pins [lsort -real -unique $pins]
        foreach x $centres($name) {
            if {$x ni $pins} {
                puts [format "STRAPS FAIL: the %s strap at %.2f um has no %s pin on M9" $name $x $name]
                incr failures
            }
        }
        foreach x $pins {
            if {$x ni $centres($name)} {
                puts [format "STRAPS FAIL: the %s pin at %.2f um lies on no %s strap" $name $x $name]
                incr failures
            }
        }
        puts [format "STRAPS %s: %d supply pins on M9, over %d of %d straps" $name [llength $pins] \
            [llength [lmap x $centres($name) {expr {$x in $pins ? $x : [continue]}}]] [llength $centres($name)]]
    }
}

# Pair the rails' counts
if {![info exists centres(VDD)] || ![info exists centres(VSS)]} {
    puts "STRAPS FAIL: the layout has no VDD or no VSS net"
    exit 1
}
if {[llength $centres(VDD)] != [llength $centres(VSS)] || ![llength $centres(VDD)]} {
    puts "STRAPS FAIL: [llength $centres(VDD)] VDD and [llength $centres(VSS)] VSS straps, not in pairs"
    incr failures
}

# Find a strap of each bump column's rail under its pad
foreach {net columns} $::env(BUMP_COLUMNS) {
    foreach column [split $columns ,] {
        set nearest ""
        foreach x $centres($net) {
            if {$nearest eq "" || abs($x - $column) < abs($nearest - $column)} {
                set nearest $x
            }
        }
        if {$nearest eq "" || abs($nearest - $column) > $half_pad} {
            puts [format "STRAPS FAIL: the %s bumps at x = %s um have no %s strap under their pad (nearest %s um)" \
                $net $column $net [expr {$nearest eq "" ? "none" : [format %.2f $nearest]}]]
            incr failures
        } else {
            puts [format "STRAPS %s bumps at x = %s um: strap at %.2f um" $net $column $nearest]
        }
    }
}
if {$failures} {
    puts "STRAPS FAILED: $failures"
    exit 1
}
puts "STRAPS PASSED"
