# Pins of the base revision on a smaller outline

# Read the signal pins of the base's DEF
set def [open $::env(SLOT_DEF)]
set micron 1000.0
set pins {}
set in_pins 0
while {[gets $def line] >= 0} {
    if {!$in_pins} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
            set micron [expr {double($units)}]
        }
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            set base_side [expr {($x1 - $x0) / $micron}]
        }
        set in_pins [regexp {^PINS } $line]
        continue
    }
    if {[regexp {^END PINS} $line]} {
        break
    }
    if {[regexp {^\s+- (\S+) \+ NET \S+ .*USE SIGNAL} $line -> name]} {
        set pin $name
    } elseif {[info exists pin] && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
        set shape [list $layer $x0 $y0 $x1 $y1]
    } elseif {[info exists pin] && [regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $line -> x y]} {
        lappend pins [list $pin {*}$shape $x $y]
        unset pin
    }
}
close $def
if {![llength $pins] || ![info exists base_side]} {
    utl::error FLW 941 "no die area or signal pins found in $::env(SLOT_DEF)"
}

# Sort the pins by edge, in the base's order along it
set block [ord::get_db_block]
set die [$block getDieArea]
set side [expr {[$die dx] / $micron}]
set ratio [expr {$side / $base_side}]
foreach entry $pins {
    lassign $entry name layer x0 y0 x1 y1 x y
    set centre_x [expr {($x + ($x0 + $x1) / 2.0) / $micron}]
    set centre_y [expr {($y + ($y0 + $y1) / 2.0) / $micron}]
    if {$centre_y > $base_side - 1.0} {
        set edge north
        set along $centre_x
    } elseif {$centre_x < 1.0} {
        set edge west
        set along $centre_y
    } elseif {$centre_x > $base_side - 1.0} {
        set edge east
        set along $centre_y
    } else {
        utl::error FLW 942 "base pin $name at ($centre_x $centre_y) is on no edge that takes pins"
    }
    dict lappend edges $edge [list $along $name $layer [expr {($x1 - $x0) / $micron}] [expr {($y1 - $y0) / $micron}]]
}

# Place each edge's pins at the base's place scaled to the outline, in order and at least two tracks apart
# A pin whose scaled place is taken moves along to the next free track, so the order holds where the base packed its
# pins at two tracks, the pin placer's minimum.
set placed 0
dict for {edge entries} $edges {
    set entries [lsort -real -index 0 $entries]
    set layer [[$block getTech] findLayer [lindex $entries 0 2]]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$edge eq "north" ? [$grid getGridX] : [$grid getGridY]}]
    set tracks [lmap track $tracks {expr {$track / $micron}}]
    set next 0
    set low [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $low}]
    foreach entry $entries {
        lassign $entry along name layer_name width height
        if {[$block findBTerm $name] eq "NULL"} {
            utl::error FLW 943 "the base has a pin $name that this netlist lacks"
        }
        set index [expr {max($next, int(round(($along * $ratio - $low) / $pitch)))}]
        if {$index >= [llength $tracks] - 1} {
            utl::error FLW 944 "the $edge edge runs out of tracks at pin $name"
        }
        set position [lindex $tracks $index]
        set next [expr {$index + 2}]
        switch $edge {
            north { set centre [list $position [expr {$side - $height / 2.0}]] }
            west { set centre [list [expr {$width / 2.0}] $position] }
            east { set centre [list [expr {$side - $width / 2.0}] $position] }
        }
        place_pin -pin_name $name -layer $layer_name -location $centre -pin_size [list $width $height]
        incr placed
    }
    puts [format "Compact pins: %d on the %s edge, %.2f to %.2f um" [llength $entries] $edge \
        [expr {[lindex $entries 0 0] * $ratio}] $position]
}

# Stop on a signal port left unplaced
set missing {}
foreach port [$block getBTerms] {
    if {[$port getSigType] eq "SIGNAL" && [$port getFirstPinPlacementStatus] eq "NONE"} {
        lappend missing [$port getName]
    }
}
if {[llength $missing]} {
    utl::error FLW 945 "[llength $missing] signal ports have no pin: [lrange $missing 0 4]"
}
puts "Compact pins: $placed signal pins in the base's order, scaled by [format %.4f $ratio]"
