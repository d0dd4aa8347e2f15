source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 6.666 [get_ports clk]
set_clock_uncertainty -setup 0.200 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan_en is held low in functional operation, so the scan multiplexers pass data
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
set_load 0.010 [all_outputs]

# strip interface, registered on both sides, 2.2 ns each way (a third of the period)
set outside [at_mean_arrival core_clk]
set stream_in [get_ports {llr_data* llr_valid llr_last dec_ready}]
set static_in [get_ports {cfg_* bist_start rst_n}]
set_input_delay {*}$outside -max 2.2 [concat $stream_in $static_in]
set_input_delay {*}$outside -min 0.0 [concat $stream_in $static_in]
set stream_out [get_ports {llr_ready dec_data* dec_valid dec_last dec_status* sts_* bist_busy bist_done bist_fail*}]
set_output_delay {*}$outside -max 2.2 $stream_out
set_output_delay {*}$outside -min 0.0 $stream_out

# scan ports carry no functional data but are timed like the strip's chains
set_input_delay {*}$outside -max 2.2 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 2.2 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out*}]
