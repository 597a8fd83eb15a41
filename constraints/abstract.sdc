# Lavender-MXU block views

# Read the constraints of the mode without their input drivers
# The timing model would count the driver of the clock port into every arc (about 25 ps), so set_driving_cell is
# shadowed while the mode's SDC runs. The top brings its own drivers. The calls are kept in view_drivers, so that
# the clock arrivals can be measured with the drivers that sign-off assumes.
set view_mode func
if {[info exists ::env(VIEW_MODE)]} {
    set view_mode $::env(VIEW_MODE)
}
rename set_driving_cell mode_driving_cell
set ::view_drivers {}
proc set_driving_cell {args} {
    lappend ::view_drivers $args
}
try {
    source [file join [file dirname [info script]] $view_mode.sdc]
} finally {
    rename set_driving_cell {}
    rename mode_driving_cell set_driving_cell
}
