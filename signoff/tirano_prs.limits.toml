kind = "block"
kit = "asap7"
cells = 104000                 # ceiling: twice the planned 52,000 cells

[limits]
ir_drop_pct = 2.4              # 3% per rail at 1.25 times the workload's power

[power]
mode = "func"
corner = "SS"                  # the targets are stated at SS, 0.63 V, 100 C
from_ns = "power_from_ns"      # the full-rate workload: saturated traffic from the
to_ns = "power_to_ns"          # accept of packet 200 to that of packet 1200
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeregfile_32x46 = 0.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "bist"]
period_ns = 0.943              # 1.06 GHz

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz

[[timing.clock]]
name = ["pclk"]
modes = ["func", "capture", "bist"]
period_ns = 5.0

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "bist"]
period_ns = 20.0

[[timing.clock]]
name = ["*"]
modes = ["func", "shift", "capture", "bist"]
uncertainty_ns = [0.008, 0.028]

# PORT BUDGETS
[[timing.port]]
name = ["in_*"]                # packet buffer a block away, west
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

[[timing.port]]
name = ["res_*"]               # match-action stage abuts, east
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 50.0]        # half the APB period
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 50.0]        # half the TCK period
output_pct = [0.0, 50.0]

# THROUGHPUT, LATENCY AND BIST, from the bench's FIGURE lines
[[goal]]
figure = "bench_passes_per_kcycle"
min = 1000                     # one pass per cycle, saturated workload

[[goal]]
figure = "bench_packet_mpps"
min = 595                      # 400G of 64-byte packets at 1.78 passes each

[[goal]]
figure = "bench_result_latency_cycles"
max = 20

[[goal]]
figure = "bench_reentry_latency_cycles"
max = 6

[[goal]]
figure = "bench_bist_cycles"
max = 20000

# OUTLINE, fixed at RTL freeze by the 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 33700                    # 150.7 x 224.1 um at freeze, 3:2 within a row
max = 33850
