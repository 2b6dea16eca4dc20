Tirano-PRS
==========

Tirano-PRS is the deep header parser of one 400G port of a carrier switch.
It takes the first 256 bytes of each packet on a 512-bit stream, walks a
programmable parse graph (a state table and a 32-entry ternary transition
table, written over APB) in passes of four parse steps over a realigned
64-byte window, and sends a 256-bit parse result of 16 layer records with
the packet's tag. The block is one flat hardened level, `tirano_prs`, in
ASAP7, with 13 SRAM macros, full scan, March C- memory BIST and an IEEE
1149.1 TAP. One layout is signed off at two grades, 1.2 GHz (833 ps) and
the requirements' 1.06 GHz (943 ps), with power and IR drop taken at the
full-rate workload. The current release is 2.4, a new layout of the mended
RTL.

![placed cells by unit, spare cells and the macros, the layout of 2.4](runs/layout.png)

Drawn from the final DEF of 2.4 (r27). Macros are a
darker shade of their unit's colour and the 33 spare-cell clusters magenta.
Logic cells take the unit of the registers they feed, so their colours are
an estimate.

Targets and results
-------------------

Release 2.4, final DEF `551ccaf8753b`, signed off at both grades from a
clean clone of `16a91f7` with an empty build folder. Runs are those of r27
unless a cell names another. `..` marks a figure of the one layout, shared
by both grades.

| target | limit | 1.2 GHz, 833 ps | run | 1.06 GHz, 943 ps | run |
|---|---|---|---|---|---|
| power at SS, full-rate window | <= 129.9 mW at 833 ps | 127.8 mW | `tirano_prs_1200` | 113.6 mW | `tirano_prs` |
| drop per rail, VDD / VSS, window | <= 2.2% at 833 ps, <= 2.4% at 943 ps | 1.64 / 1.90% | `tirano_prs_1200` | 1.45 / 1.69% | `tirano_prs` |
| drop under the checkerboard reading, VDD / VSS | <= 2.4% | 2.26 / 1.90% | `checkerboard` | 2.00 / 1.68% | `checkerboard_1060` |
| setup at SS | >= +25 ps at 833 ps | +28.7 ps | `tirano_prs_1200` | +125.7 ps | `tirano_prs` |
| hold at FF | >= +7 ps | +8.58 ps | `tirano_prs_1200` | +8.58 ps | `tirano_prs` |
| clk insertion and skew at SS, FF, macros included | <= 350 ps, <= 80 ps | 284.9, 179.0 ps; 52.0, 38.9 ps | `make clocks-final` | .. | |
| port skew, worst mode | <= 41.7 ps at 833 ps | 17.7 ps | `tirano_prs_1200` | 17.7 ps, limit 47.2 ps | `tirano_prs` |
| hold-repair, placed (without fill, taps, macros) and SLVT cells | <= 9,957, 76,000, 5,597 | 8,520, 74,188, 3,795 | `make targets-final` | .. | |
| spare clusters, scan chains | 33 clusters, chains within one flop, steps <= 50 um, chain 15 ending on its named flop | 33; 16 chains of 1160 to 1161 flops, steps up to 35.2 um; tail as named | `make targets-final`, `make scan-tail` | .. | |
| function | every bench run on the RTL, gate simulation | 12 of 12 runs, the four new tests among them; gate simulation passed | `tirano_prs_1200` | passed | `tirano_prs` |
| latency, passes, BIST | <= 20 and 6 cycles, 1,000 passes per kcycle, BIST <= 20,000 cycles | 18 and 4 cycles, 1,000 passes per kcycle, 869 BIST cycles | `tirano_prs_1200` | the same, 595.5 Mpps | `tirano_prs` |
| bist mode timed with the March on | every macro's BIST select at the March | checked at 13 macros; setup +28.7 ps, hold +8.58 ps in bist | `make constraints`, `tirano_prs_1200` | setup +125.7 ps | `tirano_prs` |
| pins against the 1.2 DEF | ports, pins, pin order, outline kept | kept | `tirano_prs_1200` | checked at 833 ps alone | |
| scan shift on the final netlist; no control output unknown after reset | pass | pass, pass | `make scan-shift`, `make four-state` | .. | |
| coverage, mutants | 90% lines and branches; 85% and 70% | 99.3% lines, 95.7% branches; 30 of 30 and 19 of 20 (one more proved equivalent) | `tirano_prs_1200` | passed | `tirano_prs` |
| equivalence, DRC, LVS, routing | pass | pass, 0 router violations | `tirano_prs_1200` | pass | `tirano_prs` |

What is open
------------

- The written half-line reset in the ingress survives the main bench. It
  changes nothing at the ports, since every reader of those bits ignores
  them until they are loaded afresh (verification notes, section Release
  2.3). The main bench misses one control mutant of 20 (r27).
- The ECO stage's forced hold repair (`make eco-hold-forced`) and the DRC
  seed runs were not repeated on 2.4. DRC is sampled, 74 of 368 windows a
  run, the same windows in every whole run.
- Margins are thin: the checkerboard drop at 833 ps has 0.14 points left,
  setup 3.7 ps and hold 1.58 ps over their targets.
- The two-pass mix meets 1,000 passes per kcycle only by waiting at its
  window's ends (verification notes, section Release 2.2).
- 1.0 to 1.2, and 2.0 at 833 ps, do not meet 2.4% at full rate and stay as
  released.
- Power and drop are estimates on the kit's placeholder macro views plus the
  specification's macro power. No ATPG pattern set is made here.
- No ECO or metal-change script is needed by 2.4, which is one full layout
  run. The ECOs of 1.1 and 1.2 run at their own commits through `make
  release-1.2-def`.

Building
--------

The project needs make, Python 3, git, the sign-off command `signoff`, and
tools for synthesis, layout, simulation and equivalence, which
`tools/README.rst` names with their versions and steps. The ASAP7 kit is
read from `$FLOW_HOME/platforms/asap7`. Only SIGNOFF PASS from `signoff`
counts as signed off.

| command | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the stages at 833 ps; a stage runs again only when its inputs' content changes |
| `make signoff` | the 1.2 DEF, then this layout to GDS, a whole sign-off run at each grade, the checkerboard reading at both and every own check; fails if any fails (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make signoff-early`, `signoff-checkerboard`, `handoff` | early sign-off of both grades on the placed layout; power and drop of both grades under the checkerboard reading; the hand-off of both grades, checked against their runs |
| `make constraints`, `equivalence`, `targets`, `clocks`, `targets-final`, `clocks-final`, `scan-tail` | strict constraints of every mode, equivalence of the synthesized netlist, floorplan, scan and spare targets, clock insertion and skew, chain 15's tail against its crossing entry |
| `make eco-hold-forced` | the ECO's second hold repair forced on this layout in a folder of its own, judged by the cell counts and sign-off timing |
| `make four-state`, `scan-shift`, `macro-duty`, `gate-duty` | the project's own simulation checks, and the enabled cycles of each macro and of each clock gate in the power window |
| `make sim TEST=+test=...`, `make bench` | one bench run on the RTL; the bench through sign-off |
| `make picture`, `ir-maps` | the layout picture and the drop maps of the 1.2 GHz run |
| `make release-1.2-def`, `release-1.2`, `release-2.0-def`, `release-2.0`, `release-1.x-window` | older releases rebuilt from their commits (releases below) |
| `bash .ci/run` | the test command: lock, design, bench, coverage and mutants; the flow through placement at 833 ps with its checks and equivalence; early sign-off of both grades; the four-state check |

Documents
---------

- `doc/specification.rst`: the design, budgets, power grid, clocking, spare cells.
- `doc/interface.rst`: ports, registers and the outcome of every collision.
- `doc/integration.rst`: the hand-off at both grades, pins, clocks, port budgets, power.
- `doc/test_modes.rst`: test modes, TAP, scan chains, resets in test, memory BIST.
- `doc/verification.rst`: bench runs, coverage, mutants, the checks of each release.
- `doc/design_review.rst`: the review findings and where each is covered.
- `doc/releases.rst`: what each release changed, its runs and figures.
- `runs/`: the run table, recorded figures (`runs/signoff.csv`) and a record of each run that decided something.

Releases
--------

Each release's changes, runs and figures are in `doc/releases.rst`.

| release | commit | final DEF | rebuilt by | signed off at | 2.4% drop at full rate |
|---|---|---|---|---|---|
| 2.4 | `16a91f7` | `551ccaf8753b` | `make signoff` at that commit | 833 and 943 ps, r27 | met at both grades |
| 2.3 | `f9127dc` | `b4720616c0b8` | `make signoff` at that commit | 833 and 943 ps, r25 | met at both grades |
| 2.2 | `0ed50bc` | `b4720616c0b8` | `make signoff` at that commit | 833 and 943 ps, r23 | met at both grades |
| 2.1 | `17bbd5d` | `1d83e9600040` | no target here; `make signoff` at that commit (r21) | 833 and 943 ps, r21 | met at both grades, VSS over its own 2.2% goal at 833 ps |
| 2.0 | `56631ed` | `1e994536bc95` | `make release-2.0-def`, `make release-2.0` | 833 and 943 ps, r17 | **not met at 833 ps**, met at 943 ps |
| 1.2 | `ac90856` | `6cd873f8468d` | `make release-1.2-def`, `make release-1.2` | 943 ps, r12 | **not met** |
| 1.1 | `30bbcbe` | `33938a25370c` | `make release-1.2-def`; `make signoff-1.1` in the 1.2 tree | 943 ps, r11 | **not met** |
| 1.0 | `f12396a` | `b85d5270eabe` | `make release-1.2-def`; `make signoff-1.0` in the 1.2 tree | 943 ps, r10 and again r11 | **not met** |
