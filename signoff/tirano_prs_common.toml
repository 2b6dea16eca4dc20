# The part that both grades' configurations share: macros, the enable
# checker, port drivers and scan budgets, inserted scan ports, structure and
# crossings. The grade's own file gives its limits, period, files and modes.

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
files = ["model/prs_model.sv", "tb/prs_graph_pkg.sv", "tb/tb_tirano_prs.sv", "tb/enable_checker.sv"]
timescale = "1ns/1ps"
plusargs = [
    "+test=workload",
    "+test=latency,result_rate",
    "+test=bist",
    "+test=bist_fault,bist_reselect +fault_fakeregfile_32x46",
    "+test=stacks128",
    "+test=stacks256",
    "+test=random +seed=1",
    "+test=random +seed=2",
    "+test=tables",
    "+test=resets,reset_cut",
    "+test=bist_traffic,bist_stopped",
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
# Stitching ends the chain on this register (scan_tail in the flow settings),
# and make scan-tail checks the stitching record against this entry.
[[crossing]]
scheme = "static"
from = ["u_apb_regs.trans_low[4]"]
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
from = ["trst_n"]
reason = "TAP flops are cleared directly by trst_n, as IEEE 1149.1 asks, and trst_n is released with tck stopped"
