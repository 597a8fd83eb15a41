# Workload activity for the step

# Load the router's setting for the workload's activity, when the revision gives one
if {[info exists ::env(POWER_TEST_TCL)] && $::env(POWER_TEST_TCL) ne ""} {
    source $::env(POWER_TEST_TCL)
}
