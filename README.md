Tirano-PRS
==========

Tirano-PRS is the deep header parser of one 400G port of a carrier switch.
It takes the first 256 bytes of each packet on a 512-bit stream, walks a
programmable parse graph (a state table and a 32-entry ternary transition
table, written over APB) in passes of four parse steps over a realigned
64-byte window, and sends a 256-bit parse result of 16 layer records with the
packet's tag. The block is one flat hardened level, `tirano_prs`, in ASAP7, with 13 SRAM
macros, full scan, March C- memory BIST and an IEEE 1149.1 TAP. Releases
2.0 and 2.1 are signed off at two grades on one layout each: 1.2 GHz
(833 ps) and the requirements' 1.06 GHz (943 ps).

Release 2.1
-----------

**Signed off at both grades.** A clean clone of `17bbd5d` with an empty
build folder ran `make -j2 signoff SIGNOFF_FLAGS="--record -j 12"` (r21). It
rebuilt releases 1.0 to 1.2 from `ac90856` with r12's three DEF hashes,
built the 2.1 layout to GDS (final DEF hash `1d83e9600040`) and signed it
off twice: run `tirano_prs_1200` at 833 ps printed SIGNOFF PASS with 29
checks, the frozen check against the 1.2 DEF and the 2.1 goals among them,
and run `tirano_prs` at 943 ps printed SIGNOFF PASS with 28 checks (the frozen check is the 1.2 GHz grade's alone). Every own check passed: four-state (with two edges of `clk` in reset), scan shift, clocks, targets with the 2.1 cell counts, and the checkerboard reading at 833 ps. The release run `rel21` (`signoff run signoff/tirano_prs_1200.toml --release`, its own `--out`, same clone) printed SIGNOFF PASS with 30 checks, the record check among them. In the same clone `make release-2.0-def` rebuilt release 2.0 from `56631ed` with its final DEF hash `1e994536bc95`.
`make handoff` in the same clone built the 2.1 hand-off with views and timing reports for each grade: at 833 ps they agree with run `tirano_prs_1200` within 1 ps in all 16 figures, at 943 ps 13 of 16 agree, and the fast corner's output setup in three modes is 11.6 ps lower in the hand-off (the capture edge, the pessimistic side, as at 2.0). CI (`bash .ci/run`) passed 4 of 4 steps from a fresh clone of `f33d536` with an empty HOME in 529 s, alone on the machine (r21). Its first run, on `9504e94`, failed the floorplan targets, which judged the 2.1 cell counts on the placed netlist, and `f33d536` judges them on the final layout alone. `runs/signoff.csv` holds both runs' figures. Nothing
stands in `signoff/pending`, and `tb/pending` holds only the locked row `*`.

Release 2.1 is a power and area revision of 2.0: the same function, ports,
outline and pin places on a new layout.

- **Macro clock gates.** The breakdown of 2.0 (r18) found the macros drawing
  103 of 124 mW, nearly all of it on their clock pins, which the views
  charge on every edge whether the macro is enabled or not. Each macro now
  has a clock gate of its own, enabled by its enables after the BIST mux.
- **Gating by parse.** A step reads its state table, copies its window and
  loads its parse registers and compare bank only for a pass that still
  parses: nine gates over 2,883 flops, 640 of them formerly on the ungated
  clock. No cycle is added (18 and 4 cycles).
- **Hold at its cause** (r19, r20). The scan chains are regrouped by clock
  leaf after the tree in runs of 32 neighbours, since most scan-input hold
  cells of 2.0 sat on links between leaves. The kit's delay cell HB4xp67 is
  free for hold repair on the tree (the don't-use list is written out for
  this design with its reasons), with buffers kept on the header write data,
  in the shift sessions and in the routed repair, where a delay cell would
  cost setup. An ECO stage takes over-padded hold cells out of the scan
  output chains.
- **Clock tree and SLVT.** The leaves drive more registers (867 tree
  buffers against 887), and setup slack beyond the margin goes back to
  power, so SLVT cells fall from 5,597 to 4,046.
- **Clock in reset.** `clk` must run for at least two edges while `rst_n`
  is low. The interface and integration notes state it, and the four-state
  check releases `rst_n` with `clk` stopped after two edges.

![placed cells by unit, spare cells and the macros, release 2.1 layout](runs/layout.png)

The picture is drawn from the final DEF of 2.1 (hash `1d83e9600040`).
Macros are drawn in a darker shade of their unit's colour, and the 33
spare-cell clusters in magenta. Registers carry their unit in their names,
and the other cells are given the unit of the registers they feed, so the
colours of the logic are an estimate from the wiring.

### Targets of release 2.1 against 2.0

2.1 figures come from the whole runs of r21 on layout `1d83e9600040`, 2.0's
from r17, unless a row names another source.

| target | 2.0 (r17) | 2.1 target | 2.1 (r21) | source |
|---|---|---|---|---|
| power at SS, 1.2 GHz workload | 123.9 mW | <= 117.7 mW | 70.4 mW | `power`, goal of `tirano_prs_1200` |
| power at SS, 1.06 GHz workload | 110.8 mW | reported | 64.9 mW | `power` of `tirano_prs` |
| hold-repair cells | 16,596 | <= 9,957 (60%) | 9,346 (56%) | `make targets-final`, `flow/breakdown.py` |
| placed cells without fill, taps and macros | 81,125 | <= 76,000 | 74,574 | `size`, `make targets-final` |
| setup at SS, 833 ps | +30.9 ps | >= +25 ps | +25.8 ps | `slack`, goal |
| hold at FF | +7.1 ps | >= +7 ps | +7.7 ps | `slack`, goal |
| drop per rail, 1.2 GHz | VDD 1.63%, VSS 2.10% | <= 2.2% | VDD 0.76%, VSS 1.09% | `ir`, goal |
| drop, checkerboard, 1.2 GHz | VDD 2.28%, VSS 2.06% | <= 2.4% | VDD 1.16%, VSS 1.06% | `make signoff-checkerboard` |
| SLVT cells | 5,597 (6.9%) | <= 5,597 | 4,046 (5.4%), 0.487 mW more leakage than in LVT | `make targets-final`, `flow/slvt_leakage.py` |
| clk insertion at SS and FF | 289.6, 175.5 ps | <= 350 ps | 285.3, 178.9 ps | `make clocks-final` |
| clk skew at SS and FF, macros included | 70.9, 35.6 ps | <= 80 ps | 61.8, 41.5 ps | `make clocks-final` |
| port skew at 833 ps | 33.4 ps | <= 41.7 ps | 17.9 ps | `clocks` |
| clock tree buffers (macro buffers and delay stages) | 887 (13) | fewer | 867 (29) | DEF count |

Every 2.0 target stands, and 2.1 meets each in the same runs:

| target | 2.1 | source |
|---|---|---|
| function, every bench run on RTL and both netlists | 12 of 12 runs on the RTL with the locked bench and model; gate simulation 24 of 24 | `bench`, `gatesim` |
| latency, passes and BIST | 18 and 4 cycles (no cycle added), 1000 passes per kcycle, 595.5 Mpps, 869 BIST cycles | `goals` |
| pins against the 1.2 DEF | ports, pins, pin order and outline kept | `frozen` of `tirano_prs_1200` |
| setup at 943 ps | +107.2 ps at SS (chain 15's tail to `scan_out[15]`; +135.8 ps on registers), hold +7.7 ps at FF | `slack` of `tirano_prs` |
| drop per rail at 943 ps | VDD 0.71%, VSS 1.01% at 64.9 mW | `ir` of `tirano_prs` |
| APB and TAP input hold for the top | worst APB input `pwdata[31]` +15.5 ps, `tdi` +16.9 ps, `tms` +38.9 ps at FF (sign-off parasitics) | hand-off timing reports |
| spare clusters, scan chains | 33 clusters; 16 chains of 1142 to 1143 flops, steps up to 46.5 um | `make targets-final` |
| scan shift through every chain, final netlist | pass | `make scan-shift` |
| no control output unknown after reset, two edges of `clk` in reset | pass | `make four-state` |
| coverage, mutants | 98.5% lines, 95.1% branches; mutants 100% and 90% (control) with the enable checker, 90% and 85% by the main bench | `coverage`, `mutants` |
| equivalence, DRC, LVS, routing | pass, 0 router violations | `equiv`, `rtl`, `drc`, `lvs`, `routing` |

### What is open

- DRC is sampled: each run draws 74 of the die's 368 windows. On the 2.1
  layout 15 runs (the three whole and release runs, and seeds 1 to 8 and
  13 to 16 with `--only drc --seed N`, each clean) drew 261 windows, short
  of the release's aim of 300. The sampler appears to draw by cell
  content: of the 107 windows never drawn, 68 lie over the header macros
  (the four columns from the west), 19 over the result store (the east
  column) and 10 on the south and north rows, and only 10 inside the cell
  area (r21 names them all).
- The main bench, which binds at a release, catches 27 of 30 mutants and
  17 of 20 in control logic (r21). Four survivors only change power and
  the enable checker catches them (enables held on, step 4's
  still-parsing bit held at 1). The written half-line reset survives as
  before, and step 3's `out_pass_end` held at 0 survives: only a
  state-table write between a pass's step 3 and step 4 reads would show
  it, and no test drives one (`doc/verification.rst`). The bench cannot see
  STOP or BIST inside the block, as before.
- Setup at 833 ps has 0.8 ps over the 2.1 target of +25 ps. The worst path
  is the header write data (`wd_in`), which keeps buffers for hold.
- Hold cells are 611 under their target, and the routed repair still pads
  about 1,600 ends that meet hold narrowly on its own estimate.
- The scan order is regrouped by clock leaf within runs of 32 flops, so the
  chains are ordered by place only at the scale of a band.
- `in_valid` still reaches four ingress registers through the shared accept
  logic (met after routing).
- The drop figures rest on the kit's placeholder macro views plus the
  specification's macro power, as the sign-off command counts them. No
  ATPG pattern set is made here.

Release 2.0
-----------

Release 2.0 is commit `56631ed` (final DEF hash `1e994536bc95`), the 1.2 GHz
grade signed off in r17: SIGNOFF PASS at 833 ps (29 checks) and at 943 ps
(28 checks), setup +30.9 ps, hold +7.1 ps, 123.9 mW and 110.8 mW at SS.
Those power and drop figures are averages over the whole workload run. At
full rate, in the window of saturated traffic (r22), 2.0 draws 147.2 mW at
833 ps and 130.5 mW at 943 ps:

| reading, full rate (r22) | 833 ps | 943 ps |
|---|---|---|
| per rail, VDD / VSS (whole run) | 1.71 / 2.29% (1.63 / 2.10%) | 1.51 / 2.03% (1.45 / 1.86%) |
| checkerboard, VDD / VSS (whole run) | **2.53%** / 2.28% (2.28 / 2.06%) | 2.24 / 2.02% (not taken) |

**2.0 does not meet the 2.4% drop limit at full rate at 833 ps**: VDD at
the state tables reads 2.53% under the checkerboard reading. At 943 ps it
meets it. `make release-2.0` judges the drop over the whole run, as that
tree did, so its SIGNOFF PASS does not cover full rate, and the windowed
table replaces 2.0's hand-off IR reports for supply planning.
`make release-2.0-def` exports that commit with `git archive` into the
build folder and builds its layout, and fails unless the final DEF hash is
`1e994536bc95`. `make release-2.0` runs that tree's whole `make signoff`
(which reads this build's 1.2 tree). It ran once in this checkout's build,
with the targets of commit `8256660`: SIGNOFF PASS for `tirano_prs_1200` (29 checks) and
`tirano_prs` (28 checks), every own check passed, and the DEF hash equal to
the release record's. The lock check is not applicable there, since the
tree lies outside the project's folder.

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
and drop 1.26% on VDD and 2.30% on VSS at SS, averaged over the whole
workload run. At full rate (r22) 1.2 draws 129.6 mW and drops 1.30% on VDD
and **2.52% on VSS** per rail, and 1.83% and **2.49%** under the
checkerboard reading. **1.2 does not meet the 2.4% drop limit at full
rate.** `make release-1.2` judges the drop over the whole run, as that tree
did, so its SIGNOFF PASS does not cover full rate, and the windowed table
replaces 1.2's hand-off IR reports for supply planning. The ECO scripts and the 1.x
configurations live in that tree (`eco/`, `signoff/tirano_prs_eco*.toml`),
and its README describes them.

Release 1.1
-----------

Release 1.1 is commit `30bbcbe`: EVENTS bits 0 to 2 and 33 spare-cell
clusters added by ECO to the routed 1.0 layout (final DEF hash
`33938a25370c`). It was signed off in a clean clone of `778403f` (run
`eco1`, SIGNOFF PASS, 29 checks, and release run `rel11`). `make
release-1.2` rebuilds its layout, and `make signoff-1.1` in the tree of
`ac90856` signs it off alone. At full rate (r22, `make
release-1.x-window`) 1.1 reads as 1.2: 129.6 mW, **2.52% on VSS** per rail
and **2.49%** under the checkerboard reading. **1.1 does not meet the 2.4%
drop limit at full rate.**

Release 1.0
-----------

Release 1.0 is commit `f12396a` (final DEF hash `b85d5270eabe`), signed off
again at r11 under the corrected limits (run `out3`, SIGNOFF PASS, 28
checks). `make release-1.2` rebuilds its layout, and `make signoff-1.0` in
the tree of `ac90856` signs it off alone. At full rate (r22, `make
release-1.x-window`) 1.0 draws 129.6 mW and drops **2.52% on VSS** per rail
and **2.49%** under the checkerboard reading. **1.0 does not meet the 2.4%
drop limit at full rate.**

Building
--------

The project needs the sign-off command `signoff`, and tools for synthesis,
layout, simulation and equivalence that `tools/` names, with their versions
and the step each one runs. The ASAP7 kit and the OpenROAD flow's platform
files are read from `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the 2.1 stages at 833 ps; a stage runs again only when its inputs' content changes |
| `make release-1.2-def` | releases 1.0 to 1.2 rebuilt to their final DEFs from commit `ac90856`, whose hashes must equal r12's |
| `make release-1.2` | the same tree's whole `make signoff` of 1.2, then the three DEF hashes against r12's |
| `make release-2.0-def` | release 2.0 rebuilt to its final DEF from commit `56631ed`, whose hash must be `1e994536bc95` |
| `make release-2.0` | the same tree's whole `make signoff` of 2.0, then its DEF hash against r17's |
| `make signoff` | the 1.2 DEF, then 2.1 to GDS, a whole sign-off run at 1.2 GHz and at 1.06 GHz, the checkerboard reading and every own check; fails if any fails (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make signoff-early` | early sign-off of both grades on the placed layout |
| `make four-state`, `make scan-shift` | the project's own simulation checks |
| `make macro-duty` | cycles in which each macro is enabled on the power workload |
| `python3 flow/breakdown.py` | power by group and unit, cells by kind, hold chains by class, clock gating of a layout and its power run |
| `make constraints`, `equivalence`, `targets`, `clocks`, `clocks-final`, `targets-final` | strict constraints (test mode included), equivalence of the synthesized netlist, floorplan, scan and spare targets, clock insertion and skew |
| `make signoff-checkerboard` | power and IR drop at 1.2 GHz under the checkerboard bump reading |
| `make handoff` | the hand-off: GDS, abstract LEF, netlist, sign-off SPEF per corner, Liberty views and timing reports for each grade checked against that grade's run, SDC, IR reports, scan chain file, test modes note |
| `make picture`, `make ir-maps` | the layout picture and the drop maps of the 1.2 GHz run |
| `bash .ci/run` | the test command: lock, design, bench, coverage and mutants; the flow through placement at 833 ps with its checks and equivalence; early sign-off of both grades; the four-state check |

Documents
---------

- `doc/specification.rst`: the design, with floorplan, power grid, clocking, budgets, the ECOs of releases 1.1 and 1.2, the 1.2 GHz grade of 2.0 and the power and area recovery of 2.1.
- `doc/interface.rst`: ports, registers and the outcome of every collision.
- `doc/integration.rst`: pins, clocks, port budgets, power, the hand-off views and reports, changes in 1.1, 1.2, 2.0 and 2.1.
- `doc/test_modes.rst`: test modes, TAP, scan chains, resets in test and memory BIST.
- `doc/verification.rst`: bench runs, EVENTS and BACKPRESSURE checks, coverage, mutants, the checks and weak points of 2.0 and 2.1, own checks.
- `doc/design_review.rst`: the review findings and where each is covered.
- `runs/`: the run table and a record of each run that decided something.
