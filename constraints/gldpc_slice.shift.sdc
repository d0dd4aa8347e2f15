source /opt/signoff/sdc.tcl

# scan shift clock, 25 MHz, on both clock ports
create_clock -name shift -period 40.0 [get_ports {clk axi_aclk}]
set_clock_uncertainty -setup 1.2 [get_clocks shift]
set_clock_uncertainty -hold 0.05 [get_clocks shift]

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

# every port against the shift clock, a quarter period each way
set outside [at_mean_arrival shift]
set clocked_in [get_ports {llr_data* llr_valid llr_last dec_ready s_axi_awaddr* s_axi_awprot* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arprot* s_axi_arvalid s_axi_rready scan_in*}]
set_input_delay {*}$outside -max 10.0 $clocked_in
set_input_delay {*}$outside -min 0.0 $clocked_in
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# rail_good and the reset pins stay asynchronous in shift mode
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {rail_good rst_n axi_aresetn}]
# no hold relation exists to an asynchronous source
set_false_path -hold -from [get_ports {rail_good rst_n axi_aresetn}]
