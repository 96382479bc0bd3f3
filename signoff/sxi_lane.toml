# =============================================================================
# sxi_lane.toml : sign-off configuration of the lane partition
# =============================================================================

include = "signoff/sxi_lane.limits.toml"
design  = "designs/sxi_lane.json"

[files]
synth = "build/sxi_lane/synth.v"
odb   = "build/sxi_lane/final.odb"
gds   = "build/sxi_lane/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Lane port budgets, derived from the top's spine paths in constraints/sxi_lane.func.sdc
[[timing.port]]
name = ["job_*"]
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = ["out_credit*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["wr_*"]
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["core_rst_n", "cfg_lane*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = ["job_credit", "wr_credit"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["evt_busy"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["out_valid"]
modes = ["func"]
output_ns = [0.0, 0.83]

[[timing.port]]
name = ["out_port*", "out_data*"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[mode]]
name = "func"
sdc  = ["constraints/sxi_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sxi_lane.shift.sdc"]

# Scan flops and chains are added by the flow after synthesis
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement"

# Lane-level bench, driving the partition's own ports
# Bits 127:110 of a result beat are zero (interface specification, result
# beat layout), so synthesis drives them from tie cells.
[[allow]]
what   = "constant_output"
names  = ["out_data[110]", "out_data[111]", "out_data[112]", "out_data[113]", "out_data[114]", "out_data[115]", "out_data[116]", "out_data[117]", "out_data[118]", "out_data[119]", "out_data[120]", "out_data[121]", "out_data[122]", "out_data[123]", "out_data[124]", "out_data[125]", "out_data[126]", "out_data[127]"]
reason = "bits 127:110 of a result beat are zero by the interface specification"

[[extra_bench]]
top      = "sxi_lane_tb"
files    = ["tb/sxi_lane_tb.sv"]
plusargs = ["+test=lane_workload", "+test=lane_random", "+test=lane_dense", "+test=lane_stream"]
