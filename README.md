Tirano-PRS
==========

Tirano-PRS is the deep header parser of one 400G port of a carrier switch.
It takes the first 256 bytes of each packet on a 512-bit stream, walks a
programmable parse graph (a state table and a 32-entry ternary transition
table, written over APB) in passes of four parse steps over a realigned
64-byte window, and sends a 256-bit parse result of 16 layer records with the
packet's tag. The block is one flat hardened level, `tirano_prs`, in ASAP7, with 13 SRAM
macros, full scan, March C- memory BIST and an IEEE 1149.1 TAP. From
release 2.0 each release is one layout signed off at two grades: 1.2 GHz
(833 ps) and the requirements' 1.06 GHz (943 ps). From release 2.2 power
and IR drop are those of the full-rate workload, in a window of saturated
traffic.

Release 2.2
-----------

**Signed off at both grades, with power and drop at full rate.** A clean
clone of `0ed50bc` with an empty build folder ran `make -j2 signoff
SIGNOFF_FLAGS="--record -j 10"` (r23). It rebuilt releases 1.0 to 1.2 from
`ac90856` with r12's three DEF hashes, built the 2.2 layout to GDS (final
DEF hash `b4720616c0b8`) and signed it off twice, power and drop in the
window: run `tirano_prs_1200` at 833 ps printed SIGNOFF PASS with 29
checks, the frozen check against the 1.2 DEF and the 2.2 goals among them,
and run `tirano_prs` at 943 ps printed SIGNOFF PASS with 28 checks. Every
own check passed: four-state, scan shift, clocks, targets with the cell
counts, and the checkerboard reading at both grades. The release run `rel22` (`signoff run signoff/tirano_prs_1200.toml --release`, its own `--out`, same clone) printed SIGNOFF PASS with 30 checks, the record check among them (22 of 22). In the same
clone `make release-2.0-def` rebuilt release 2.0 from `56631ed` with its
final DEF hash `1e994536bc95`, and `make handoff` built the hand-off of
both grades with their windowed IR reports: at 833 ps 15 of 16 timing
figures agree with sign-off within 1 ps, at 943 ps 10 of 16, and the rest
are pessimistic in the hand-off by the capture edge of the output budget.
CI (`bash .ci/run`) passed 4 of 4 steps from a fresh clone of `3f0deb0`
with an empty HOME in about 12.5 minutes, beside the release's runs.
`runs/signoff.csv` holds both runs' figures. Nothing stands in
`signoff/pending`, and `tb/pending` holds only the locked row `*`.

Release 2.2 measures power and drop where the requirements put them, at
the full-rate workload, and fixes the grid for it on a new layout of the
2.1 RTL. Ports, outline and pin places are those of 2.0 and 2.1.

- **Power window.** Up to 2.1 power and drop were averages over the whole
  workload run, of which reset, the TAP reset and 64 table writes take
  about two thirds at 833 ps. Both locked limits now average over the
  bench's throughput window, from the accept of packet 200 to that of
  packet 1200 (1,780 cycles of saturated traffic), which the workload run
  prints. The workload's mix of 1.78 passes a packet draws more than two
  passes for every packet (128.5 against 124.6 mW on 2.1), so it stays the
  power workload (r22).
- **Every release again, in the window** (r22). 1.0, 1.1 and 1.2 drop 2.52%
  on VSS at 943 ps and 2.0 2.53% on VDD under the checkerboard at 833 ps,
  over the 2.4% limit. 2.1 meets 2.4% at both grades, but its VSS reads
  2.21% per rail at 833 ps, over its 2.2% goal, so 2.1 was not signed off
  again unchanged.
- **Grid.** The result store on the east edge draws 33 mW at full rate, 44
  um from the nearest VSS bump column. VSS's M6 straps widen from 0.416 to
  0.64 um (the widest the deck allows) and the result store takes twice the
  M5 straps. The estimate used each instance's windowed power.
- **ECO stage.** A clock leaf that routing leaves later than the skew limit
  allows takes a larger buffer, and hold is then repaired again. One trial
  layout needed it; the release layout does not (r22).
- **Bench.** Only the bench file left the lock: the window lines, a
  two-pass mix (`+mix=two_pass`), and a state-write sweep inside
  `test=tables` that catches step 3's `out_pass_end` held at 0, the mutant
  that survived 2.1.

![placed cells by unit, spare cells and the macros, release 2.2 layout](runs/layout.png)

The picture is drawn from the final DEF of 2.2 (hash `b4720616c0b8`).
Macros are drawn in a darker shade of their unit's colour, and the 33
spare-cell clusters in magenta. Registers carry their unit in their names,
and the other cells are given the unit of the registers they feed, so the
colours of the logic are an estimate from the wiring.

### Targets of release 2.2 against 2.1

2.2 figures come from the runs of r23 on layout `b4720616c0b8`, 2.1's from
r21 (whole run) and r22 (window), unless a row names another source.

| target | 2.1 | 2.2 target | 2.2 (r23) | source |
|---|---|---|---|---|
| power at SS, 833 ps, in the window | 128.5 mW (r22) | <= 139.9 mW, 95% of 2.0's 147.2 mW | 128.6 mW | `power`, goal of `tirano_prs_1200` |
| power at SS, 943 ps, in the window | 114.2 mW (r22) | reported | 114.3 mW | `power` of `tirano_prs` |
| drop per rail, 833 ps, window | VDD 1.65%, VSS 2.21% (r22) | <= 2.2% | VDD 1.64%, VSS 1.91% | `ir`, goal |
| drop per rail, 943 ps, window | VDD 1.46%, VSS 1.96% (r22) | <= 2.4% | VDD 1.46%, VSS 1.70% | `ir` of `tirano_prs` |
| drop, checkerboard, 833 ps, window | VDD 2.29%, VSS 2.17% (r22) | <= 2.4% | VDD 2.26%, VSS 1.90% | `make signoff-checkerboard` |
| drop, checkerboard, 943 ps, window | VDD 2.03%, VSS 1.93% (r22) | <= 2.4% | VDD 2.01%, VSS 1.69% | `make signoff-checkerboard` |
| hold-repair cells | 9,346 | <= 9,957 | 9,587 | `make targets-final` |
| placed cells without fill, taps and macros | 74,574 | <= 76,000 | 74,512 | `size`, `make targets-final` |
| SLVT cells | 4,046 | <= 5,597 | 3,613 | `make targets-final` |
| setup at SS, 833 ps | +25.8 ps | >= +25 ps | +28.5 ps | `slack`, goal |
| hold at FF | +7.7 ps | >= +7 ps | +8.05 ps | `slack`, goal |
| clk insertion at SS and FF | 285.3, 178.9 ps | <= 350 ps | 284.7, 174.4 ps | `make clocks-final` |
| clk skew at SS and FF, macros included | 61.8, 41.5 ps | <= 80 ps | 68.0, 46.5 ps | `make clocks-final` |
| port skew at 833 ps | 17.9 ps | <= 41.7 ps | 20.9 ps | `clocks` |

Every 2.0 and 2.1 target stands, and 2.2 meets each in the same runs:

| target | 2.2 | source |
|---|---|---|
| function, every bench run on RTL and both netlists | 12 of 12 runs on the RTL, the new sweep among them; gate simulation 24 of 24 | `bench`, `gatesim` |
| latency, passes and BIST | 18 and 4 cycles, 1000 passes per kcycle, 595.5 Mpps, 869 BIST cycles | `goals` |
| pins against the 1.2 DEF | ports, pins, pin order and outline kept | `frozen` of `tirano_prs_1200` |
| setup at 943 ps | +138.5 ps at SS, hold +8.05 ps at FF | `slack` of `tirano_prs` |
| APB and TAP input hold for the top | worst APB input `pwdata[13]` +19.7 ps, `tdi` +21.3 ps, `tms` +26.0 ps at FF (sign-off parasitics), each over the 12 ps asked | hand-off timing reports |
| spare clusters, scan chains | 33 clusters; 16 chains of 1142 to 1143 flops, steps up to 48.5 um | `make targets-final` |
| scan shift through every chain, final netlist | pass | `make scan-shift` |
| no control output unknown after reset, two edges of `clk` in reset | pass | `make four-state` |
| coverage, mutants | 98.5% lines, 95.1% branches; mutants 30 of 30 and 19 of 20 in control logic (one more proved equivalent) with the enable checker, 27 of 30 and 18 of 20 by the main bench | `coverage`, `mutants` |
| equivalence, DRC, LVS, routing | pass, 0 router violations | `equiv`, `rtl`, `drc`, `lvs`, `routing` |

### Each release at full rate

The drop limit is 2.4% per rail at the workload's power (3% at 1.25 times
it). In the window of full-rate traffic (r22, r23):

| release | layout | 833 ps | 943 ps | meets 2.4% at full rate |
|---|---|---|---|---|
| 2.2 | `b4720616c0b8` | 128.6 mW; 1.64 / 1.91% per rail, 2.26 / 1.90% checkerboard | 114.3 mW; 1.46 / 1.70%, 2.01 / 1.69% | yes, both grades |
| 2.1 | `1d83e9600040` | 128.5 mW; 1.65 / 2.21%, 2.29 / 2.17% | 114.2 mW; 1.46 / 1.96%, 2.03 / 1.93% | yes, both grades (VSS over the 2.2% goal at 833 ps) |
| 2.0 | `1e994536bc95` | 147.2 mW; 1.71 / 2.29%, **2.53** / 2.28% | 130.5 mW; 1.51 / 2.03%, 2.24 / 2.02% | **no** at 833 ps; yes at 943 ps |
| 1.2 | `6cd873f8468d` | .. | 129.6 mW; 1.30 / **2.52**%, 1.83 / **2.49**% | **no** |
| 1.1 | `33938a25370c` | .. | 129.6 mW; 1.30 / **2.52**%, 1.83 / **2.49**% | **no** |
| 1.0 | `b85d5270eabe` | .. | 129.6 mW; 1.30 / **2.52**%, 1.83 / **2.49**% | **no** |

Figures are VDD / VSS. The windowed table replaces the earlier releases'
hand-off IR reports for supply planning. `make release-1.2` and `make
release-2.0` still judge the drop over the whole run, as those trees did,
so their SIGNOFF PASS does not cover full rate.

### What is open

- The first release run died when the machine's disk filled, and was run
  again in the same clone with its own `--out`, without emptying the build
  folder first as the release plan asks. The layout and the whole runs
  predate the full disk and kept their hashes (r23).
- DRC is sampled, 74 of the die's 368 windows a run. On the 2.2 layout ten clean runs (the two whole runs, the release run and seeds 21 to 27) drew 238 windows in all (r23), short of the 300 aimed at for 2.1. Of the 130 never drawn, 78 lie in the four columns over the header macros, 18 over the result store and 16 on the south and north rows.
- The drop limit has 0.14 points left under the checkerboard reading at
  833 ps (VDD 2.26% at the state tables), and setup and hold 3.5 and 1.05
  ps over their targets (header write data, a scan link).
- The ECO stage's second hold repair pads about 1,100 ends beyond its
  margin. It runs only after a clock leaf is upsized, which the release
  layout did not need; a layout that needs it would likely break the hold
  cell count (r22).
- The main bench catches 27 of 30 mutants and 18 of 20 in control logic
  (r23). Three that hold an enable on and step 4's still-parsing bit held
  at 1 change only power and the enable checker catches them. The written
  half-line reset in the ingress survives as before. Step 3's
  `out_pass_end` held at 0 is now caught by the state-write sweep (not
  drawn in the release run), but step 2's own would survive it.
- The bench's `packet_mpps` figure assumes 1.06 GHz at either period, and
  the two-pass mix meets 1,000 passes per kcycle only by the waiting at its
  window's ends (`doc/verification.rst`).
- 1.0 to 1.2, and 2.0 at 833 ps, do not meet 2.4% at full rate (table
  above). They stay as released.
- Power and drop rest on the kit's placeholder macro views plus the
  specification's macro power, as the sign-off command counts them, so
  they are estimates. The router leaves three loops on clock nets, which it
  does not count as violations. `in_valid` still reaches four ingress
  registers through the shared accept logic. No ATPG pattern set is made
  here.

Release 2.1
-----------

Release 2.1 is commit `17bbd5d` (final DEF hash `1d83e9600040`), a power and
area revision of 2.0 with a clock gate on each macro, gating by parse, hold
repaired at its cause and a leaner clock tree. A clean clone ran `make -j2
signoff SIGNOFF_FLAGS="--record -j 12"` (r21): SIGNOFF PASS at 833 ps (29
checks) and at 943 ps (28 checks), every own check passed, and the release
run `rel21` passed with 30 checks. Its recorded figures are whole-run
averages: 70.4 mW at 833 ps and 64.9 mW at 943 ps, drop 0.76% on VDD and
1.09% on VSS per rail at 833 ps, setup +25.8 ps, hold +7.7 ps, 9,346 hold
cells, 4,046 SLVT cells and 74,574 placed cells.

At full rate, in the window of saturated traffic (r22), 2.1 draws 128.5 mW
at 833 ps and 114.2 mW at 943 ps:

| reading, full rate (r22) | 833 ps | 943 ps |
|---|---|---|
| per rail, VDD / VSS (whole run) | 1.65 / 2.21% (0.76 / 1.09%) | 1.46 / 1.96% (0.71 / 1.01%) |
| checkerboard, VDD / VSS (whole run) | 2.29 / 2.17% (1.16 / 1.06%) | 2.03 / 1.93% (not taken) |

2.1 meets the 2.4% limit at full rate at both grades, but its VSS drop at
833 ps is over the release's own 2.2% goal, so it was not signed off again
with the window, and 2.2 takes its place. Its power goal of 117.7 mW was 5%
under 2.0's whole-run figure. In the window 2.1 draws 87% of 2.0's 147.2 mW.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the 2.2 stages at 833 ps; a stage runs again only when its inputs' content changes |
| `make release-1.2-def` | releases 1.0 to 1.2 rebuilt to their final DEFs from commit `ac90856`, whose hashes must equal r12's |
| `make release-1.2` | the same tree's whole `make signoff` of 1.2, then the three DEF hashes against r12's; it judges power and drop over the whole run, as that tree did |
| `make release-2.0-def` | release 2.0 rebuilt to its final DEF from commit `56631ed`, whose hash must be `1e994536bc95` |
| `make release-2.0` | the same tree's whole `make signoff` of 2.0, then its DEF hash against r17's; it judges power and drop over the whole run, as that tree did |
| `make signoff` | the 1.2 DEF, then 2.2 to GDS, a whole sign-off run at 1.2 GHz and at 1.06 GHz, the checkerboard reading at both grades and every own check; fails if any fails (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make signoff-early` | early sign-off of both grades on the placed layout |
| `make four-state`, `make scan-shift` | the project's own simulation checks |
| `make macro-duty` | cycles in which each macro is enabled on the power workload |
| `make gate-duty` | cycles in which each clock gate is enabled in the power window, on the RTL |
| `make release-1.x-window` | power and drop of the 1.0 and 1.1 layouts in the power window at 943 ps, both bump readings |
| `python3 flow/breakdown.py` | power by group and unit, cells by kind, hold chains by class, clock gating of a layout and its power run |
| `make constraints`, `equivalence`, `targets`, `clocks`, `clocks-final`, `targets-final` | strict constraints (test mode included), equivalence of the synthesized netlist, floorplan, scan and spare targets, clock insertion and skew |
| `make signoff-checkerboard` | power and IR drop at both grades under the checkerboard bump reading |
| `make handoff` | the hand-off: GDS, abstract LEF, netlist, sign-off SPEF per corner, Liberty views, timing reports and windowed IR reports for each grade checked against that grade's runs, SDC, scan chain file, test modes note |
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
