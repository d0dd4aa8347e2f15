# release 1.2 at the strip's peak: 10% below release 1.1's 139.56 mW
[[goal]]
figure = "power_mw"
max = 125.6
