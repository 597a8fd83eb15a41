# Lavender-MXU scan shift mode

# Shift clocks
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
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
# Shift holds every clock gate on and takes the resets straight from their pins, past the synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# Both resets stay released while the chains shift, since every flop then loads its scan input.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]
set budget [expr {0.50 * $shift_period}]

# Core-side ports and chains 0 to 9, 50% of the shift clock
set core_in [get_ports {fill_valid fill_addr[*] fill_data[*] cmd_valid cmd_data[*] drain_ready}]
set core_out [get_ports {fill_ready cmd_credit drain_valid drain_data[*] drain_last}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$clk_edge -max $budget [concat $core_in $core_scan_in]
set_input_delay {*}$clk_edge -min 0 [concat $core_in $core_scan_in]
set_output_delay {*}$clk_edge -max $budget [concat $core_out $core_scan_out]
set_output_delay {*}$clk_edge -min 0 [concat $core_out $core_scan_out]

# APB-side ports and chain 10, 50% of the shift clock
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[10]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[10]}]
set_input_delay {*}$pclk_edge -max $budget $apb_in
set_input_delay {*}$pclk_edge -min 0 $apb_in
set_output_delay {*}$pclk_edge -max $budget $apb_out
set_output_delay {*}$pclk_edge -min 0 $apb_out

# Clock-domain crossings
# clk and pclk stay asynchronous in shift, and no chain crosses between them, so the functional crossings keep their
# one-period bound and have no hold check.
set_max_delay 937 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
