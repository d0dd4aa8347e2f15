set top gldpc_core

# outline
set die_width 2800.32
set die_height 1666.98
set strip_height 83.16
set core_margin_x 11.52
set core_margin_y 11.34
set core_top [expr {$die_height - $core_margin_y}]
set target_utilization 48

# macros
set macro_script macros_core.tcl
set llr_master RM_IHPSG13_1P_64x64_c2_bm_bist
set message_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_edge_margin 15.36
set macro_top_margin 18.90
set channel_height 117.18
set pair_gap 11.34
set macro_halo 3.78
set west_column {{message 0 1} {message 2 3} {llr 0 4} {llr 1 5}}
set east_column {{message 4 5} {message 6 7} {llr 2 6} {llr 3 7}}

# pins
set pin_order pins/gldpc_core.txt
set pin_layer Metal2
set pin_pitch 4.80
set group_gap 24.00

# grid
set grid_script grid_core.tcl
set power_net VDD_DEC
set ground_net VSS
set grid_pin_layer TopMetal1
set rail_width 0.44
set metal5_width 4.40
set metal5_pitch 52.92
set metal5_offset 22.68
set metal5_spacing 22.06
set topmetal1_width 4.50
set topmetal1_pitch 37.80
set topmetal1_offset 30.45
set macro_strap_width 1.80
set macro_strap_pitch 15.12
set macro_strap_offset 2.00
set macro_grid_halo 1.00

# counts
set split_units {u_datapath u_memories}

# placement
set kept_cells {}
set port_buffer sg13g2_buf_2
set place_density 0.60
# Placement's design repair keeps 10% of each slew limit in hand: the scan_en tree, built of small
# buffers on placement estimates, read 2.546 ns at nine SCE pins against 2.507 once extracted
set repair_slew_margin 10
set routing_layers Metal2-Metal5
set route_adjustment 0.30
set scan_master sg13g2_sdfrbpq_1
set plain_master sg13g2_dfrbpq_1
set scan_chains {clk {0 1 2 3 4 5 6 7}}
set synchronizer_first_stage {*_sync.meta* *_sync.stages?0?*}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_dlh* sg13g2_dll*}

# clock tree
set clock_port clk
set early_clock_masters [list $llr_master $message_master]
set cts_cluster_size 8
set main_clock core_clk
set balanced_clocks {}
set balance_tolerance 0.10
set cts_max_slew 0.20
set cts_max_skew 0.15
set macro_clock_root sg13g2_buf_16
set macro_root_offset 10.0
set macro_clock_lead 0.70
set register_delay_cell sg13g2_dlygate4sd1_1
set register_delay_limit 8
set macro_hold_margin 0.05
set cts_setup_margin 0.10
set cts_hold_margin 0.05

# routing
set route_adjustments {Metal2 0.50 Metal3 0.40 Metal4 0.30 Metal5 0.20}
set route_setup_margin 0.05
set route_hold_margin 0.06
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_time_limit 3600

# spare islands for metal-only changes: 18 of 13 cells, 0.49% of the 47,887 cells of synthesis
set spare_pitch {463 548}
set spare_islands 18
