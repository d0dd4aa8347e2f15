# the locked limits and the power goals of the workload that -D picks
include = ["signoff/gldpc_slice_flat_150.limits.toml", "signoff/goals/gldpc_slice_flat_150-$workload.toml"]
name = "gldpc_slice_flat_150-$workload"
design = "designs/gldpc_slice_flat.json"
# a whole run reads about 62,000 cells flat, the partition's drc included
patience = 3
related_clocks = [["core_clk", "axi_clk"]]

# the decoder's peak by default; -D workload=streaming gives the strip's peak
[vars]
workload = "workload"
[files]
synth = "build/flow/gldpc_slice_flat/synth/gldpc_slice_flat.v"
def = "build/flow/gldpc_slice_flat/final/gldpc_slice_flat.def"
gds = "build/flow/gldpc_slice_flat/final/gldpc_slice_flat.gds"

[[timing.port]]
name = "scan_in[9]"
modes = ["func_on", "func_off"]
input_ns = [0.0, 8.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out[9]"
modes = ["func_on", "func_off"]
output_ns = [0.0, 8.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func_on", "func_off"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func_on", "func_off"]
driver = "sg13g2_buf_4"
load_ff = 10

[[mode]]
name = "func_on"
sdc = ["constraints/gldpc_slice.func_on.sdc"]

[[mode]]
name = "func_off"
sdc = ["constraints/gldpc_slice.func_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gldpc_slice.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tests/bist/faulty_sram_1p.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tests/bist/faulty_sram_2p.sv"]

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every write and read response is OKAY"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot", "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "byte address bits 1 to 0 and the protection bits are ignored, and no register field lies above bit 15, so byte strobes 3 and 2 and data bits 31 to 16 are never read"

[[crossing]]
scheme = "synchroniser"
from = ["rail_good"]
reason = "the rail monitor is asynchronous to every clock"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
reason = "both resets assert asynchronously and release through synchronizers"

[[crossing]]
scheme = "other"
from = ["rail_good"]
to = ["u_power_seq.loss"]
reason = "the fall of rail_good sets the rail-loss flop asynchronously, so isolation rises at once, and only the sequencer clears it. The flop is read through a two-flop synchronizer, and through the clamps only by single first-stage flops of the strip (make check-clamp-readers): the output and status lines drop at their end what entered them during the loss, and the input handshake flop alone decides whether a beat moved, so every register after it agrees"

# gldpc_slice's static entry on u_core.dec_status has nothing to name here: flat, status bits
# 15 to 5 are tie cells and bits 4 to 0 come from core_clk registers, so no crossing remains

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"

# the chip's TopMetal2 taps, each on the nearest TopMetal1 strap of its net: the strip's own straps
# in the middle of the strip, the partition's supply pins elsewhere
[power]
workload = "test=$workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VDD_AON = [["TopMetal1", 362.82, 41.58], ["TopMetal1", 1043.22, 41.58], ["TopMetal1", 1723.62, 41.58], ["TopMetal1", 2479.62, 41.58]]
sources.VSS = [["TopMetal1", 495.12, 41.58], ["TopMetal1", 1402.32, 41.58], ["TopMetal1", 2309.52, 41.58], ["TopMetal1", 457.77, 875.07], ["TopMetal1", 1402.77, 875.07], ["TopMetal1", 2347.77, 875.07]]
sources.VDD_DEC = [["TopMetal1", 363.27, 1312.605], ["TopMetal1", 1043.67, 1312.605], ["TopMetal1", 1761.87, 1312.605], ["TopMetal1", 2442.27, 1312.605]]

# the extra rules run on one core for over an hour at this area; a release leaves them out over 10,000 cells too
[decks]
extra_rules = false
