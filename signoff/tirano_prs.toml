include = ["signoff/tirano_prs.limits.toml", "flow/power_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/tirano_prs.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tirano_prs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tirano_prs_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tirano_prs_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tirano_prs_bist.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["views/fakeregfile_32x46.v"]

# PORT DRIVERS, LOADS AND SCAN BUDGETS
[[timing.port]]
name = ["scan_in", "scan_en"]
modes = ["shift"]
input_pct = [0.0, 50.0]         # tester drives at half the shift period

[[timing.port]]
name = ["scan_out"]
modes = ["func", "shift", "capture", "bist"]
output_pct = [0.0, 50.0]        # tester strobes at half the clk period

[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 0.424]         # same budget as at speed, while the tester holds the stream
output_ns = [0.0, 0.424]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
