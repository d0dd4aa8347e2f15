# core clock and the synchronous AXI clock at half its rate, rising edges aligned
create_clock -name core_clk -period 6.666 [get_ports clk]
create_clock -name axi_clk -period 13.332 [get_ports axi_aclk]
set_clock_uncertainty -setup 0.200 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.400 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]
set_clock_uncertainty -setup 0.400 -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -setup 0.400 -from [get_clocks core_clk] -to [get_clocks axi_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
