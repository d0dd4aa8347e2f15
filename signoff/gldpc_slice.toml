include = "signoff/gldpc_slice.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/flow/gldpc_slice/synth/gldpc_slice.v"
def = "build/flow/gldpc_slice/final/gldpc_slice.def"
gds = "build/flow/gldpc_slice/final/gldpc_slice.gds"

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

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "gldpc_core"
lef = "build/flow/gldpc_core/views/gldpc_core.lef"
gds = "build/flow/gldpc_core/final/gldpc_core.gds"
lib = { slow = "build/flow/gldpc_core/views/gldpc_core_slow.lib", typical = "build/flow/gldpc_core/views/gldpc_core_typ.lib", fast = "build/flow/gldpc_core/views/gldpc_core_fast.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["rail_good"]
reason = "the rail monitor is asynchronous to every clock"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
reason = "both resets assert asynchronously and release through synchronizers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"

[power]
workload = "test=streaming"
