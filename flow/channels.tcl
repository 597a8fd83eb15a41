# Channel blockages of the operand band

# Find the band's columns from the operand macros' places
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set columns [dict create]
set band_top [$core yMin]
foreach inst [$block getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    dict set columns [$box xMin] [$box xMax]
    set band_top [expr {max($band_top, [$box yMax])}]
}
if {[dict size $columns] != 4} {
    utl::error FLW 961 "the operand macros stand in [dict size $columns] columns, not 4"
}

# Hold general logic back from the channels between the columns
# At 65% the placer filled these channels to about 43%, and the pin escapes and hold buffers at the macros' faces
# then overflowed M6 beside them. A partial blockage keeps most of each channel for the macros' pin nets. Partial
# blockages are not written to a DEF that OpenROAD can read, so the placement takes them off again.
set lefts [lsort -integer [dict keys $columns]]
for {set index 0} {$index < 3} {incr index} {
    set left [dict get $columns [lindex $lefts $index]]
    set right [lindex $lefts [expr {$index + 1}]]
    set blockage [odb::dbBlockage_create $block $left [$core yMin] $right $band_top]
    $blockage setMaxDensity $::env(CHANNEL_DENSITY)
    $blockage setSoft
    puts [format "Channel %d: %.3f to %.3f um, up to %.3f um, cells at most %s%% of it" $index \
        [expr {$left / double($micron)}] [expr {$right / double($micron)}] [expr {$band_top / double($micron)}] \
        $::env(CHANNEL_DENSITY)]
}
