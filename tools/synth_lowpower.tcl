# Lavender-MXU synthesis with inferred clock gates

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

# Gate the clock of register enables
# Only registers that no RTL clock gate already covers are gated, and the synchronizers keep their free clock.
# A gate costs about 1.5 uW on the free clock and a bit behind it saves at most 0.85 uW, and only in cycles with
# its enable low, so sets under four bits keep their multiplexer. The x3 gate has the clock pin of the x1 but
# drives sets of up to 16 bits rather than 6, which more than halves the gates on the free clock.
set_clock_gating -cells ICGx3_ASAP7_75t_R -min_bits 4 -not_behind_gates \
    -except {apb.ready_sync.* apb.acknowledge_sync.* regs.request_sync.* *_reset_sync.*}

# Estimate wires with the platform's layer values
flow_source $::env(SET_RC_TCL)

# Read the functional constraints, which source the sign-off helper
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build, keeping the inner stages for the equivalence check
synthesize -effort high -stages $out_dir/stages

# Write the netlist, its reports and the gate of each register
report_results
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/mxu.v
