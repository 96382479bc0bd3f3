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

# Register bridge crossings (specification, section 3.2)
# In shift mode test_mode makes each registered reset the other domain's
# reset directly, so that scan controls both domains.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["u_bridge.reg_rst_q_reg", "core_rst_n_pin_q_reg"]
reason = "in test mode each registered reset is the other domain's reset, bypassing its synchronizer under scan control"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request_toggle_reg", "u_bridge.ack_toggle_reg"]
reason = "request and acknowledge toggles, three stages each"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n_pin_q_reg", "u_bridge.reg_rst_q_reg"]
reason = "registered reset of each domain, two stages into the other"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.hold_write_reg", "u_bridge.hold_addr[*]_reg", "u_bridge.hold_wdata[*]_reg"]
to     = ["access_write_reg", "access_addr[*]_reg", "access_wdata[*]_reg"]
reason = "holding registers are loaded before the request toggle flips, and the core side copies them only on take, which follows from the request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["access_rdata[*]_reg"]
to     = ["reg_rdata[*]_reg"]
reason = "read data is held from the access until the next request, and the reg side takes it on complete, which follows from the acknowledge synchronizer"

# Scan flops and chains are added by the flow after synthesis
# Bits 127:110 of a result beat are zero (interface specification, result
# beat layout), so synthesis drives them from tie cells at every port.
[[allow]]
what   = "constant_output"
names  = [
  "res0_data[110]", "res0_data[111]", "res0_data[112]", "res0_data[113]", "res0_data[114]", "res0_data[115]", "res0_data[116]", "res0_data[117]", "res0_data[118]", "res0_data[119]", "res0_data[120]", "res0_data[121]", "res0_data[122]", "res0_data[123]", "res0_data[124]", "res0_data[125]", "res0_data[126]", "res0_data[127]",
  "res1_data[110]", "res1_data[111]", "res1_data[112]", "res1_data[113]", "res1_data[114]", "res1_data[115]", "res1_data[116]", "res1_data[117]", "res1_data[118]", "res1_data[119]", "res1_data[120]", "res1_data[121]", "res1_data[122]", "res1_data[123]", "res1_data[124]", "res1_data[125]", "res1_data[126]", "res1_data[127]",
  "res2_data[110]", "res2_data[111]", "res2_data[112]", "res2_data[113]", "res2_data[114]", "res2_data[115]", "res2_data[116]", "res2_data[117]", "res2_data[118]", "res2_data[119]", "res2_data[120]", "res2_data[121]", "res2_data[122]", "res2_data[123]", "res2_data[124]", "res2_data[125]", "res2_data[126]", "res2_data[127]",
  "res3_data[110]", "res3_data[111]", "res3_data[112]", "res3_data[113]", "res3_data[114]", "res3_data[115]", "res3_data[116]", "res3_data[117]", "res3_data[118]", "res3_data[119]", "res3_data[120]", "res3_data[121]", "res3_data[122]", "res3_data[123]", "res3_data[124]", "res3_data[125]", "res3_data[126]", "res3_data[127]",
]
reason = "bits 127:110 of a result beat are zero by the interface specification"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement"
