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

![placed cells by unit, spare cells and the macros, release 1.1 layout of run eco1](runs/layout.png)

Macros are drawn in a darker shade of their unit's colour, and the 33
spare-cell clusters in magenta. Registers carry their unit in their names;
the other cells are given the unit of the registers they feed, so the
colours of the logic are an estimate from the wiring. Drop maps of release
1.0 (run out2, typical corner): `runs/ir_vdd.png`, `runs/ir_vss.png`.

Release 1.1
-----------

**Signed off.** `make signoff SIGNOFF_FLAGS="--record -j 8"` in a clean
clone of commit `778403f`, with an empty build folder, rebuilt 1.0 to GDS
and signed it off (run `out3`, SIGNOFF PASS, 28 checks), then made the ECO on
that database and signed it off (run `eco1`, SIGNOFF PASS, 29 checks, the
frozen check among them), with every own check of both passing. The release
run `rel11` on the same build (`signoff run signoff/tirano_prs_eco.toml
--release`) printed SIGNOFF PASS, 30 checks with the record; mutants 27 of 30
and 19 of 20 by the main bench, as a release counts them. Nothing stands in
`signoff/pending`. `make handoff` built the 1.1 hand-off from the same build;
`doc/integration.rst` lists it and what changed from 1.0.

Release 1.1 is release 1.0 with one change request made as an ECO on the
routed 1.0 database, and with the findings of the 1.0 review closed:

- **EVENTS** (APB 0x00C, read only): sticky MISS, LAYER_LIMIT and
  WINDOW_ERROR bits, set when a result with that end reason is taken at the
  result port and cleared by the read that returns them; a set in the read's
  own core cycle stays for the next read (`doc/interface.rst`).
- **Spare cells**: 33 clusters on a 27 um grid, 759 cells (inverters,
  buffers, NAND2, NOR2, AOI21, OAI21, XOR2, AO22, one scan flop each), inputs
  tied, off the scan chains (`doc/specification.rst`, "Release 1.1 by ECO").
- **APB hold**: a delay buffer after the port buffer of each APB input that
  had under 12 ps of hold at FF (15 inputs).
- **Power and drop at SS**, 0.63 V and 100 C, as the corrected limits state.
- **Hand-off** views and timing reports made from sign-off's own parasitics,
  with a check that they agree with sign-off's timing.

The 1.0 RTL, layout scripts, constraints and sign-off configuration are
unchanged; only the picture and hand-off scripts gained features, which do
not touch the layout. The RTL, model and bench change is `eco/events.patch`, which make
applies to a copy in the build folder; the layout change is `eco/eco.tcl` on
the 1.0 database; the ECO is signed off by `signoff/tirano_prs_eco.toml`,
whose limits equal the block's. `make` still rebuilds 1.0, and
`make signoff` signs off 1.0 and then the ECO.

### Targets of release 1.1

Figures come from the whole sign-off run `eco1` of the ECO, made by
`make signoff SIGNOFF_FLAGS="--record -j 8"` in a clean clone of commit
`778403f` with an empty build folder, unless a row names another source. Its
main figures are recorded in `runs/signoff.csv`; the run record is
`runs/r11_release_1_1.rst`.

| target | limit | measured | source |
|---|---|---|---|
| function, every bench run on RTL and both netlists | pass | 12 of 12 runs pass on the patched RTL, EVENTS checked against the model; gate simulation 24 of 24 | `bench`, `gatesim` |
| one pass per cycle (workload) | >= 1000 passes per kcycle | 1000.0 | `goals` |
| 400G of 64-byte packets | >= 595 Mpps | 595.5 | `goals` |
| result latency | <= 20 cycles | 18 | `goals` |
| re-entry latency | <= 6 cycles | 4 | `goals` |
| BIST time | <= 20,000 cycles | 869 (TAP polling included) | `goals` |
| clock 943 ps, every mode, SS, TT and FF, 5% OCV | slack >= 0 | setup +16.7 ps (SS), hold +6.9 ps (FF); met in func, shift, capture, bist | `slack` |
| ECO margins against 1.0 | within 2 ps, or the path named | within 2 ps in every mode and corner but shift setup (-9.6 ps at SS of +4.28 ns), path named in r11 | out3 and eco1 |
| uncertainty 28 ps setup, 8 ps hold; port budgets | as specified | met; port skew 26.0 ps | `sdc`, `clocks` |
| clk insertion, func and capture | <= 350 ps | 302.2 ps at SS, 207.3 ps at FF | `make eco-clocks-final` |
| clk skew, macros included | <= 80 ps | 66.6 ps at SS, 63.5 ps at FF | `make eco-clocks-final` |
| SLVT share of cells | <= 35% | 6.2% (spares counted) | `make eco-targets-final` |
| static IR drop per rail at SS, workload's power | <= 2.4% (aim 2.1%) | VDD 1.26% (7.95 mV), VSS 2.30% (14.5 mV); 109.8 mW with 91.4 mW of macros as the command counts them | `ir`, `power` |
| IR drop, both rails on one 50 um checkerboard, SS | shown | VDD 1.69% (10.6 mV), VSS 2.25% (14.2 mV) | `make eco-signoff-checkerboard` |
| frozen against 1.0 | no 1.0 cell moved or removed; ports, pins, pin order, outline kept | 0 changes each; 825 cells added, 0 removed, resized or moved, 386 nets rerouted | `frozen` |
| outline | 3:2, die 33,700 to 33,850 um2 | 150.120 x 225.180 um, 33,804 um2 | `goals` |
| scan chains | 16, lengths within one flop | 1101 to 1102 flops; the three flags on chains 1 to 3 | `make eco-targets-final` |
| scan element spacing | <= 50 um | 23.7 um | `make eco-targets-final` |
| scan shift through every chain, ECO netlist | pass | pass | `make eco-scan-shift` |
| memory BIST through the TAP on every macro | pass | pass; a planted fault is reported on its macros only | `bench` |
| no control output unknown after reset | pass | pass, 1.0 and patched RTL | `make four-state`, `make eco-four-state` |
| coverage | >= 90% lines and branches | 98.4% lines, 94.7% branches | `coverage` |
| mutants | >= 85% and 70% (control) | 100% and 95% with the enable checker; 90% and 95% by the main bench, which binds at a release | `mutants` |
| equivalence, ECO netlist to the patched RTL and its synthesis | pass | pass (scan_en at 0) | `equiv`, `rtl` |
| DRC, LVS, routing, placement | clean | clean, 0 router violations; DRC also clean under four more window draws | `drc`, `lvs`, `routing`, `placement` |
| cells | about 61,000 planned (specification, size) | 60,885 after synthesis of the patched RTL; 85,322 placed, 759 of them spares | `size` |

### What is open

- Drop on VSS at SS is 2.30%, within the 2.4% limit but over the
  specification's 2.1% aim, at the result store on the east edge. The ECO
  left the grid as it was, since new straps would cut routed wires; the
  specification names the stronger grid for the next full layout.
- Setup margin at SS is +16.7 ps, from `u_header_buffer.zero_entry_q`'s
  fanout to the four header macros' write data, as at 1.0.
- The TAP inputs have +6.9 ps of hold at FF and were not buffered; the
  integration notes ask the top to launch `tdi` and `tms` from the falling
  edge of `tck`. The APB inputs now have +12.8 ps at worst.
- One mutant of thirty survives the main bench (the core reset of the
  written half-line bits), as at 1.0, with the argument in
  `doc/verification.rst`. The enable checker counts outside a release only.
- In the hand-off, capture mode at FF reads setup a few ps more pessimistic
  than sign-off at an output, for the reason that
  `timing/against_signoff.rpt` states.
- The spare cells are placed and tied, not tried in a change.
- DRC is sampled: each run checks 74 of the die's 368 windows of 10 um,
  drawn by a seed. The release layout passed under five draws (run eco1's
  and seeds 1 to 4, r11), which overlap, so some windows were checked by
  none of them.
- The drop figures rest on the kit's placeholder macro views plus the
  specification's macro power, as the sign-off command counts them.
- No ATPG pattern set is made here; `doc/test_modes.rst` says what the tester
  gets.

Release 1.0
-----------

Release 1.0 is commit `f12396a` (tag `v1.0`); its layout is rebuilt
bit for bit by this checkout (final DEF hash `b85d5270eabe`). Under the
corrected limits, with power and drop at SS, the same `make signoff` signed
it off again before the ECO: run `out3` printed SIGNOFF PASS (28 checks) and
every own check passed. Its figures: setup +16.7 ps (SS), hold +6.5 ps (FF),
port skew 26.0 ps, power 109.8 mW at SS (91.4 mW macros), drop 1.26% on VDD
and 2.30% on VSS (1.69% and 2.25% under the checkerboard reading), 60,934
cells after synthesis and 84,497 placed, DRC and LVS clean. `make
signoff-1.0` rebuilds and signs off 1.0 alone; `doc/integration.rst` gives the
make line that hands it off.

Building
--------

The project needs the sign-off command `signoff`, and tools for synthesis,
layout, simulation and equivalence that `tools/` names, with their versions
and the step each one runs. The ASAP7 kit and the OpenROAD flow's platform
files are read from `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the 1.0 stages; a stage runs again only when its inputs' content changes |
| `make eco-src`, `eco-synth`, `eco` | the patched sources, their synthesis, and the ECO on the 1.0 database to GDS |
| `make signoff` | 1.0 and then the ECO, each to GDS with its whole sign-off run and own checks; fails if any fails (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make signoff-1.0`, `make eco-signoff` | one of the two |
| `make four-state`, `make scan-shift` and their `eco-` twins | the project's own simulation checks |
| `make clocks-final`, `make targets-final` and their `eco-` twins | clock insertion and skew, floorplan and scan targets on the final layout |
| `make signoff-checkerboard`, `make eco-signoff-checkerboard` | power and IR drop under the checkerboard bump reading |
| `make handoff` | the 1.1 hand-off: GDS, abstract LEF, Liberty at slow and fast, netlist, sign-off SPEF per corner, SDC by mode, timing reports checked against sign-off, IR reports, scan chain file, test modes note |
| `make eco-picture`, `make picture`, `make ir-maps` | the layout pictures and the drop maps |
| `bash .ci/run` | the test command: lock and design of 1.0; bench, coverage and mutants on the patched sources; `ci-flow`; early sign-off; four-state checks |

Documents
---------

- `doc/specification.rst`: the design, with floorplan, power grid, clocking, budgets and the release 1.1 ECO.
- `doc/interface.rst`: ports, registers and the outcome of every collision.
- `doc/integration.rst`: pins, clocks, port budgets, power, the hand-off views and reports, changes in 1.1.
- `doc/test_modes.rst`: test modes, TAP, scan chains, resets in test and memory BIST.
- `doc/verification.rst`: bench runs, EVENTS checks, coverage, mutants, own checks.
- `doc/design_review.rst`: the review findings and where each is covered.
- `runs/`: the run table and a record of each run that decided something.
