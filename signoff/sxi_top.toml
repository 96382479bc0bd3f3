# =============================================================================
# sxi_top.toml : sign-off configuration of the top level
# =============================================================================

include = "signoff/sxi_top.limits.toml"
design  = "designs/sxi_top.json"

[files]
synth = "build/sxi_top/synth.v"
odb   = "build/sxi_top/final.odb"
gds   = "build/sxi_top/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name  = "sxi_lane"
lef   = "build/sxi_lane/abstract/sxi_lane.lef"
gds   = "build/sxi_lane/final.gds"
lib   = { slow = "build/sxi_lane/abstract/sxi_lane_ss.lib", typical = "build/sxi_lane/abstract/sxi_lane_tt.lib", fast = "build/sxi_lane/abstract/sxi_lane_ff.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/sxi_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sxi_top.shift.sdc"]

# Scan flops and chains are added by the flow after synthesis
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement"
