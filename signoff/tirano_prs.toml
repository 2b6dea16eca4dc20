# The release judged at the requirements' 1.06 GHz. The same layout is judged
# at 1.2 GHz by tirano_prs_1200.
include = ["signoff/tirano_prs.limits.toml", "signoff/tirano_prs_common.toml", "flow/power_sources$bump_reading.toml"]
design = "design.json"
patience = 3

[vars]
bump_reading = ""              # "_checkerboard": both rails on one 50 um grid
workload_mix = ""              # "+mix=two_pass": two passes for every packet
synth_dir = "build/synth"
macro_lib_dir = "$FLOW_HOME/platforms/asap7/lib/NLDM"   # build/views: the same views without macro power
layout_dir = "build/flow"

[files]
synth = "$synth_dir/tirano_prs.v"
def = "$layout_dir/final.def"
gds = "$layout_dir/final.gds"

# POWER
# The workload's mix is the one that draws more at 1.2 GHz (tirano_prs_1200).
[power]
workload = "test=workload $workload_mix"

# MODES
# The core period in ps, which the constraints read
[[mode]]
name = "func"
sdc = ["constraints/tirano_prs_func.sdc"]
vars = { CORE_PERIOD = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/tirano_prs_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tirano_prs_capture.sdc"]
vars = { CORE_PERIOD = "943" }

[[mode]]
name = "bist"
sdc = ["constraints/tirano_prs_bist.sdc"]
vars = { CORE_PERIOD = "943" }
