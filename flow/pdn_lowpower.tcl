# Power grid, low-power revision

source $::env(DESIGN_DIR)/pdn.tcl

# Put a strap pair under each bump column that the mesh misses
# The VDD bumps at x = 125 um and the VSS bumps at x = 150 um fall beyond their nearest strap. Each column gets a
# VSS and VDD pair at the mesh's spacing, with its own rail under the bump, because the grid builder refuses a strap
# of one net alone at an offset off the mesh's pitch.
set core [[ord::get_db_block] getCoreArea]
set margin [expr {[$core xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set pair_spacing 2.6
foreach {net column} {VDD 125.0 VSS 150.0} {
    set ground_x [expr {$net eq "VSS" ? $column : $column - $pair_spacing}]
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$pair_spacing - 1.6}] -pitch 21.6 \
        -number_of_straps 1 -starts_with GROUND -offset [expr {$ground_x - $margin}] -extend_to_boundary
}
