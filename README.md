Tirano-PRS
==========

Tirano-PRS is the deep header parser of one 400G port of a carrier switch.
It takes the first 256 bytes of each packet on a 512-bit stream, walks a
programmable parse graph (a state table and a 32-entry ternary transition
table, written over APB) in passes of four parse steps over a realigned
64-byte window, and sends a 256-bit parse result of 16 layer records with the
packet's tag. The block is one flat hardened level, `tirano_prs`, in ASAP7, with 13 SRAM
macros, full scan, March C- memory BIST and an IEEE 1149.1 TAP. Release 2.0
is signed off at two grades on one layout: 1.2 GHz (833 ps) and the
requirements' 1.06 GHz (943 ps).

Release 2.0
-----------

**Signed off at both grades.** `make -j2 signoff SIGNOFF_FLAGS="--record
-j 14"` from a clean clone of `b5a633b` (the whole runs were restarted in a
clone of `afe53cd` on the same build, r17) rebuilt releases 1.0 to 1.2 from
`ac90856` with r12's three DEF hashes, built the 2.0 layout to GDS (final
DEF hash `1e994536bc95`) and signed it off twice: run `tirano_prs_1200`
at 833 ps printed SIGNOFF PASS with 29 checks, the frozen check against the
1.2 DEF among them, and run `tirano_prs` at the requirements' 943 ps printed
SIGNOFF PASS with 28 checks. Every own check passed (four-state, scan shift,
clocks, targets and spares, the checkerboard reading at 833 ps). The release run `rel20` on the same build (`signoff run signoff/tirano_prs_1200.toml --release`, its own `--out`) printed SIGNOFF PASS with 30 checks, the record check among them.
`runs/signoff.csv` holds both runs' figures. Nothing stands in
`signoff/pending`, and `tb/pending` holds only the locked row `*`.
`make handoff` in the same clone built the 2.0 hand-off with views and timing reports for each grade. At 833 ps they agree with run `tirano_prs_1200` within 1 ps in all 16 figures. At 943 ps 13 of 16 agree, and the fast corner's output setup in three modes is 16.7 ps lower in the hand-off, which takes the reference register's early arrival as the capture edge (the pessimistic side, as `doc/integration.rst` explains). CI (`bash .ci/run`) passed 5 of 5 steps from a fresh clone
of `afe53cd` with an empty HOME (53 minutes on a shared machine, r17).

Release 2.0 is the block's second speed grade, a full new layout with the
function of 1.2 on the same outline and pin places, so that the chip's
floorplan takes either grade:

- **Speed changes in the RTL** (r14): one register copy of each header
  write-data select per macro, the pass loop's state match a cycle early and
  its field extraction by row and column, prepared values for `in_ready` and
  BACKPRESSURE selected by `in_valid` through one gate, and `in_ready` and
  `res_valid` forced from the `rst_n` pin through one gate each. No cycle is
  added: results leave after 18 cycles and re-entries reach step 1 after 4,
  as at 1.2.
- **Constraints** take the core period from the mode variable `CORE_PERIOD`
  (833 ps in `signoff/tirano_prs_1200.toml`, 943 ps in
  `signoff/tirano_prs.toml`). Test mode's case value is now set on the true
  polarity of its flop's inverted output. Up to 1.2 it was inverted in
  every mode, which only added timed paths (r16).
- **Power grid** (r15): two of every three M8 straps on VSS, and 0.408 um M5
  straps over the result store. Run `tirano_prs_1200` reads VDD 1.63% and
  VSS 2.10% at 123.9 mW, within the 2.2% aim, and 2.28% and 2.06% under the
  checkerboard reading.
- **Pins** come from the 1.2 layout, and the grade's sign-off holds ports,
  pins, pin order and outline to the 1.2 DEF. The 33 spare clusters of 1.1
  are placed by the flow from the start.
- **Hold** of the APB and TAP inputs is repaired to 12 ps by the flow,
  `tdi` and `tms` included (+15.1 ps and +18.9 ps at FF, against +6.9 ps
  for `tdi` at 1.2).

![placed cells by unit, spare cells and the macros, release 2.0 layout](runs/layout.png)

The picture is drawn from the final DEF of 2.0 (hash `1e994536bc95`).
Macros are drawn in a darker shade of their unit's colour, and the 33
spare-cell clusters in magenta. Registers carry their unit in their names,
and the other cells are given the unit of the registers they feed, so the
colours of the logic are an estimate from the wiring. Drop maps of the 1.2 GHz run at SS, 0.63 V (run `tirano_prs_1200` of r17): `runs/ir_vdd.png`, `runs/ir_vss.png`.

### Targets of release 2.0

Figures come from the whole sign-off runs `tirano_prs_1200` (833 ps) and
`tirano_prs` (943 ps) of r17 on one layout, unless a row names another
source. Their main figures are in `runs/signoff.csv`.

| target | limit | measured | source |
|---|---|---|---|
| function, every bench run on RTL and both netlists | pass | 12 of 12 runs on the RTL, the locked bench and model of 1.2; gate simulation 24 of 24 | `bench`, `gatesim` |
| one pass per cycle (workload) | >= 1000 passes per kcycle | 1000.0 | `goals` |
| 400G of 64-byte packets | >= 595 Mpps | 595.5 | `goals` |
| result latency | <= 20 cycles | 18, no cycle added | `goals` |
| re-entry latency | <= 6 cycles | 4 | `goals` |
| BIST time | <= 20,000 cycles | 869 (TAP polling included) | `goals` |
| clock 833 ps, every mode, SS, TT and FF, 5% OCV | slack >= 0 | setup +30.9 ps (SS), hold +7.1 ps (FF); met in func, shift, capture, bist | `slack` of `tirano_prs_1200` |
| clock 943 ps, every mode | slack >= 0 | setup +122.5 ps (SS, `rst_n` to `in_ready`; +140.9 ps on registers), hold +7.1 ps (FF) | `slack` of `tirano_prs` |
| `rst_n` to `in_ready` and `res_valid` | within the port budgets | +61.0 ps at SS on `in_ready` (833 ps) | `slack` |
| pins against the 1.2 DEF | ports, pins, pin order, outline kept | 0 changes each | `frozen` of `tirano_prs_1200` |
| uncertainty 28 ps setup, 8 ps hold; port budgets | as specified | met; port skew 33.4 ps (at most 41.7 ps at 833 ps) | `sdc`, `clocks` |
| clk insertion, func and capture | <= 350 ps | 289.6 ps at SS, 175.5 ps at FF | `make clocks-final` |
| clk skew, macros included | <= 80 ps | 70.9 ps at SS, 35.6 ps at FF | `make clocks-final` |
| SLVT share of cells | <= 35% | 6.9% (5,597 of 81,125); 0.607 mW more leakage at SS than in LVT | `make targets-final`, `flow/slvt_leakage.py` |
| static IR drop per rail at SS, 1.2 GHz workload | <= 2.4% (aim 2.2%) | VDD 1.63% (10.3 mV), VSS 2.10% (13.2 mV) at 123.9 mW | `ir`, `power` of `tirano_prs_1200` |
| IR drop under the checkerboard reading, 1.2 GHz | <= 2.4% | VDD 2.28% (14.4 mV), VSS 2.06% (13.0 mV) | `make signoff-checkerboard` |
| static IR drop per rail at SS, 1.06 GHz | <= 2.4% | VDD 1.45% (9.1 mV), VSS 1.86% (11.7 mV) at 110.8 mW | `ir`, `power` of `tirano_prs` |
| hold of the APB and TAP inputs for the top | >= 12 ps at FF | worst APB input `pwrite` +15.5 ps, `tdi` +15.1 ps, `tms` +18.9 ps (sign-off parasitics) | hand-off timing reports |
| outline | 3:2, die 33,700 to 33,850 um2 | 150.120 x 225.180 um, 33,804 um2 | `goals` |
| scan chains | 16, lengths within one flop | 1142 to 1143 flops | `make targets-final` |
| scan element spacing | <= 50 um | 21.0 um | `make targets-final` |
| scan shift through every chain, final netlist | pass | pass | `make scan-shift` |
| spare clusters | 33, 1.1's contents and grid | 33 | `make targets-final` |
| memory BIST through the TAP on every macro | pass | pass; a planted fault is reported on its macros only | `bench` |
| no control output unknown after reset | pass | pass | `make four-state` |
| coverage | >= 90% lines and branches | 98.5% lines, 95.0% branches | `coverage` |
| mutants | >= 85% and 70% (control) | 90% and 95% by the main bench, 100% and 95% with the enable checker | `mutants` |
| equivalence, final netlist to the RTL and its synthesis | pass | pass (`scan_en` at 0) | `equiv`, `rtl` |
| DRC, LVS, routing, placement | clean | clean, 0 router violations | `drc`, `lvs`, `routing`, `placement` |
| cells | 104,000 at most (twice the plan) | 58,656 after synthesis (buffers and ties aside), 81,125 placed | `size` |

### What is open

- DRC is sampled: the deck runs on 74 of the die's 368 windows a run. On the 2.0 layout the whole runs drew
  74 windows and seeds 1 and 9 (`--only drc --seed N`) drew others, 165 of
  the 368 in all, each clean. More seeds ran out of time, so the 2.0 union
  stays below the 258 windows that 1.2 reached (r17).
- Release 2.0's whole runs were made in a clone of `afe53cd` on the build
  folder that a clean clone of `b5a633b` had just built, because the first
  whole run was killed for want of memory while other runs shared the
  machine. Between the two commits only documents and the drop-map target
  changed, and every stage reported its inputs unchanged (r17).
- `in_ready` and `res_valid` follow `rst_n` through one gate. With `clk`
  stopped during a core reset they show their registers again when `rst_n`
  rises, until the first `clk` edge clears them. The bench keeps `clk`
  running through resets, and the interface does not say whether it runs.
- The worst setup path at 833 ps is still the header write data, from a
  per-macro select copy through the write-data mux and the macro's hold
  buffers (+30.9 ps at SS).
- `in_valid` still reaches four ingress registers (`next_line`,
  `open_slot`, `busy`, `held_valid`) through the shared accept logic,
  +34.3 ps at placement on its branch, and met after routing.
- The transition table's field copies and state hits (about 640 flops) run
  on the ungated `clk`.
- One mutant of thirty survives the main bench (the core reset of the
  written half-line bits), as at 1.0. The bench cannot see STOP or BIST
  inside the block, so refusals at the edges of a start, a stop write or a
  BIST selection may set BACKPRESSURE or not (`doc/verification.rst`).
- Up to 1.2 every mode file set test mode's case value inverted. It only
  added timed paths, so 1.0 to 1.2 were timed pessimistically and stay as
  released. `make constraints` now checks the value.
- The drop figures rest on the kit's placeholder macro views plus the
  specification's macro power, as the sign-off command counts them. No
  ATPG pattern set is made here.

Release 1.2
-----------

Release 1.2 is commit `ac90856` (signed off at `2792044`): EVENTS bit 3,
BACKPRESSURE, added to the routed 1.1 layout in metal alone with 21 spare
cells. `make release-1.2` exports that commit with `git archive` into the
build folder and runs its own `make signoff` there, which rebuilds 1.0 and
1.1 and signs off 1.2, and compares the three final DEF hashes with r12's
(`b85d5270eabe`, `33938a25370c`, `6cd873f8468d`). It did so in this
checkout's build folder from commit `049c61c`: SIGNOFF PASS for
`tirano_prs_eco2` with 29 checks (lock not applicable outside the project's
folder), every own check passed, and the three hashes equal r12's. Its
figures are r12's: setup +16.7 ps (SS), hold +6.9 ps (FF), power 109.7 mW
and drop 1.26% on VDD and 2.30% on VSS at SS. The ECO scripts and the 1.x
configurations live in that tree (`eco/`, `signoff/tirano_prs_eco*.toml`),
and its README describes them.

Release 1.1
-----------

Release 1.1 is commit `30bbcbe`: EVENTS bits 0 to 2 and 33 spare-cell
clusters added by ECO to the routed 1.0 layout (final DEF hash
`33938a25370c`). It was signed off in a clean clone of `778403f` (run
`eco1`, SIGNOFF PASS, 29 checks, and release run `rel11`). `make
release-1.2` rebuilds its layout, and `make signoff-1.1` in the tree of
`ac90856` signs it off alone.

Release 1.0
-----------

Release 1.0 is commit `f12396a` (final DEF hash `b85d5270eabe`), signed off
again at r11 under the corrected limits (run `out3`, SIGNOFF PASS, 28
checks). `make release-1.2` rebuilds its layout, and `make signoff-1.0` in
the tree of `ac90856` signs it off alone.

Building
--------

The project needs the sign-off command `signoff`, and tools for synthesis,
layout, simulation and equivalence that `tools/` names, with their versions
and the step each one runs. The ASAP7 kit and the OpenROAD flow's platform
files are read from `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the 2.0 stages at 833 ps; a stage runs again only when its inputs' content changes |
| `make release-1.2-def` | releases 1.0 to 1.2 rebuilt to their final DEFs from commit `ac90856`, whose hashes must equal r12's |
| `make release-1.2` | the same tree's whole `make signoff` of 1.2, then the three DEF hashes against r12's |
| `make signoff` | the 1.2 DEF, then 2.0 to GDS, a whole sign-off run at 1.2 GHz and at 1.06 GHz, the checkerboard reading and every own check; fails if any fails (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make signoff-early` | early sign-off of both grades on the placed layout |
| `make four-state`, `make scan-shift` | the project's own simulation checks |
| `make constraints`, `equivalence`, `targets`, `clocks`, `clocks-final`, `targets-final` | strict constraints (test mode included), equivalence of the synthesized netlist, floorplan, scan and spare targets, clock insertion and skew |
| `make signoff-checkerboard` | power and IR drop at 1.2 GHz under the checkerboard bump reading |
| `make handoff` | the 2.0 hand-off: GDS, abstract LEF, netlist, sign-off SPEF per corner, Liberty views and timing reports for each grade checked against that grade's run, SDC, IR reports, scan chain file, test modes note |
| `make picture`, `make ir-maps` | the layout picture and the drop maps of the 1.2 GHz run |
| `bash .ci/run` | the test command: lock, design, bench, coverage and mutants; the flow through placement at 833 ps with its checks and equivalence; early sign-off of both grades; the four-state check |

Documents
---------

- `doc/specification.rst`: the design, with floorplan, power grid, clocking, budgets, the ECOs of releases 1.1 and 1.2 and the 1.2 GHz grade of 2.0.
- `doc/interface.rst`: ports, registers and the outcome of every collision.
- `doc/integration.rst`: pins, clocks, port budgets, power, the hand-off views and reports, changes in 1.1, 1.2 and 2.0.
- `doc/test_modes.rst`: test modes, TAP, scan chains, resets in test and memory BIST.
- `doc/verification.rst`: bench runs, EVENTS and BACKPRESSURE checks, coverage, mutants, 2.0's checks and weak points, own checks.
- `doc/design_review.rst`: the review findings and where each is covered.
- `runs/`: the run table and a record of each run that decided something.
