source constraints/gldpc_slice.func_on.sdc

# dec_valid left without an output delay, which the flat run must report as unconstrained
unset_output_delay -clock core_clk [get_ports dec_valid]
