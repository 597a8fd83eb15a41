# Utilization and Vt shares

source [file dirname [info script]]/read_layout.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Return a master's area in square microns
proc area_of {master} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# Add up cells, taps and macros, and count cells by Vt
set areas [dict create cells 0.0 taps 0.0 macros 0.0 other 0.0]
set vts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        dict set areas macros [expr {[dict get $areas macros] + [area_of $master]}]
    } elseif {$type eq "CORE_WELLTAP"} {
        dict set areas taps [expr {[dict get $areas taps] + [area_of $master]}]
    } elseif {$type in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
        dict set areas other [expr {[dict get $areas other] + [area_of $master]}]
    } else {
        dict set areas cells [expr {[dict get $areas cells] + [area_of $master]}]
        if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            error "cell [$inst getName] of [$master getName] has no Vt suffix"
        }
        dict incr vts $vt
    }
}

set box [$block getCoreArea]
set core [expr {double([$box dx]) * [$box dy] / $micron / $micron}]
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set cells [tcl::mathop::+ {*}[dict values $vts]]
puts [format "UTILIZATION %.1f%% of a %.1f um2 core: cells %.1f, taps %.1f, macros %.1f um2" \
    [expr {100.0 * $used / $core}] $core [dict get $areas cells] [dict get $areas taps] [dict get $areas macros]]
puts [format "CELLS %d logic cells: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
    [expr {100.0 * [dict get $vts L] / $cells}] [expr {100.0 * [dict get $vts R] / $cells}] \
    [expr {100.0 * [dict get $vts SL] / $cells}]]

# Hold the starting utilization to the flow's target, within one point
if {[info exists ::env(HOLD_TO_TARGET)]} {
    # Settings files come first to last, and the first that sets a value wins
    foreach file $::env(FLOW_CONFIG) {
        if {[regexp -line {^export TARGET_UTILIZATION = (\S+)} [read [open $file]] -> target]} {
            break
        }
    }
    if {![info exists target]} {
        error "the flow settings give no TARGET_UTILIZATION"
    }
    set off [expr {abs(100.0 * $used / $core - $target)}]
    if {$off > 1.0} {
        puts [format "UTILIZATION FAILED: %.1f points from the target of %s%%" $off $target]
        exit 1
    }
    puts "UTILIZATION PASSED: within one point of $target%"
}

# Hold the SLVT share to its limit
if {[info exists ::env(SLVT_LIMIT_PERCENT)]} {
    set share [expr {100.0 * [dict get $vts SL] / $cells}]
    if {$share > $::env(SLVT_LIMIT_PERCENT)} {
        puts [format "CELLS FAILED: SLVT %.1f%% of cells, above %s%%" $share $::env(SLVT_LIMIT_PERCENT)]
        exit 1
    }
    puts [format "CELLS PASSED: SLVT %.1f%% of cells, within %s%%" $share $::env(SLVT_LIMIT_PERCENT)]
}
