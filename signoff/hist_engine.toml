# hist_engine sign-off: implementation paths and lists; the limits are the specification's
include = "signoff/hist_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["flow/hist_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/hist_engine.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the flow after synthesis"

# scan shift: every data port is timed against scan_clk with a quarter of its period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [4.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15
