# Core outline

source $::env(DESIGN_DIR)/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Add up cells at their scan size, and macros
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
        incr flops
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Solve for a square core at the target utilization, taps included
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $micron / $micron}]
set row_height 0.27
set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
for {set i 0} {$i < 5} {incr i} {
    set taps [expr {($side / $row_height) * ($side / $::env(TAP_DISTANCE) + 2)}]
    set side [expr {sqrt(($cell_area + $macro_area + $taps * $tap_area) / $utilization)}]
}

# Snap the core to whole rows, which are also whole sites
set side [expr {ceil($side / $row_height) * $row_height}]
set margin $::env(CORE_MARGIN)
set die [expr {$side + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die $die]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
puts [format "Core %.2f um square: cells %.1f um2 (%d flops at scan size), macros %.1f um2, taps about %.1f um2" \
    $side $cell_area $flops $macro_area [expr {$taps * $tap_area}]]
