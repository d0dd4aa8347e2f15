+define+FUNCTIONAL
rtl/gldpc_pkg.sv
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
rtl/gldpc_core.sv
rtl/gldpc_loader.sv
rtl/gldpc_scheduler.sv
rtl/gldpc_datapath.sv
rtl/gldpc_dp_syndrome.sv
rtl/gldpc_spc_proc.sv
rtl/gldpc_ham_proc.sv
rtl/gldpc_output.sv
rtl/gldpc_memories.sv
rtl/gldpc_llr_ram.sv
rtl/gldpc_msg_ram.sv
rtl/gldpc_bist.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tests/clamp/tb_clamp.sv
