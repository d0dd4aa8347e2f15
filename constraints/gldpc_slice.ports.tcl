# drivers and loads
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk axi_aclk}]
set_load 0.010 [all_outputs]

# framer streams, 3.4 ns each way
set core_outside [at_mean_arrival core_clk]
set framer_in [get_ports {llr_data* llr_valid llr_last dec_ready}]
set framer_out [get_ports {llr_ready dec_data* dec_valid dec_last dec_status*}]
set_input_delay {*}$core_outside -max 3.4 $framer_in
set_input_delay {*}$core_outside -min 0.0 $framer_in
set_output_delay {*}$core_outside -max 3.4 $framer_out
set_output_delay {*}$core_outside -min 0.0 $framer_out

# configuration port, 8.3 ns each way
set axi_outside [at_mean_arrival axi_clk]
set axi_in [get_ports {s_axi_awaddr* s_axi_awprot* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arprot* s_axi_arvalid s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi_outside -max 8.3 $axi_in
set_input_delay {*}$axi_outside -min 0.0 $axi_in
set_output_delay {*}$axi_outside -max 8.3 $axi_out
set_output_delay {*}$axi_outside -min 0.0 $axi_out

# chains 0 to 8 shift on the core clock and take the streams' 3.4 ns, while chain 9 shifts on the
# AXI clock, so its ports take the 8.3 ns of the other ports on that clock
set_input_delay {*}$core_outside -max 3.4 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$axi_outside -max 8.3 [get_ports {scan_in[9]}]
set_input_delay {*}$axi_outside -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$core_outside -max 3.4 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$axi_outside -max 8.3 [get_ports {scan_out[9]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[9]}]

# rail_good and the reset pins are asynchronous and reach only synchronizers and
# asynchronous set or clear pins, so they are bounded to one core period
set_max_delay -ignore_clock_latency 6.666 -from [get_ports {rail_good rst_n axi_aresetn}]
# no hold relation exists to an asynchronous source
set_false_path -hold -from [get_ports {rail_good rst_n axi_aresetn}]
