# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay cell rails on M1 and M2, straps on M5 and M6
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary

# Add sparse M7 straps and the M8 and M9 meshes, which carry power only
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 21.6 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0 -extend_to_boundary

# Join the layers
# The vias from M6 up are spaced by hand, since the default arrays break the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Feed the macros' M4 supply pins from M5 straps across them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64} \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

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
