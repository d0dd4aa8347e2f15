source /opt/signoff/sdc.tcl

# scan shift clock, 25 MHz
create_clock -name shift -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks shift]
set_clock_uncertainty -hold 0.05 [get_clocks shift]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan_en is held high while chains shift, so only scan paths are timed
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
set_load 0.010 [all_outputs]

# every port against the shift clock, a quarter period each way
set outside [at_mean_arrival shift]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
