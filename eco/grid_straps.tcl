# The grid's metal-only change: strap pairs on M9 under the slot's bump columns at x = 125 and 150 um
#
# The slot's VDD bumps at x = 125 um and VSS bumps at x = 150 um lie beyond the nearest M9 strap of their rail in
# the layouts built with the base's grid. This stage adds, to a routed database, the two strap pairs that the
# low-power grid carries there: VSS 122.4 / VDD 125.0 um and VSS 150.0 / VDD 152.6 um, 1.6 um wide, over the
# height of the mesh's own M9 straps. Each new strap goes in twice, as a special wire of its net and as a pin shape
# of its supply terminal, since the grid builder makes every M9 strap of the mesh a pin. A V8 via, of the mesh's
# own M8 to M9 via definition, goes where the strap crosses an M8 strap of its own net. No instance, signal pin,
# wire or via from M1 to M8 is touched.

read_db $::env(GRID_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]

# The new straps, each a net and its centre in um, and their width
set new_straps {VSS 122.4 VDD 125.0 VSS 150.0 VDD 152.6}
set strap_width [expr {round(1.6 * $micron)}]

# Shapes of a supply net's special wires: its straps on a layer, upright or lying, and its vias between two layers
proc straps {net layer upright} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer && ([$box getDY] > [$box getDX]) == $upright} {
                lappend found $box
            }
        }
    }
    return $found
}

proc vias {net bottom top} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via ne "NULL" && [$via getBottomLayer] eq $bottom && [$via getTopLayer] eq $top} {
                lappend found $box
            }
        }
    }
    return $found
}

# Centre of a box, in database units
proc centre_x {box} {
    expr {([$box xMin] + [$box xMax]) / 2}
}

proc centre_y {box} {
    expr {([$box yMin] + [$box yMax]) / 2}
}

# Every M9 shape on the die, with its net, to keep the new straps clear of them
set m9_shapes {}
foreach net [$block getNets] {
    foreach box [straps $net $m9 1] {
        lappend m9_shapes [list [$net getName] [$box xMin] [$box xMax]]
    }
}

set added_straps 0
set added_vias 0
set added_pins 0
foreach {net_name centre_um} $new_straps {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$net eq "NULL" || $bterm eq "NULL"} {
        error "no supply net or terminal $net_name"
    }

    # Take the mesh's own M9 straps of the net as the pattern: their ends, shape type and direction
    set mesh [straps $net $m9 1]
    if {![llength $mesh]} {
        error "$net_name has no upright M9 strap"
    }
    set pattern [lindex $mesh 0]
    foreach box $mesh {
        if {[$box yMin] != [$pattern yMin] || [$box yMax] != [$pattern yMax] || [$box getDX] != $strap_width} {
            error "the M9 straps of $net_name differ in their ends or width"
        }
    }

    # Place the strap clear of every M9 shape by at least the mesh's own spacing between a pair
    set x1 [expr {round($centre_um * $micron) - $strap_width / 2}]
    set x2 [expr {$x1 + $strap_width}]
    set spacing [expr {round(1.0 * $micron)}]
    foreach shape $m9_shapes {
        lassign $shape other left right
        if {$x1 < $right + $spacing && $left < $x2 + $spacing} {
            error [format "the %s strap at %.2f um comes within %.2f um of a %s shape on M9" $net_name $centre_um \
                [expr {max($left - $x2, $x1 - $right) / double($micron)}] $other]
        }
    }
    lappend m9_shapes [list $net_name $x1 $x2]

    # Add the strap as a special wire of the net, alongside the mesh's straps
    set swire [$pattern getSWire]
    odb::dbSBox_create $swire $m9 $x1 [$pattern yMin] $x2 [$pattern yMax] [$pattern getWireShapeType] \
        [$pattern getDirection] $strap_width
    incr added_straps

    # Add it to the supply terminal's pin, with the shapes that the grid builder gave the pattern strap's pin: the
    # strap and a stub at each end, moved across to the new strap
    set pin_shapes 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m9 && [$box xMin] == [$pattern xMin] && [$box xMax] == [$pattern xMax]} {
                lappend pin_boxes($net_name,$centre_um) [list $bpin [$box yMin] [$box yMax]]
            }
        }
    }
    if {![info exists pin_boxes($net_name,$centre_um)]} {
        error "no pin of $net_name over its M9 strap at [expr {[centre_x $pattern] / double($micron)}] um"
    }
    foreach shape $pin_boxes($net_name,$centre_um) {
        lassign $shape bpin y1 y2
        odb::dbBox_create $bpin $m9 $x1 $y1 $x2 $y2
        incr pin_shapes
    }
    incr added_pins $pin_shapes

    # Join the strap to each M8 strap of its net with the via that the mesh uses there, at the same offset
    set mesh_vias [vias $net $m8 $m9]
    if {![llength $mesh_vias]} {
        error "$net_name has no M8 to M9 via"
    }
    set via [[lindex $mesh_vias 0] getBlockVia]
    foreach box $mesh_vias {
        if {[$box getBlockVia] ne $via} {
            error "the M8 to M9 vias of $net_name are of more than one definition"
        }
    }
    lassign [[lindex $mesh_vias 0] getViaXY] via_x via_y
    set offset_x [expr {$via_x - [centre_x $pattern]}]
    set offset_y ""
    foreach lying [straps $net $m8 0] {
        if {[$lying yMin] <= $via_y && $via_y <= [$lying yMax]} {
            set offset_y [expr {$via_y - [centre_y $lying]}]
        }
    }
    if {$offset_y eq ""} {
        error "the M8 to M9 via of $net_name at $via_x $via_y lies on no M8 strap"
    }
    foreach lying [straps $net $m8 0] {
        if {[$lying xMin] <= $x1 && $x2 <= [$lying xMax]} {
            odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2 + $offset_x}] [expr {[centre_y $lying] + $offset_y}] \
                [$pattern getWireShapeType]
            incr added_vias
        }
    }
    puts [format "GRID %s: strap at %.2f um, x %.3f to %.3f um, y %.3f to %.3f um, %d pin shapes, %d V8 vias (%s)" \
        $net_name $centre_um [expr {$x1 / double($micron)}] [expr {$x2 / double($micron)}] \
        [expr {[$pattern yMin] / double($micron)}] [expr {[$pattern yMax] / double($micron)}] $pin_shapes \
        [llength [lsearch -all [lmap lying [straps $net $m8 0] {expr {[$lying xMin] <= $x1 && $x2 <= [$lying xMax]}}] 1]] \
        [$via getName]]
}

# Count each rail's M9 straps and pins
foreach net_name {VDD VSS} {
    set pins 0
    foreach bpin [[$block findBTerm $net_name] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m9} {
                incr pins
            }
        }
    }
    puts [format "GRID %s: %d M9 straps, %d M9 pin shapes" $net_name [llength [straps [$block findNet $net_name] $m9 1]] \
        $pins]
}
puts "GRID added $added_straps straps, $added_pins pin shapes and $added_vias V8 vias"

write_db $::env(GRID_OUT)
