include = ["signoff/tirano_prs_eco2.limits.toml", "flow/power_sources$bump_reading.toml"]
design = "$source_dir/design.json"
patience = 3

[vars]
bump_reading = ""              # "_checkerboard": both rails on one 50 um grid
source_dir = "build/eco2/src"  # the 1.0 sources with the EVENTS and BACKPRESSURE patches
synth_dir = "build/eco2/synth"
macro_lib_dir = "$FLOW_HOME/platforms/asap7/lib/NLDM"   # build/views: the same views without macro power
layout_dir = "build/eco2/flow"

[files]
synth = "$synth_dir/tirano_prs.v"
def = "$layout_dir/final.def"
gds = "$layout_dir/final.gds"

# METAL-ONLY ECO
# Release 1.2 is the routed 1.1 layout with BACKPRESSURE made of spare cells.
# Every cell keeps its place, fill included, and only signal wiring on M2 to
# M7 and the vias up to V6 change. M1 and the grid's layers stay as they are.
[frozen]
start = "build/eco/flow/final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V7", "M8", "V8", "M9", "V9"]
# Cell pins are on M1, so every pin that the change connects gets a V1 via
# (VIA12), whose lower enclosure the check counts as M1. These are the new
# nets, the ties of the used spares and the 1.1 nets that gained or lost a
# spare pin. The M1 mask itself is unchanged (make eco2-masks).
except = ["eco2_*", "spare_*_tie_*_low",
    "_009104_", "_017507_", "_020824_", "_049463_", "_057809_",
    "clknet_leaf_102_clk", "clknet_leaf_103_clk", "eco_events_clear_north_out", "eco_events_keep_out",
    "net262", "net4371", "net5088", "net5677", "net57"]
reason = "a connection to a cell pin needs a V1 via on the pin's M1 shape; the merged M1 layer of the GDS is the same as at 1.1"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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
lib = { typical = "$macro_lib_dir/fakeram7_64x256.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.v"]
lib = { typical = "$macro_lib_dir/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["views/fakeregfile_32x46.v"]
lib = { typical = "$macro_lib_dir/fakeregfile_32x46.lib" }

# ENABLE CHECKER
# The main bench with a checker bound to the macros and clock gates. It counts
# for the coverage and mutant checks, not at a release.
[[extra_bench]]
top = "tb_tirano_prs"
files = ["$source_dir/model/prs_model.sv", "$source_dir/tb/prs_graph_pkg.sv", "$source_dir/tb/tb_tirano_prs.sv",
    "$source_dir/tb/enable_checker.sv"]
timescale = "1ns/1ps"
plusargs = [
    "+test=workload",
    "+test=latency",
    "+test=bist",
    "+test=bist_fault +fault_fakeregfile_32x46",
    "+test=stacks128",
    "+test=stacks256",
    "+test=random +seed=1",
    "+test=random +seed=2",
    "+test=tables",
    "+test=resets",
    "+test=bist_traffic",
    "+test=slot_reuse",
]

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

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where the scan chain passes from clk flops to pclk flops, transparent while clk is low"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB registers are 32-bit words, so the byte offset within a word is ignored"

# CROSSINGS
# The last pclk flop of chain 15 drives scan_out, which is timed against clk.
# It is named from the stitching record, so a new stitching order renews it.
[[crossing]]
scheme = "static"
from = ["u_apb_regs.u_status_sync.stable[0]"]
to = ["scan_out"]
reason = "scan_out is observed only while shifting, when clk and pclk run in phase"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.acknowledge_flag", "u_apb_regs.idle_flag", "u_apb_regs.stop", "u_mbist.active", "u_mbist.done", "u_mbist.drain", "u_tap.select_bit"]
reason = "handshake request and acknowledge between pclk and clk, core status into pclk, BIST select into clk and BIST done into tck, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_kind", "u_apb_regs.request_write", "u_apb_regs.request_index", "u_apb_regs.request_data"]
reason = "request fields are held stable on the pclk side while the request is up, and are taken by clk only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.result_data", "u_apb_regs.result_error"]
reason = "the answer is held stable on the clk side while the acknowledge is up, and is taken by pclk only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
reason = "fail bits are stable once done is set, and BIST_STATUS captures them only while the synchronized done bit is 1"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta", "u_core_reset.stable"]
modes = ["func", "bist"]
reason = "the core reset is released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.meta", "u_apb_reset.stable"]
modes = ["func", "bist"]
reason = "the APB reset is released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stable"]
reason = "synchronized core reset into the pclk status synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
reason = "assertion only: the synchronized reset clears asynchronously and holds every flop it reaches for at least two cycles, so a flop that samples the edge settles into reset; release is synchronous. In capture mode the synchronizers are bypassed and the tester drives the resets"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TAP flops are cleared directly by trst_n, as IEEE 1149.1 asks, and trst_n is released with tck stopped"
