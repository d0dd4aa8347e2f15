source /opt/signoff/sdc.tcl

# scan shift clock, 25 MHz, from one tester clock on both clock ports
create_clock -name shift -period 40.0 [get_ports clk]
create_clock -name shift_axi -period 40.0 [get_ports axi_aclk]
set_clock_uncertainty -setup 1.2 [get_clocks {shift shift_axi}]
set_clock_uncertainty -hold 0.05 [get_clocks {shift shift_axi}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan_en is held high while chains shift, so only scan paths are timed
set_case_analysis 1 [get_ports scan_en]
# scan_mode is held high, so resets follow the pins, isolation is off and the clock gate is transparent
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk axi_aclk}]
set_load 0.010 [all_outputs]

# ports against the tree that serves them, a quarter period each way
set core_outside [at_mean_arrival shift]
set core_in [get_ports {llr_data* llr_valid llr_last dec_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_out [get_ports {llr_ready dec_data* dec_valid dec_last dec_status* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_outside -max 10.0 $core_in
set_input_delay {*}$core_outside -min 0.0 $core_in
set_output_delay {*}$core_outside -max 10.0 $core_out
set_output_delay {*}$core_outside -min 0.0 $core_out

set axi_outside [at_mean_arrival shift_axi]
set axi_in [get_ports {s_axi_awaddr* s_axi_awprot* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arprot* s_axi_arvalid s_axi_rready scan_in[9]}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid scan_out[9]}]
set_input_delay {*}$axi_outside -max 10.0 $axi_in
set_input_delay {*}$axi_outside -min 0.0 $axi_in
set_output_delay {*}$axi_outside -max 10.0 $axi_out
set_output_delay {*}$axi_outside -min 0.0 $axi_out

# rail_good and the reset pins stay asynchronous in shift mode
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {rail_good rst_n axi_aresetn}]
# no hold relation exists to an asynchronous source
set_false_path -hold -from [get_ports {rail_good rst_n axi_aresetn}]
