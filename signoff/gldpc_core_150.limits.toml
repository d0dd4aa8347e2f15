# the 150 MHz grade: the same die, pins, taps and budgets as the 133 MHz slice, closed at 150 MHz
kind = "block"
kit = "ihp-sg13g2"
# ceiling: twice the decoder partition's planned 29,000 cells, sixteen SRAM macros aside
cells = 58000

[limits]
# 2% at 1.25 times peak is 1.6% at the workload's peak power, shared with gldpc_slice (0.4%)
ir_drop_pct = 1.2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func_on"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# outline at 48% starting utilization with scan flops, the 133 MHz partition's outline, 2800.32 x 1666.98 um
[[goal]]
figure = "die_area_um2"
min = 4621000
max = 4669000
