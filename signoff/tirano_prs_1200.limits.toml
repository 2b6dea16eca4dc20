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
macro_mw.fakeram7_64x256 = 4.53     # 4, 1.5 and 0.8 mW at 1.06 GHz, scaled by 1.2/1.06
macro_mw.fakeregfile_64x64 = 1.70
macro_mw.fakeregfile_32x46 = 0.91

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "bist"]
period_ns = 0.833              # 1.2 GHz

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

# PORT BUDGETS, in ps as at 1.06 GHz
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
min = 595                      # the bench counts at 1.06 GHz, so a lower bound here

[[goal]]
figure = "bench_result_latency_cycles"
max = 20

[[goal]]
figure = "bench_reentry_latency_cycles"
max = 6

[[goal]]
figure = "bench_bist_cycles"
max = 20000

# OUTLINE, the die of the 1.06 GHz grade
[[goal]]
figure = "die_area_um2"
min = 33700
max = 33850
