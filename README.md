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

![placed cells by unit and the macros, layout of run out2](runs/layout.png)

Macros are drawn in a darker shade of their unit's colour. Registers carry
their unit in their names; the other cells are given the unit of the
registers they feed, so the colours of the logic are an estimate from the
wiring. Drop maps of the same run: `runs/ir_vdd.png`, `runs/ir_vss.png`.

**Release 1.0.** Signed off. `make signoff` from a clean checkout of commit
`f12396a` with an empty build folder rebuilt the level to GDS, and its whole
sign-off run `out2` printed SIGNOFF PASS (28 checks passed, the rest not
applicable), with every own check passing: four-state reset, scan shift
through all 16 chains, clock insertion and skew, floorplan and scan targets,
and the checkerboard IR reading. The release run `rel1` on the same build
(`signoff run signoff/tirano_prs.toml --release`) also printed SIGNOFF PASS
(29 checks, the record among them; mutants 27 of 30 by the main bench, as a
release counts them). Nothing stands in `signoff/pending`. The hand-off views and reports (`make handoff`) come from
the same build; `doc/integration.rst` lists them.

Targets
-------

Figures come from the whole sign-off run `out2`, made by `make signoff` from
a clean checkout of commit `f12396a` with an empty build folder (RTL frozen
at `0ccebe4`), unless a row names another source. Its main figures are
recorded in `runs/signoff.csv`; the run record is `runs/r10_release.rst`.

| target | limit | measured | source |
|---|---|---|---|
| function, every bench run on RTL and both netlists | pass | 12 of 12 runs pass; gate simulation 24 of 24 | `bench`, `gatesim` |
| one pass per cycle (workload) | >= 1000 passes per kcycle | 1000.0 | `goals` |
| 400G of 64-byte packets | >= 595 Mpps | 595.5 | `goals` |
| result latency | <= 20 cycles | 18 | `goals` |
| re-entry latency | <= 6 cycles | 4 | `goals` |
| BIST time | <= 20,000 cycles | 869 (TAP polling included) | `goals` |
| clock 943 ps, every mode, SS, TT and FF, 5% OCV | slack >= 0 | setup +16.7 ps (SS), hold +6.5 ps (FF); met in func, shift, capture, bist | `slack` |
| uncertainty 28 ps setup, 8 ps hold; port budgets | as specified | met; port skew 26.0 ps | `sdc`, `clocks` |
| clk insertion, func and capture | <= 350 ps | 302.1 ps at SS, 207.3 ps at FF | `make clocks-final` |
| clk skew, macros included | <= 80 ps | 66.6 ps at SS, 63.9 ps at FF | `make clocks-final` |
| SLVT share of cells | <= 35% | 6.3% | `make targets-final` |
| static IR drop per rail at the workload's power | <= 2.4% | VDD 1.02% (7.17 mV), VSS 1.88% (13.1 mV), macros as the command counts them (91.4 mW) | `ir` |
| IR drop, both rails on one 50 um checkerboard | shown | VDD 1.38% (9.66 mV), VSS 1.84% (12.9 mV), same count | `make signoff-checkerboard` |
| outline | 3:2, die 33,700 to 33,850 um2 | 150.120 x 225.180 um, 33,804 um2 | `goals` |
| scan chains | 16, lengths within one flop | 1101 to 1102 flops | `make targets-final` |
| scan element spacing | <= 50 um | 23.7 um | `make targets-final` |
| scan shift through every chain, final netlist | pass | pass | `make scan-shift` |
| memory BIST through the TAP on every macro | pass | pass; a planted fault is reported on its macros only | `bench` |
| no control output unknown after reset | pass | pass | `make four-state` |
| coverage | >= 90% lines and branches | 98.4% lines, 94.6% branches | `coverage` |
| mutants | >= 85% and 70% (control) | 100% and 95% with the enable checker; 90% and 95% by the main bench, which binds at a release | `mutants` |
| equivalence, netlist to RTL | pass | pass (scan_en at 0) | `equiv`, `rtl` |
| DRC, LVS, routing, placement | clean | clean, 0 router violations | `drc`, `lvs`, `routing`, `placement` |
| cells | about 61,000 planned (specification, size) | 60,934 after synthesis; 84,497 placed, with the clock tree, hold buffers and repair | `size` |

Outline: die 150.120 um by 225.180 um (33,804 um2, 3:2), core 145.800 um by
220.860 um, fixed at RTL freeze from 54% starting utilization. The sign-off
command reports the core as the row area east of the header macro column
(111.5 um wide), since the rows in the two corners beside that column were
cut.

What is open
------------

- Setup margin at SS is +16.7 ps, from `u_header_buffer.zero_entry_q`, which
  selects the first beat for line 0 and fans out to the write data of all
  four header macros; hold margin at FF is +6.5 ps on APB inputs. Both are met
  in every mode at every corner. The run record r10 says what would be tried
  next.
- One mutant of thirty survives, the core reset of the written half-line bits
  in the ingress, which the slot's claim clears as well; `doc/verification.rst`
  gives the argument. The enable checker that catches the three enable
  mutants is an extra bench, which counts outside a release only, so the
  release's figure is the main bench's 90% and 95%.
- The drop figures rest on the kit's placeholder macro views plus the
  specification's macro power (91.4 mW of macros), as the sign-off command
  counts them; with the specification's count alone the same grid reads
  3.8 and 3.2 mV in the grid study (r08, an estimate, not a sign-off figure).
- The flow's own timing reports in the hand-off use its own extraction and
  read setup 11 ps lower than sign-off at SS (+5.3 against +16.7 ps).
- No ATPG pattern set is made here; `doc/test_modes.rst` says what the tester
  gets.

Building
--------

The project needs the sign-off command `signoff`, and tools for synthesis,
layout, simulation and equivalence that `tools/` names, with their versions
and the step each one runs. The ASAP7 kit and the OpenROAD flow's platform
files are read from `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one stage each; a stage runs again only when its inputs' content changes |
| `make signoff` | the layout to GDS, the whole sign-off run, then the own checks below; fails if any fails (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make four-state`, `make scan-shift` | the project's own simulation checks |
| `make clocks-final`, `make targets-final` | clock insertion and skew, floorplan and scan targets on the final layout |
| `make signoff-checkerboard` | power and IR drop under the checkerboard bump reading |
| `make handoff` | GDS, abstract LEF, Liberty at slow and fast, netlist, SPEF, SDC by mode, timing and IR reports, scan chain file, test modes note |
| `make picture`, `make ir-maps` | the layout picture and the drop maps |
| `bash .ci/run` | the test command: bench, coverage and mutants, `ci-flow`, early sign-off, four-state check |

Documents
---------

- `doc/specification.rst`: the design, with floorplan, power grid, clocking and budgets.
- `doc/interface.rst`: ports, registers and the outcome of every collision.
- `doc/integration.rst`: pins, clocks, port budgets, power, the hand-off views and reports.
- `doc/test_modes.rst`: test modes, TAP, scan chains, resets in test and memory BIST.
- `doc/verification.rst`: bench runs, coverage, mutants, own checks.
- `doc/design_review.rst`: the review findings and where each is covered.
- `runs/`: the run table and a record of each run that decided something.
