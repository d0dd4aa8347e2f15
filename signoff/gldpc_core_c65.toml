include = "signoff/gldpc_core_c65.limits.toml"
design = "designs/gldpc_core.json"

[files]
synth = "build/c65/flow/gldpc_core/synth/gldpc_core.v"
def = "build/c65/flow/gldpc_core/final/gldpc_core.def"
gds = "build/c65/flow/gldpc_core/final/gldpc_core.gds"

[[timing.port]]
name = "*"
modes = ["func_on"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[mode]]
name = "func_on"
sdc = ["constraints/gldpc_core.func_on.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gldpc_core.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tests/bist/faulty_sram_1p.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tests/bist/faulty_sram_2p.sv"]

[[allow]]
what = "constant_output"
names = ["dec_status[5]", "dec_status[6]", "dec_status[7]", "dec_status[8]", "dec_status[9]", "dec_status[10]", "dec_status[11]", "dec_status[12]", "dec_status[13]", "dec_status[14]", "dec_status[15]"]
reason = "the strip's output port fills in the aborted bit and the sequence number of the status word, so the partition drives bits 15 to 5 low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"

# the chip's TopMetal2 taps, each on the partition's nearest TopMetal1 strap of its net (slice coordinates less the strip's 83.16 um in y)
[power]
# over the decoder's steady state, from the first frame's output to the last's
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VDD_DEC = [["TopMetal1", 287.67, 864.203], ["TopMetal1", 892.47, 864.203], ["TopMetal1", 1497.27, 864.203], ["TopMetal1", 2139.87, 864.203]]
sources.VSS = [["TopMetal1", 419.97, 674.73], ["TopMetal1", 1213.77, 674.73], ["TopMetal1", 2007.57, 674.73]]

# the extra rules run on one core for over an hour at this area; a release leaves them out over 10,000 cells too
[decks]
extra_rules = false

# the partition's share of a frame's energy at 150 MHz, recorded beside the flat goals without a bound
[[goal]]
figure = "frame_energy_uj"
value = "power_mw * bench_frame_cycles * 6.666 / 1000000"

# setup at the slow corner keeps 5% of the period in every mode
[[goal]]
figure = "setup_slack_func_on_slow_1p08V_125C_ns"
min = 0.334
[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.334
