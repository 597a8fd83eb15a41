# Macro placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
set channel $::env(MACRO_CHANNEL)
set gap $::env(MACRO_GAP)

# Return the macros of one master, or of any master if none is given, whose names hold a text, in name order
proc macros_of {master text} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] isBlock] && ($master eq "" || [[$inst getMaster] getName] eq $master)
            && ($text eq "" || [string first $text $name] >= 0)} {
            dict set found $name $inst
        }
    }
    return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

# Place a macro with its lower left corner at or beyond a point
# place_macro snaps the corner to the pin tracks, and may go below the point by one track, which would narrow a
# channel under its minimum. Step up until the corner is not below the point.
proc place_at {inst x y orientation} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {ceil($x / 0.054 - 1e-6) * 0.054}]
    set y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
    for {set column 0} {$column < 8} {incr column} {
        for {set step 0} {$step < 4} {incr step} {
            $inst setPlacementStatus PLACED
            place_macro -macro_name [$inst getName] -location [list $x [expr {$y + $step * 0.048}]] -orientation $orientation
            set box [$inst getBBox]
            if {[$box xMin] >= round($x * $micron) - 1 && [$box yMin] >= round($y * $micron) - 1} {
                break
            }
        }
        if {![pins_on_track $inst]} {
            break
        }
        set x [expr {$x + 0.054}]
    }
    $inst setPlacementStatus FIRM
}

# Return 1 if an M5 track runs over the macro's M4 signal pins
# A via dropped from such a track onto a pin sits 24 nm from the macro's own M4 supply bars, which breaks the
# corner and end-of-line spacing at every pin. Between tracks, the router leaves each pin on M4 instead.
proc pins_on_track {inst} {
    set block [ord::get_db_block]
    set tracks [$block findTrackGrid [[$block getTech] findLayer M5]]
    lassign [$tracks getGridX] origin next
    set pitch [expr {$next - $origin}]
    set margin 6
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set track [expr {$origin + $pitch * int(ceil(double([$pin xMin] - $margin - $origin) / $pitch))}]
        if {$track == [$pin xMin] - $margin} {
            incr track $pitch
        }
        if {$track < [$pin xMax] + $margin} {
            return 1
        }
    }
    return 0
}

proc width_of {inst} {
    return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc height_of {inst} {
    return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Find the operand banks of each group
set groups {}
foreach group {WEIGHT ACTIVATION} {
    set text $::env(${group}_GROUP_NAME)
    set values [macros_of fakeregfile_128x64 $text]
    set bitmaps [macros_of fakeregfile_64x64 $text]
    if {[llength $values] != 4 || [llength $bitmaps] != 2} {
        utl::error FLW 902 "group $group ($text): [llength $values] value and [llength $bitmaps] bitmap banks, not 4 and 2"
    }
    lappend groups [list [lindex $values 0] [lindex $values 1] [lindex $bitmaps 0]]
    lappend groups [list [lindex $values 2] [lindex $values 3] [lindex $bitmaps 1]]
}

# Stack the west band in four columns, weight outside and activation inside
# Mirrored about the y axis, the banks face their M4 pins east, towards the channel and the array.
set x $core_left
foreach column $groups {
    set y $core_bottom
    foreach inst $column {
        place_at $inst $x $y MY
        set y [expr {[[$inst getBBox] yMax] / double($micron) + $gap}]
    }
    set x [expr {[[[lindex $column 0] getBBox] xMax] / double($micron) + $channel}]
}

# Stack the result banks in the east band, pins facing west
# The banks are found by instance path, since the register-file derivative builds them from the value banks' master.
set results [macros_of "" $::env(RESULT_GROUP_NAME)]
if {[llength $results] != 4} {
    utl::error FLW 903 "[llength $results] result banks, not 4"
}
set columns $::env(RESULT_COLUMNS)
if {$columns ni {1 2}} {
    utl::error FLW 904 "RESULT_COLUMNS is $columns, not 1 or 2"
}
set per_column [expr {4 / $columns}]
set result_channel [expr {$columns == 2 ? $::env(RESULT_CHANNEL) : 0.0}]
set stack 0.0
foreach inst [lrange $results 0 [expr {$per_column - 1}]] {
    set stack [expr {$stack + [height_of $inst]}]
}
set stack [expr {$stack + ($per_column - 1) * $gap}]
set x [expr {$core_right - $::env(RESULT_EDGE_GAP) - $columns * [width_of [lindex $results 0]] - $result_channel}]
for {set column 0} {$column < $columns} {incr column} {
    set y [expr {$core_bottom + ($core_top - $core_bottom - $stack) / 2}]
    foreach inst [lrange $results [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]] {
        place_at $inst $x $y R0
        set y [expr {[[$inst getBBox] yMax] / double($micron) + $gap}]
    }
    set x [expr {[[$inst getBBox] xMax] / double($micron) + $result_channel}]
}

# Report where each macro went
foreach inst [concat {*}$groups $results] {
    set box [$inst getBBox]
    puts [format "Macro %s %s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
        [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}
