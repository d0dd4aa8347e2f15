set top gldpc_slice

# outline: the partition fills the die north of the strip, so the core area reaches the die's sides and top
set die_width 2800.32
set die_height 1750.14
set strip_height 83.16
set core_margin_x 0.00
set core_margin_y 11.34
set core_top $die_height
set target_utilization 48
# The strip's rows end three sites inside the die's sides. The end cells' NWell reaches 0.24 um
# past the cell, so it stays 1.20 um inside the die and abutting slices keep NW.b1 (1.80 um).
set row_end_margin 1.44

# macros
set macro_script macros_slice.tcl
set llr_master RM_IHPSG13_1P_64x64_c2_bm_bist
set message_master RM_IHPSG13_2P_256x32_c2_bm_bist
set block_master gldpc_core
set block_instance u_core
set macro_halo 3.78

# pins
set pin_order pins/gldpc_slice.txt
set pin_layer Metal2
set pin_pitch 4.80
set group_gap 24.00

# grid
set grid_script grid_slice.tcl
set power_net VDD_AON
set block_power_net VDD_DEC
set ground_net VSS
set grid_pin_layer TopMetal1
set rail_width 0.44
set metal5_width 2.20
set metal5_pitch 52.92
set metal5_offset 22.68
set metal5_spacing 24.26
set topmetal1_width 3.60
set topmetal1_pitch 75.60
set topmetal1_offset 41.52
set topmetal1_spacing 15.30
# the chip's taps over the partition, as fractions of the die (x y), and the height of each landing pad
set partition_taps {
  VDD_DEC {0.125 0.75 0.375 0.75 0.625 0.75 0.875 0.75}
  VSS {0.1666667 0.5 0.5 0.5 0.8333333 0.5}
}
set tap_pad_height 10.08
# the chip's ground taps in the middle of the strip, as fractions of the die's width, and the width
# of the strip's ground strap under each
set strip_ground_taps {0.1666667 0.5 0.8333333}
set tap_strap_width 9.00
# the strip's own drop check feeds each tap over a square of this size
set supply_voltage 1.20
set tap_size 3.60

# counts
set split_units {}

# placement
set kept_cells {u_isolation_driver u_decoder_clock_gate.u_cell}
set isolated_block u_core
set port_buffer sg13g2_buf_2
set clock_port_buffers {clk axi_aclk}
set clock_port_buffer sg13g2_buf_16
set place_density 0.40
# placement's design repair works to the slew limits themselves
set repair_slew_margin 0
set routing_layers Metal2-Metal5
set route_adjustment 0.30
set scan_master sg13g2_sdfrbpq_1
set plain_master sg13g2_dfrbpq_1
set scan_chains {clk {8} axi_aclk {9}}
set synchronizer_first_stage {*_sync.meta* *_sync.stages?0?*}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_dlh* sg13g2_dll*}

# clock tree: the partition is a sink whose own tree the timing view gives
set clock_port clk
set early_clock_masters {}
set cts_cluster_size 8
set main_clock core_clk
set balanced_clocks {axi_aclk axi_clk}
set balance_tolerance 0.10
set cts_max_slew 0.20
set cts_max_skew 0.15
set cts_setup_margin 0.10
set cts_hold_margin 0.05
set macro_hold_margin 0.05
set register_delay_cell sg13g2_dlygate4sd1_1
set register_delay_limit 16

# routing
set route_adjustments {Metal2 0.50 Metal3 0.40 Metal4 0.30 Metal5 0.20}
set route_setup_margin 0.05
set route_hold_margin 0.06
# the framer inputs' hold, read flat, counts from a mean clock arrival 0.065 ns earlier at the fast corner
# than the strip's own (flow/port_hold.tcl), so the router's hold repair holds them that much further;
# measured on the partition layout of the reset-opened gates (1.2918 against 1.3568 ns at llr_data[57]),
# 0.035 ns on the one before
set port_hold_offsets {core_clk {llr_data* llr_valid llr_last dec_ready} 0.065}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set antenna_offset 8.0
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_time_limit 3600

# spare islands in the strip for metal-only changes: two of 13 cells, 0.65% of the strip's 4,019
set spare_pitch {1400 72}
set spare_islands 2
