set top gldpc_core
set die_width 1000.32
set die_height 131.40
set strip_height 493.80
set core_margin_x 11.52
set core_margin_y 11.34
set target_utilization 48
set llr_master RM_IHPSG13_1P_64x64_c2_bm_bist
set message_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_halo 3.78
set routing_layers Metal2-Metal5
set scan_chains {clk {0 1 2 3 4 5 6 7}}
set synchronizer_first_stage {*_sync.meta*}
