# the compact derivative of the 150 MHz grade at the strip's peak: release 1.2's power bound
[[goal]]
figure = "power_mw"
max = 125.6
