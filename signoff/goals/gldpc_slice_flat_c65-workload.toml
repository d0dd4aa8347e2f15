# the compact derivative of the 150 MHz grade at the decoder's peak: release 1.2's power bound, and release 1.3's 1.233 uJ a frame plus 5%
[[goal]]
figure = "power_mw"
max = 171.9

# one eight-iteration frame at 150 MHz
[[goal]]
figure = "frame_energy_uj"
value = "power_mw * bench_frame_cycles * 6.666 / 1000000"
max = 1.30

# setup at the slow corner keeps 5% of the period in every mode; the streaming run times nothing
[[goal]]
figure = "setup_slack_func_on_slow_1p08V_125C_ns"
min = 0.334
[[goal]]
figure = "setup_slack_func_off_slow_1p08V_125C_ns"
min = 0.334
[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.334
