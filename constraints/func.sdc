# Lavender-MXU functional mode

# Core and APB clocks
set clk_period 937
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
}
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their own delays get 10% each way.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Test ports
# Scan shift and the reset synchronizer bypass are idle in mission mode.
set_case_analysis 0 [get_ports test_mode]
# The layout flow sets SCAN_ENABLE_FREE, so that repair also sees the scan paths and fixes their hold.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
    # Scan shift is idle in mission mode.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# Fill link, 45% in and out
set fill_in [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_input_delay {*}$clk_edge -max [expr {0.45 * $clk_period}] $fill_in
set_input_delay {*}$clk_edge -min 0 $fill_in
set_output_delay {*}$clk_edge -max [expr {0.45 * $clk_period}] [get_ports fill_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports fill_ready]

# Command link, 50%
set cmd_in [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$clk_edge -max [expr {0.50 * $clk_period}] $cmd_in
set_input_delay {*}$clk_edge -min 0 $cmd_in
set_output_delay {*}$clk_edge -max [expr {0.50 * $clk_period}] [get_ports cmd_credit]
set_output_delay {*}$clk_edge -min 0 [get_ports cmd_credit]

# Drain link, 40%
set drain_out [get_ports {drain_valid drain_data[*] drain_last}]
set_input_delay {*}$clk_edge -max [expr {0.40 * $clk_period}] [get_ports drain_ready]
set_input_delay {*}$clk_edge -min 0 [get_ports drain_ready]
set_output_delay {*}$clk_edge -max [expr {0.40 * $clk_period}] $drain_out
set_output_delay {*}$clk_edge -min 0 $drain_out

# APB3, 50% of the APB period
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_edge -max [expr {0.50 * $pclk_period}] $apb_in
set_input_delay {*}$pclk_edge -min 0 $apb_in
set_output_delay {*}$pclk_edge -max [expr {0.50 * $pclk_period}] $apb_out
set_output_delay {*}$pclk_edge -min 0 $apb_out

# Scan chains
# The layout flow sets SCAN_ENABLE_FREE and times the scan ports at 50% of their clock (chain 10 is on pclk), so
# that repair also sees the chains. In mission mode scan_en is held at 0 and the chains carry no data.
if {[info exists ::env(SCAN_ENABLE_FREE)]} {
    set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
    set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
    set_input_delay {*}$clk_edge -max [expr {0.50 * $clk_period}] $core_scan_in
    set_input_delay {*}$clk_edge -min 0 $core_scan_in
    set_output_delay {*}$clk_edge -max [expr {0.50 * $clk_period}] $core_scan_out
    set_output_delay {*}$clk_edge -min 0 $core_scan_out
    set_input_delay {*}$pclk_edge -max [expr {0.50 * $pclk_period}] [get_ports {scan_in[10]}]
    set_input_delay {*}$pclk_edge -min 0 [get_ports {scan_in[10]}]
    set_output_delay {*}$pclk_edge -max [expr {0.50 * $pclk_period}] [get_ports {scan_out[10]}]
    set_output_delay {*}$pclk_edge -min 0 [get_ports {scan_out[10]}]
} else {
    # The scan inputs are held at 0 in mission mode.
    set_case_analysis 0 [get_ports {scan_in[*]}]
    # The scan outputs have no budget in mission mode, where they show the last flop of each chain. They are bounded
    # to one core period, as the resets are, and have no hold check.
    set_max_delay $clk_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
    set_false_path -hold -to [get_ports {scan_out[*]}]
}

# Clock-domain crossings
# clk and pclk are asynchronous, and the bridge carries toggles through two-stage synchronizers with the data held
# stable, so each crossing is bounded to one core period instead of timed, and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Asynchronous resets
# rst_n and presetn are asserted asynchronously and released through the reset synchronizers, so their paths are
# bounded to one core period and have no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
