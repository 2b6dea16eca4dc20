# The release judged at its own grade, 1.2 GHz. The same layout is judged at
# the requirements' 1.06 GHz by tirano_prs.
include = ["signoff/tirano_prs_1200.limits.toml", "signoff/tirano_prs_common.toml", "flow/power_sources$bump_reading.toml"]
design = "design.json"
patience = 3

[vars]
bump_reading = ""              # "_checkerboard": both rails on one 50 um grid
workload_mix = ""              # "+mix=two_pass": two passes for every packet
synth_dir = "build/synth"
macro_lib_dir = "$FLOW_HOME/platforms/asap7/lib/NLDM"   # build/views: the same views without macro power
layout_dir = "build/flow"
release_12_dir = "build/release-1.2/build"   # release 1.2 rebuilt from its commit (make release-1.2-def)

[files]
synth = "$synth_dir/tirano_prs.v"
def = "$layout_dir/final.def"
gds = "$layout_dir/final.gds"

# MODES
# The core period in ps, which the constraints read
[[mode]]
name = "func"
sdc = ["constraints/tirano_prs_func.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/tirano_prs_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tirano_prs_capture.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "bist"
sdc = ["constraints/tirano_prs_bist.sdc"]
vars = { CORE_PERIOD = "833" }

# POWER
# The bench takes its clock from the design file (943 ps), and a workload
# clock slower than the constraints' is refused, so the power run gives the
# bench the grade's period. The first period on the command line counts.
# The bench's own mix, 1.78 passes a packet, drew 128.5 mW in the window on
# the 2.1 layout against 124.6 mW with two passes for every packet, so it
# is the grade's power workload.
[power]
workload = "test=workload +period_ns=0.833 $workload_mix"

# PIN PLACES
# The grade fits the chip's floorplan in place of release 1.2: the same
# ports, pins, pin order and outline as the 1.2 layout rebuilt from its commit.
[frozen]
start = "$release_12_dir/eco2/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade takes the place of release 1.2 in the chip's floorplan"

# RELEASE 2.3 TARGETS
# The release's own targets, where sign-off gives the figure. They guard
# against regression from 2.2. Power and drop are the full-rate workload's,
# averaged in the bench's window of saturated traffic. The checkerboard
# reading's 2.4% is the limit that its own runs hold at both grades (make
# signoff-checkerboard), and the hold, SLVT and placed cell counts, clock
# insertion and skew at every register are the project's own checks (make
# targets-final, make clocks-final).
[[goal]]
figure = "power_mw"
max = 129.9                  # 2.2's 128.6 mW and 1%

[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.007

[[goal]]
figure = "ir_drop_pct"
max = 2.2                    # per rail, the grid's aim

[[goal]]
figure = "clock_latency_ns"
max = 0.350

[[goal]]
figure = "clock_skew_ns"
max = 0.080

[[goal]]
figure = "port_skew_ns"
max = 0.0417                 # 5% of the period
