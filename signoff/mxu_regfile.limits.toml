# Lavender-MXU register-file derivative: limits of the specification
# The base's limits, with the result banks on the 1R1W 128x64 register file: the derivative has no
# single-port SRAM, so its assumed power is left out and every macro takes the 1R1W macro's 1.2 mW.

kind = "block"
kit = "asap7"
# planned size 48,000 cells; ceiling at twice that
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR drop is judged at the slow corner, with the macro power that the specification assumes:
# 16 register files at 1.2 mW, 19.2 mW in all
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeregfile_64x64 = 1.2

[timing]
# one core period bounds every crossing and asynchronous input
max_delay_ns = 0.937

# core clock, 1.067 GHz in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.030]

# APB clock, 100 MHz, asynchronous to the core clock
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# fill link from the L2, west edge
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# credit command link from the tile sequencer, north edge
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# drain link to the vector unit, east edge
[[timing.port]]
name = ["drain_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# APB3, north edge, on the APB clock
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# clocks, resets and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# dense K=256 tile: compute cycles, fill and drain excluded
[[goal]]
figure = "bench_dense_cycles"
max = 256

# K=256 tile at 50% random density on both operands: the slowest tile of the workload
[[goal]]
figure = "bench_sparse_cycles"
max = 160

# square outline at 50% starting utilization, 157.14 um a side, fixed at the RTL freeze
[[goal]]
figure = "die_area_um2"
max = 24700
