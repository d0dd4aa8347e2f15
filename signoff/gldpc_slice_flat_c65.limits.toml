# the compact derivative of the 150 MHz grade: the same function, clocks, budgets, pin order and tap fractions on a die sized for 65% starting utilization
kind = "block"
kit = "ihp-sg13g2"
# the assembled slice signed off flat: the partition's cells, macros and grid and the always-on strip in one database
# the sum of the two levels' locked figures (58,000 in the partition and 4,000 in the strip), sixteen SRAM macros aside
cells = 62000

[limits]
# 2% at 1.25 times peak is 1.6% at the workload's peak power; a flat run judges each rail whole, from the chip's taps to every cell
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func_on", "func_off"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "axi_clk"
modes = ["func_on", "func_off"]
period_ns = 13.332
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "llr_*"
modes = ["func_on", "func_off"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "dec_*"
modes = ["func_on", "func_off"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func_on", "func_off"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]
driver = "sg13g2_buf_4"
load_ff = 10

# at least 10% more frames a second than the 133 MHz slice (1,183 cycles of 7.518 ns): 8.08 us at 6.666 ns
[[goal]]
figure = "bench_frame_cycles"
max = 1212

# outline at 64% to 66% starting utilization with scan flops, 1.6:1, long side south, the same die as gldpc_slice_c65
[[goal]]
figure = "die_area_um2"
min = 3600000
max = 3730000
