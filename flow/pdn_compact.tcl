# Power grid, compact revision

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

# Add sparse M7 straps and the M8 mesh
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 21.6 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0 -extend_to_boundary

# Put a strap of each rail under every bump column
# Bumps stand every 25 um from the tile's origin, VSS and VDD in turn, and a tile may see the map moved by half a
# pitch, so each column gets a pair: VSS 3.0 um and VDD 5.6 um east of the column, both under the 16 um pad.
# Offsets count from the core, which starts 2.16 um from the origin.
set strap_width $::env(M9_STRAP_WIDTH)
set core [[ord::get_db_block] getCoreArea]
set margin [expr {[$core xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {2.6 - $strap_width}] -pitch 25.0 \
    -starts_with GROUND -offset [expr {3.0 - $margin}] -extend_to_boundary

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
