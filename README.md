Tirano-PRS
==========

Tirano-PRS is the deep header parser of one 400G port of a carrier switch.
It takes the first 256 bytes of each packet on a 512-bit stream, walks a
programmable parse graph (a state table and a 32-entry ternary transition
table, written over APB) in passes of four parse steps over a realigned
64-byte window, and sends a 256-bit parse result of 16 layer records with the
packet's tag. The block is one flat hardened level, `tirano_prs`, in ASAP7 at
1.06 GHz, with 13 SRAM macros, full scan, March C- memory BIST and an
IEEE 1149.1 TAP.

![layout of run full2](runs/layout.png)

**Status: not signed off.** In the whole sign-off run `full2` (recorded in
`runs/signoff.csv`) every check passes except the static IR drop, which
stays open in `signoff/pending` with a `tool:` reason. That run's only other
failure was the pending row for the record it wrote, now removed. The sign-off command adds the
required macro power to the kit views' own placeholder power, so it counts
91.4 mW of macros where the requirements count 26.7 mW; with the macro views
stripped of their own power the same check reads 0.93% and 1.18% against
2.4% (run r05). RTL is frozen at commit `0ccebe4`.

Targets
-------

Figures come from the whole sign-off run `full2` (RTL `0ccebe4`, flow
`216f9d0`, run with the configuration of the commit that records it) unless a
row names another run; `full1` on the same layout gave the same figures.
Runs are recorded in `runs/`.

| target | limit | measured | source |
|---|---|---|---|
| function, every bench run on RTL and both netlists | pass | 12 of 12 runs pass; gate simulation 24 of 24 | full2 `bench`, `gatesim` |
| one pass per cycle (workload) | >= 1000 passes per kcycle | 1000.0 | full2 `goals` |
| 400G of 64-byte packets | >= 595 Mpps | 595.5 | full2 `goals` |
| result latency | <= 20 cycles | 18 | full2 `goals` |
| re-entry latency | <= 6 cycles | 4 | full2 `goals` |
| BIST time | <= 20,000 cycles | 869 (TAP polling included) | full2 `goals` |
| placed timing of the trial netlist, SS, 5% OCV | WNS >= -47 ps | +33.6 ps, TNS 0 (ideal clocks) | r01 |
| clock 943 ps, every mode, SS and FF, 5% OCV | slack >= 0 | setup +5.2 ps, hold +6.2 ps; met in func, shift, capture, bist | full2 `slack` |
| uncertainty 28 ps setup, 8 ps hold; port budgets | as specified | met | full2 `sdc` |
| clk insertion, func and capture | <= 350 ps | 316 ps at SS, 183 ps at FF | `make clocks-final`, r03 |
| clk skew, macros included | <= 80 ps | 64 ps at SS, 36 ps at FF | `make clocks-final`, r03 |
| SLVT share of cells | <= 35% | 5.7% | `make targets-final`, r03 |
| static IR drop per rail at the workload's power | <= 2.4% | VDD 3.64%, VSS 4.57% as the command counts macros; 0.93% and 1.18% with the required macro power | full2 `ir` (open, `tool:`), r05 |
| IR drop, both rails on one 50 um checkerboard | shown | 1.83% and 1.12% with the required macro power | r05 |
| scan chains | 16, lengths within one flop | 1101 to 1102 flops | `make targets-final` |
| scan element spacing | <= 50 um | 47.9 um | `make targets-final` |
| scan shift through every chain, final netlist | pass | pass, 3,210 bits over 16 chains | `make scan-shift` |
| memory BIST through the TAP on every macro | pass | pass; planted fault reported on its macros only | full2 `bench` |
| no control output unknown after reset | pass | pass | `make four-state` |
| coverage | >= 90% lines and branches | 98.4% lines, 94.6% branches | full2 `coverage` |
| mutants | >= 85% and 70% (control) | 86.7% and 90% | full2 `mutants` |
| equivalence, netlist to RTL | pass | pass (scan_en at 0) | full2 `equiv`, `rtl` |
| DRC, LVS, routing, placement | clean | clean, 0 router violations | full2 |
| starting utilization | 54% | 53.9% at floorplan, 64.4% final | r03 |
| cells | about 52,000 | 60,934 after synthesis | full2 `size` |

Outline at RTL freeze (54% starting utilization): die 150.714 um wide and
224.100 um tall (33,775 um2), core 146.394 um by 219.780 um.

What is open
------------

- Static IR drop as the sign-off command counts it: VDD 3.64% and VSS 4.57%
  against 2.4%, worst at the result-store macros on the east edge. Most of
  it is the macros' placeholder Liberty power that the command adds to the
  required figures (r04, r05). A stronger grid below the bump straps is
  next work.
- The cell count is 17% over the plan's 52,000, mostly from the two held
  first beats and the four-entry write queues that one pass per cycle on
  multi-beat traffic needed (run r02).
- Four mutant survivors of thirty and two of twenty in control logic are
  listed in `doc/verification.rst` with what is known of each.
- Setup slack at SS is +5.2 ps after routing, so the margin is thin.

Building
--------

The project needs the sign-off command `signoff`, and tools for synthesis,
layout, simulation and equivalence that `tools/` names, with their versions
and the step each one runs. The ASAP7 kit and the OpenROAD flow's platform
files are read from `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one stage each; a stage runs again only when its inputs' content changes |
| `make handoff` | GDS, abstract LEF, Liberty at slow and fast, netlist, SPEF, SDC |
| `make ci-flow` | flow through placement with constraint, equivalence and floorplan checks |
| `make four-state`, `make scan-shift` | the project's own simulation checks |
| `make signoff` | the whole sign-off run |
| `bash .ci/run` | the test command: bench and mutants, `ci-flow`, early sign-off, four-state check |

Documents
---------

- `doc/specification.rst`: the design, with floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers and the outcome of every collision.
- `doc/integration.rst`: pins, clocks, port budgets, power, views, test modes.
- `doc/verification.rst`: bench runs, coverage, mutants, own checks.
- `doc/design_review.rst`: the review findings and where each is covered.
- `runs/`: the run table and a record of each run that decided something.
