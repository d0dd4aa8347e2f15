# release 1.2 at the decoder's peak: 10% below release 1.1's 190.97 mW and 1.70 uJ a frame
[[goal]]
figure = "power_mw"
max = 171.9

# one eight-iteration frame at 133 MHz
[[goal]]
figure = "frame_energy_uj"
value = "power_mw * bench_frame_cycles * 7.518 / 1000000"
max = 1.53
