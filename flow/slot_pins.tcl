# Pins of an existing slot

# Read the signal pins of the slot's DEF
set def [open $::env(SLOT_DEF)]
set micron 1000.0
set pins {}
set in_pins 0
while {[gets $def line] >= 0} {
    if {!$in_pins} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
            set micron [expr {double($units)}]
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
if {![llength $pins]} {
    utl::error FLW 931 "no signal pins found in $::env(SLOT_DEF)"
}

# Place each pin with the slot's layer, centre and size
set block [ord::get_db_block]
foreach entry $pins {
    lassign $entry name layer x0 y0 x1 y1 x y
    if {[$block findBTerm $name] eq "NULL"} {
        utl::error FLW 932 "the slot has a pin $name that this netlist lacks"
    }
    set centre [list [expr {($x + ($x0 + $x1) / 2.0) / $micron}] [expr {($y + ($y0 + $y1) / 2.0) / $micron}]]
    set size [list [expr {($x1 - $x0) / $micron}] [expr {($y1 - $y0) / $micron}]]
    place_pin -pin_name $name -layer $layer -location $centre -pin_size $size
}

# Stop on a signal port that the slot leaves unplaced
set missing {}
foreach port [$block getBTerms] {
    if {[$port getSigType] eq "SIGNAL" && [$port getFirstPinPlacementStatus] eq "NONE"} {
        lappend missing [$port getName]
    }
}
if {[llength $missing]} {
    utl::error FLW 933 "[llength $missing] signal ports have no pin in the slot: [lrange $missing 0 4]"
}
puts "Slot pins: [llength $pins] signal pins placed as in [file tail $::env(SLOT_DEF)]"
