# Lavender-MXU block views

# Read the functional constraints without their input drivers
# The timing model would count the driver of the clock port into every arc (about 25 ps), so set_driving_cell is
# shadowed while func.sdc runs. The top brings its own drivers.
rename set_driving_cell functional_driving_cell
proc set_driving_cell {args} {}
try {
    source [file join [file dirname [info script]] func.sdc]
} finally {
    rename set_driving_cell {}
    rename functional_driving_cell set_driving_cell
}
