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

Release 2.0 (in progress)
-------------------------

**Not signed off yet.** Release 2.0 is the block's second speed grade,
1.2 GHz (833 ps), as a full new layout with the function of 1.2 on the same
outline and pin places. Its one layout is judged twice:
`signoff/tirano_prs_1200.toml` at 1.2 GHz and `signoff/tirano_prs.toml` at
the requirements' 1.06 GHz. The constraints take the core period from the
mode's variable `CORE_PERIOD` (833 or 943 ps); the flow is timed at 833 ps.

Main now holds the sources of 1.2 with the EVENTS and BACKPRESSURE changes
applied in place. The bench and its reference model are those of 1.2 and
stay unchanged while the design is pushed to the grade.

Releases 1.0 to 1.2 are rebuilt from the commit of release 1.2, `ac90856`:
`make release-1.2` exports that tree with `git archive` into the build folder,
runs its own `make signoff` there and compares its three final DEF hashes
with the release record's (`b85d5270eabe`, `33938a25370c`, `6cd873f8468d`).
`make release-1.2-def` builds only the 1.2 layout, which the grade's
pin-place check starts from. The ECO scripts and the 1.x sign-off
configurations stay in that tree.

The sections on 1.2, 1.1 and 1.0 below describe those releases as built from
`ac90856`; file names in them refer to that tree.

![placed cells by unit, spare cells and the macros, release 1.2 layout of run eco2](runs/layout.png)

The picture is drawn from the final DEF of 1.2 (hash `6cd873f8468d`). Macros are drawn in a darker shade of their unit's colour, and the 33
spare-cell clusters in magenta. Registers carry their unit in their names;
the other cells are given the unit of the registers they feed, so the
colours of the logic are an estimate from the wiring. Drop maps of release
1.2 at SS, 0.63 V (run eco2): `runs/ir_vdd.png`, `runs/ir_vss.png`.

Release 1.2
-----------

**Signed off.** `make signoff SIGNOFF_FLAGS="--record -j 8"` in a clean
clone of commit `2792044`, with an empty build folder, rebuilt 1.0 and 1.1
to GDS (final DEF hashes `b85d5270eabe` and `33938a25370c`, as at r11), made
the metal-only ECO of 1.2 on the 1.1 database (`6cd873f8468d`) and signed it
off: run `eco2` printed SIGNOFF PASS with 29 checks, the frozen check with
base layers kept among them, and every own check passed. The release run `rel12` on the same
build (`signoff run signoff/tirano_prs_eco2.toml --release`, its own `--out`)
printed SIGNOFF PASS, 30 checks with the record; mutants 27 of 30 and 19 of
20 by the main bench, as a release counts them. Nothing
stands in `signoff/pending`. `make handoff` built the 1.2 hand-off from the
same build, fast-forwarded to commit `ac76158` (hand-off scripts and notes
only, so no stage ran again), and its timing reports agree with eco2 within
1 ps in all 16 figures; `doc/integration.rst` lists what changed from 1.1.
CI (`bash .ci/run`) passed from fresh clones with an empty HOME, 6 of 6
steps: `c934307` in 15.5 minutes and `ff0a113` in 13.9 minutes.

Release 1.2 adds one change request to the routed 1.1 layout, in metal alone:

- **BACKPRESSURE** (EVENTS bit 3): set in a core cycle in which the ingress
  refuses an offered beat (`in_valid` 1, `in_ready` 0) while the core was
  started and BIST not selected in the cycle before; read and cleared like
  bits 0 to 2 (`doc/interface.rst`).
- **Spare cells only**: 21 spares of clusters 24, 25, 21, 16, 7 and 2, the
  two registers among them. No cell is added, removed, moved or resized,
  fill included; 53 nets are rerouted on M2 to M7, and M1, M8 and M9 keep
  their shapes (`doc/specification.rst`, "Release 1.2 by a metal-only ECO").
- **Bench**: eight BACKPRESSURE checks, among them the read cut by `presetn`
  before the core took it and EVENTS among back-to-back transfers, which
  1.1 lacked; eleven wrong RTL copies were each seen to fail
  (`doc/verification.rst`).
- **Drop maps** at SS on the 1.2 layout, and DRC under ten more window draws, with the windows that each drew placed on the die (r12).

The RTL, model and bench change is `eco/backpressure.patch`, applied after
`eco/events.patch` to a copy in the build folder; the layout change is
`eco/eco2.tcl` on the 1.1 database; `signoff/tirano_prs_eco2.toml` signs it
off with the locked limits of its own. The 1.0 and 1.1 sources, scripts and
configurations are unchanged.

### Targets of release 1.2

Figures come from the whole sign-off run `eco2` of commit `2792044`, made as
above, unless a row names another source. Its main figures are recorded in
`runs/signoff.csv`; the run record is `runs/r12_release_1_2.rst`.

| target | limit | measured | source |
|---|---|---|---|
| function, every bench run on RTL and both netlists | pass | 12 of 12 runs pass on the twice-patched RTL, BACKPRESSURE checked against the model; gate simulation 24 of 24 | `bench`, `gatesim` |
| one pass per cycle (workload) | >= 1000 passes per kcycle | 1000.0 | `goals` |
| 400G of 64-byte packets | >= 595 Mpps | 595.5 | `goals` |
| result latency | <= 20 cycles | 18 | `goals` |
| re-entry latency | <= 6 cycles | 4 | `goals` |
| BIST time | <= 20,000 cycles | 869 (TAP polling included) | `goals` |
| clock 943 ps, every mode, SS, TT and FF, 5% OCV | slack >= 0 | setup +16.7 ps (SS), hold +6.9 ps (FF); met in func, shift, capture, bist | `slack` |
| ECO margins against 1.1 | within 2 ps, or the path named | within 2 ps but two port paths near the ingress: `in_valid` to `u_ingress.ready_q` setup -10.5 ps at TT (+190.8 ps left) and `rst_n` to `in_ready` -7.0 ps at SS (+81.5 ps left), named in r12 | eco1 and eco2 |
| no cell added, removed, moved or resized | 0 each (goals) | 0 each; 53 nets rerouted | `frozen`, `goals` |
| frozen against 1.1 | ports, base layers, pins, pin order, outline, M1, V7 to V9, M8, M9 kept | 0 changes each; 44 nets with new V1 vias on M1 pins listed under `except`, with the merged M1 mask unchanged | `frozen`, `make eco2-masks` |
| uncertainty 28 ps setup, 8 ps hold; port budgets | as specified | met; port skew 26.0 ps; both new flops inside the port-register window | `sdc`, `clocks`, ECO log |
| clk insertion, func and capture | <= 350 ps | 302.2 ps at SS, 207.3 ps at FF | `make eco2-clocks-final` |
| clk skew, macros included | <= 80 ps | 66.6 ps at SS, 63.2 ps at FF | `make eco2-clocks-final` |
| SLVT share of cells | <= 35% | 6.2% (spares counted) | `make eco2-targets-final` |
| static IR drop per rail at SS, workload's power | <= 2.4% (aim 2.1%) | VDD 1.26% (7.95 mV), VSS 2.30% (14.5 mV); 109.7 mW with 91.4 mW of macros as the command counts them | `ir`, `power` |
| IR drop, both rails on one 50 um checkerboard, SS | shown | VDD 1.69% (10.6 mV), VSS 2.25% (14.1 mV) | `make eco2-signoff-checkerboard` |
| outline | 3:2, die 33,700 to 33,850 um2 | 150.120 x 225.180 um, 33,804 um2 | `goals` |
| scan chains | 16, lengths within one flop | 1101 to 1102 flops; the two flops on chains 4 and 5 | `make eco2-targets-final` |
| scan element spacing | <= 50 um | 23.7 um | `make eco2-targets-final` |
| scan shift through every chain, 1.2 netlist | pass | pass | `make eco2-scan-shift` |
| memory BIST through the TAP on every macro | pass | pass; a planted fault is reported on its macros only | `bench` |
| no control output unknown after reset | pass | pass, 1.0, 1.1 and 1.2 RTL | `make four-state`, `eco-four-state`, `eco2-four-state` |
| coverage | >= 90% lines and branches | 98.4% lines, 94.9% branches | `coverage` |
| mutants | >= 85% and 70% (control) | 100% and 95% with the enable checker; 90% and 95% by the main bench, which binds at a release | `mutants` |
| equivalence, 1.2 netlist to the twice-patched RTL and its synthesis | pass | pass (scan_en at 0), the spare flops matched to `started` and `events[3]` | `equiv`, `rtl` |
| DRC, LVS, routing, placement | clean | clean, 0 router violations; DRC also clean under ten more window draws (seeds 5 to 14) | `drc`, `lvs`, `routing`, `placement` |
| cells | about 61,000 planned (specification, size) | 60,808 after synthesis of the twice-patched RTL; 85,322 placed, as at 1.1 | `size` |

### What is open

- Drop on VSS at SS is 2.30%, within the 2.4% limit but over the
  specification's 2.1% aim, at the result store on the east edge. A metal
  change cannot add straps without cutting routed wires; the specification
  names the stronger grid for the next full layout.
- Setup margin at SS is +16.7 ps, from `u_header_buffer.zero_entry_q`'s
  fanout to the four header macros' write data, as at 1.0.
- The TAP inputs have +6.9 ps of hold at FF and were not buffered; the
  integration notes ask the top to launch `tdi` and `tms` from the falling
  edge of `tck`.
- One mutant of thirty survives the main bench (the core reset of the
  written half-line bits), as at 1.0. The enable checker counts outside a
  release only.
- The bench cannot see STOP or BIST inside the block, so refusals at the
  edges of a start, a stop write or a BIST selection may set BACKPRESSURE or
  not; `doc/verification.rst` lists these weak points.
- The frozen check counts the V1 vias of the 44 nets that gained or lost a
  spare pin as M1 changes; they are listed under `except` with the reason,
  and the merged M1 mask of the GDS is unchanged.
- DRC is sampled: 74 of the die's 368 windows a run. The drc folder names
  windows only by draw order; their places, recovered from the clips, show
  258 windows drawn on the 1.2 layout and 268 with r11's seeds. The 100
  never drawn are mostly over the macros and at the die's edges, and 3 lie
  in the standard-cell area (r12).
- The ECO moved two port paths by more than 2 ps against 1.1 (`in_valid`
  setup and hold, `rst_n` to `in_ready`); the margins left and the cause are
  in r12, and the new Liberty arcs of `in_valid` in `doc/integration.rst`.
- The drop figures rest on the kit's placeholder macro views plus the
  specification's macro power, as the sign-off command counts them.
- No ATPG pattern set is made here; `doc/test_modes.rst` says what the tester
  gets.

Release 1.1
-----------

Release 1.1 is commit `30bbcbe` : EVENTS bits 0 to 2 and 33
spare-cell clusters added by ECO to the routed 1.0 layout. Its layout is
rebuilt bit for bit by this checkout (final DEF hash `33938a25370c`). At
r11 it was signed off in a clean clone of `778403f` (run `eco1`, SIGNOFF
PASS, 29 checks; release run `rel11`, 30 checks): setup +16.7 ps (SS), hold
+6.9 ps (FF), port skew 26.0 ps, power 109.8 mW at SS, drop 1.26% on VDD and
2.30% on VSS. `make signoff-1.1` rebuilds and signs off 1.1 alone, and
`make handoff` with the 1.1 variables of `doc/integration.rst` hands it off.

Release 1.0
-----------

Release 1.0 is commit `f12396a` ; its layout is rebuilt
bit for bit by this checkout (final DEF hash `b85d5270eabe`). Under the
corrected limits, with power and drop at SS, the `make signoff` of r11 signed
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
| `make eco-src`, `eco-synth`, `eco` | the 1.1 sources, their synthesis, and the 1.1 ECO on the 1.0 database to GDS |
| `make eco2-src`, `eco2-synth`, `eco2` | the 1.2 sources, their synthesis, and the metal-only ECO on the 1.1 database to GDS |
| `make signoff` | 1.0 and 1.1 to GDS, then 1.2 to GDS with its whole sign-off run and own checks, and the three final DEF hashes; fails if any check fails (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make signoff-1.0`, `make signoff-1.1` | an earlier release alone, with its own run and checks |
| `make four-state`, `make scan-shift` and their `eco-` and `eco2-` twins | the project's own simulation checks |
| `make clocks-final`, `make targets-final` and their `eco-` and `eco2-` twins | clock insertion and skew, floorplan and scan targets on the final layout |
| `make eco2-masks` | the merged M1, V7, M8, V8 and M9 shapes of the 1.1 and 1.2 GDS, which must not differ |
| `make signoff-checkerboard`, `eco-signoff-checkerboard`, `eco2-signoff-checkerboard` | power and IR drop under the checkerboard bump reading |
| `make handoff` | the 1.2 hand-off: GDS, abstract LEF, Liberty at slow and fast, netlist, sign-off SPEF per corner, SDC by mode, timing reports checked against sign-off, IR reports, scan chain file, test modes note |
| `make eco2-picture`, `eco2-ir-maps`, `eco-picture`, `picture`, `ir-maps` | the layout pictures of 1.2, 1.1 and 1.0, and the drop maps of 1.2 and 1.0 at SS |
| `bash .ci/run` | the test command: lock and design of 1.0; bench, coverage and mutants on the 1.2 sources; `ci-flow`; early sign-off; four-state checks of all three RTL versions |

Documents
---------

- `doc/specification.rst`: the design, with floorplan, power grid, clocking, budgets and the ECOs of releases 1.1 and 1.2.
- `doc/interface.rst`: ports, registers and the outcome of every collision.
- `doc/integration.rst`: pins, clocks, port budgets, power, the hand-off views and reports, changes in 1.1 and 1.2.
- `doc/test_modes.rst`: test modes, TAP, scan chains, resets in test and memory BIST.
- `doc/verification.rst`: bench runs, EVENTS and BACKPRESSURE checks, coverage, mutants, own checks.
- `doc/design_review.rst`: the review findings and where each is covered.
- `runs/`: the run table and a record of each run that decided something.
