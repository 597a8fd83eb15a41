# Final report preparation

# Give M8 and M9 their resistance
# The platform leaves both at zero, which stops the final report's IR drop analysis (PSM-0021). The value is the
# sign-off IR check's 0.401 ohm per square.
set_layer_rc -layer M8 -resistance 1.0025e-2
set_layer_rc -layer M9 -resistance 1.0025e-2

# Set the workload's switching activity
# The default, 0.1 on the inputs carried through the logic, puts the cells at about 81 mW on the base. In sign-off's
# power check on the workload test, a cell output toggles 0.12 times a clock cycle on average.
set_power_activity -global -activity 0.12

# Take each macro at its assumed power
# The kit's views carry placeholder power, about 5 mW a macro.
foreach inst [[ord::get_db_block] getInsts] {
    switch -glob [[$inst getMaster] getName] {
        fakeregfile_* { set_pdnsim_inst_power -inst [$inst getName] -power 1.2e-3 }
        fakeram7_* { set_pdnsim_inst_power -inst [$inst getName] -power 0.8e-3 }
    }
}

# List a rail's bump points on its M9 straps
# Bumps lie on a 50 um pitch for each rail, VSS from the origin and VDD 25 um off in x and y. Each feeds the M9 strap
# of its rail nearest to its centre, at the centre and 8 um either side.
proc ::write_bump_sources {net_name volts file_name} {
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {double([$die xMax]) / $scale}]
    set height [expr {double([$die yMax]) / $scale}]
    set offset [expr {$net_name eq "VDD" ? 25.0 : 0.0}]

    set straps {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getDY] > [$die dy] / 2} {
                lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
            }
        }
    }
    if {![llength $straps]} {
        error "no M9 straps of $net_name"
    }

    set out [open $file_name w]
    for {set x $offset} {$x <= $width} {set x [expr {$x + 50.0}]} {
        set nearest [lindex [lsort -real -command [list ::strap_order $x] $straps] 0]
        for {set y $offset} {$y <= $height} {set y [expr {$y + 50.0}]} {
            foreach point [list [expr {$y - 8.0}] $y [expr {$y + 8.0}]] {
                if {$point > 0 && $point < $height} {
                    puts $out [format "%.3f, %.3f, 1.6, %s" $nearest $point $volts]
                }
            }
        }
    }
    close $out
}

# Order straps by their distance from a bump's centre, the western first on a tie
proc ::strap_order {centre first second} {
    set order [expr {abs($first - $centre) - abs($second - $centre)}]
    if {$order == 0} {
        set order [expr {$first - $second}]
    }
    expr {$order < 0 ? -1 : ($order > 0 ? 1 : 0)}
}

# Feed the IR drop analysis at the bumps
# The final report calls analyze_power_grid without sources, and the default spreads its own bumps over the die, so
# the command is wrapped to add the bump points. It runs after the final database, DEF and netlist are written.
if {[info commands ::analyze_power_grid_unfed] eq ""} {
    rename ::analyze_power_grid ::analyze_power_grid_unfed
}
proc ::analyze_power_grid {args} {
    set net_name [lindex $args [expr {[lsearch -exact $args -net] + 1}]]
    set volts [dict merge $::env(PWR_NETS_VOLTAGES) $::env(GND_NETS_VOLTAGES)]
    set file_name $::env(OBJECTS_DIR)/${net_name}_bumps.vsrc
    ::write_bump_sources $net_name [dict get $volts $net_name] $file_name
    ::analyze_power_grid_unfed {*}$args -vsrc $file_name
}
