# IR drop at the bumps

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Give M8 and M9 the sign-off IR check's 0.401 ohm per square
# The platform leaves both at zero, which stops the analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 1.0025e-2
set_layer_rc -layer M9 -resistance 1.0025e-2

# Set the workload's activity and the macros' assumed power
set_power_activity -global -activity 0.12
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName] {
        fakeregfile_* { set_pdnsim_inst_power -inst [$inst getName] -power 1.2e-3 }
        fakeram7_* { set_pdnsim_inst_power -inst [$inst getName] -power 0.8e-3 }
    }
}
report_power

# Find the upright M9 straps of each rail
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $scale}]
set height [expr {double([$die dy]) / $scale}]
foreach net_name {VDD VSS} {
    set straps($net_name) {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getDY] > [$die dy] / 2} {
                lappend straps($net_name) [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
            }
        }
    }
    if {![llength $straps($net_name)]} {
        puts "IR FAIL: no upright M9 straps of $net_name"
        exit 1
    }
    puts [format "IR %s straps on M9 at x %s um" $net_name [join [lmap x [lsort -real $straps($net_name)] {format %.2f $x}] " "]]
}

# Feed each rail at its bumps
# Bumps lie on a 50 um pitch for each rail, VSS from the origin and VDD 25 um off, moved by BUMP_SHIFT_UM in x and y
# for a tile that sees the map at another offset. Each bump feeds the M9 strap of its rail nearest to its centre, at
# the centre and 8 um either side.
set shift [expr {[info exists ::env(BUMP_SHIFT_UM)] ? double($::env(BUMP_SHIFT_UM)) : 0.0}]
set limit $::env(IR_LIMIT_PERCENT)
set supply 0.63
set failed 0
foreach {net_name volts offset} [list VDD $supply 25.0 VSS 0.0 0.0] {
    set start [expr {fmod($offset + $shift, 50.0)}]
    set file_name $::env(REPORT_DIR)/${net_name}_bumps.vsrc
    set out [open $file_name w]
    set bumps 0
    for {set x $start} {$x <= $width} {set x [expr {$x + 50.0}]} {
        set nearest [lindex $straps($net_name) 0]
        foreach strap $straps($net_name) {
            if {abs($strap - $x) < abs($nearest - $x)} {
                set nearest $strap
            }
        }
        for {set y $start} {$y <= $height} {set y [expr {$y + 50.0}]} {
            incr bumps
            foreach point [list [expr {$y - 8.0}] $y [expr {$y + 8.0}]] {
                if {$point > 0 && $point < $height} {
                    puts $out [format "%.3f, %.3f, 1.6, %s" $nearest $point $volts]
                }
            }
        }
        puts [format "IR %s bumps at x %.1f um feed the strap at %.2f um" $net_name $x $nearest]
    }
    close $out

    # Solve the rail and find its worst pin
    set voltages $::env(REPORT_DIR)/${net_name}_voltage.csv
    analyze_power_grid -net $net_name -vsrc $file_name -voltage_file $voltages
    set worst -1.0
    set in [open $voltages]
    gets $in header
    while {[gets $in line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs([lindex $fields end] - $volts)}]
        if {$drop > $worst} {
            set worst $drop
            set where [lrange $fields 0 end-1]
        }
    }
    close $in
    if {$worst < 0} {
        puts "IR FAIL: $net_name has no pin voltages in $voltages"
        exit 1
    }
    set percent [expr {100.0 * $worst / $supply}]
    set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts [format "IR %s %s: %.2f%% (%.1f mV) at most %.2f%%, %d bumps shifted %.1f um, worst at %s" $verdict \
        $net_name $percent [expr {1000.0 * $worst}] $limit $bumps $shift [string trim [join $where " "]]]
}
if {$failed} {
    exit 1
}
