# Taps and row keep-outs

# Cut the rows around each macro by the keep-out, then tap every row
# Each row segment starts and ends with a tap, so the short rows in the macro channels keep their wells tied.
tapcell \
    -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
