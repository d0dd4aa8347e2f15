# the compact derivative of the 150 MHz grade: the same function, clocks, budgets, pin order and tap fractions on a die sized for 65% starting utilization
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

# the slice's outline at 64% to 66% starting utilization with scan flops, less the strip's band of about 83 um; planned 2425.44 x 1432.62 um
[[goal]]
figure = "die_area_um2"
min = 3360000
max = 3570000
