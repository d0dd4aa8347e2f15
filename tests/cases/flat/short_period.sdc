source constraints/gldpc_slice.func_on.sdc

# both clocks a fifth faster than the specification's, which the flat run must fail on setup
create_clock -name core_clk -period 6.0 [get_ports clk]
create_clock -name axi_clk -period 12.0 [get_ports axi_aclk]
