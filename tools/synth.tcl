# Lavender-MXU synthesis

set out_dir $::env(SYNTH_OUT)
set columns $::env(COLUMNS)
set_thread_count $::env(NUM_CORES)

# Read the slow corner, LVT first
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Bar the cells that flow.mk lists
set_dont_use $::env(SYNTH_DONT_USE)

# Read the RTL
read_rtl -top mxu -parameter COLUMNS=$columns {*}$::env(RTL_FILES)

# Keep registers by name
# Sign-off's RTL check pairs flops by name, and it cannot follow registers that are merged or dropped as
# constant from reset on.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Estimate wires with the platform's layer values
flow_source $::env(SET_RC_TCL)

# Read the functional constraints, which source the sign-off helper
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build, keeping the inner stages for the equivalence check
synthesize -effort high -stages $out_dir/stages

# Write the netlist and its reports
report_results
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/mxu.v
