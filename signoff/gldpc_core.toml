include = "signoff/gldpc_core.limits.toml"
design = "designs/gldpc_core.json"

[files]
synth = "build/flow/gldpc_core/synth/gldpc_core.v"
def = "build/flow/gldpc_core/final/gldpc_core.def"
gds = "build/flow/gldpc_core/final/gldpc_core.gds"

[[timing.port]]
name = "*"
modes = ["func_on"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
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
sources.VDD_DEC = [["TopMetal1", 363.27, 1229.445], ["TopMetal1", 1043.67, 1229.445], ["TopMetal1", 1761.87, 1229.445], ["TopMetal1", 2442.27, 1229.445]]
sources.VSS = [["TopMetal1", 457.77, 791.91], ["TopMetal1", 1402.77, 791.91], ["TopMetal1", 2347.77, 791.91]]

# the extra rules run on one core for over an hour at this area; a release leaves them out over 10,000 cells too
[decks]
extra_rules = false

# the partition's share of a frame's energy, recorded beside the flat goals without a bound
[[goal]]
figure = "frame_energy_uj"
value = "power_mw * bench_frame_cycles * 7.518 / 1000000"

# Every bank with a fault of its own, so that each wrapper's compare and flag is seen to fail once; the
# design's bist_faults run leaves eleven banks without one. An extra bench does not count at --release.
[[extra_bench]]
top = "gldpc_tb"
files = ["rtl/gldpc_sync.sv", "rtl/gldpc_reset_sync.sv", "rtl/gldpc_clamp.sv", "rtl/gldpc_aon_counters.sv", "rtl/gldpc_axi_regs.sv", "rtl/gldpc_power_seq.sv", "rtl/gldpc_port_in.sv", "rtl/gldpc_port_out.sv", "rtl/gldpc_slice.sv", "tb/gldpc_tb.sv"]
plusargs = ["+test=bist_faults +fault_bank=u_llr_bank_0,u_llr_bank_1,u_llr_bank_2,u_llr_bank_3,u_llr_bank_4,u_llr_bank_5,u_llr_bank_6,u_llr_bank_7,u_msg_bank_0,u_msg_bank_1,u_msg_bank_2,u_msg_bank_3,u_msg_bank_4,u_msg_bank_5,u_msg_bank_6,u_msg_bank_7 +fault_kind=stuck0,stuck1,nowrite,deceptive,stuck0,stuck1,nowrite,deceptive,stuck1,deceptive,stuck0,nowrite,stuck0,stuck0,stuck1,deceptive +fault_addr=3,60,17,33,0,63,48,9,250,1,130,77,64,255,190,12 +fault_bit=0,63,31,7,45,12,58,20,31,0,16,3,8,27,19,11 +expect_fail=ffff"]
