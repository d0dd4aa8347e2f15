rtl/gldpc_sync.sv
rtl/gldpc_reset_sync.sv
rtl/gldpc_clock_gate.sv
rtl/gldpc_clamp.sv
rtl/gldpc_power_seq.sv
rtl/gldpc_port_in.sv
rtl/gldpc_port_out.sv
rtl/gldpc_aon_counters.sv
rtl/gldpc_axi_regs.sv
rtl/gldpc_slice.sv
tests/unit/aon/gldpc_core_standin.sv
tests/unit/aon/sg13g2_slgcp_1.sv
tests/clamp/tb_clamp.sv
