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

[[mode]]
name = "func_on"
sdc = ["constraints/gldpc_core.func_on.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gldpc_core.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"
