include = "signoff/gldpc_core.limits.toml"
design = "designs/gldpc_core.json"

[files]
synth = "build/gldpc_core/synth/gldpc_core.v"
def = "build/gldpc_core/final/gldpc_core.def"
gds = "build/gldpc_core/final/gldpc_core.gds"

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
