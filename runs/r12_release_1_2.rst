r12: release 1.2, BACKPRESSURE by a metal-only ECO
===================================================

Release 1.2 adds EVENTS bit 3, BACKPRESSURE, to the routed 1.1 layout with
spare cells alone, and closes the findings of the 1.1 review: drop maps at
SS, DRC coverage and the two bench gaps.

All figures below come from one ``make signoff SIGNOFF_FLAGS="--record -j 8"``
in a fresh clone of commit ``2792044`` with an empty build folder. It rebuilt
1.0 and 1.1 to GDS, made the metal-only ECO on the 1.1 database and signed
it off (run eco2) with every own check. The release run rel12
(``signoff run signoff/tirano_prs_eco2.toml --release``, its own ``--out``)
ran on the same build after ``runs/signoff.csv`` was renewed by eco2.

=========  ============================================  ======================================
run        what                                          verdict
=========  ============================================  ======================================
eco2       whole sign-off of 1.2, recorded               SIGNOFF PASS, 29 checks (frozen too)
..         1.2 own checks                                four-state, scan shift, clocks,
                                                         targets, masks, checkerboard: all
                                                         passed
rel12      release run of 1.2                            SIGNOFF PASS, 30 checks, the record
                                                         check among them
seed5..14  ``--only drc --seed N`` on the 1.2 layout     each SIGNOFF PARTIAL with drc
                                                         PASS, 0 violations
=========  ============================================  ======================================

The final DEF hashes printed by ``make signoff`` are ``b85d5270eabe`` (1.0)
and ``33938a25370c`` (1.1), the same as in r11, and ``6cd873f8468d`` (1.2),
the same as the working build's.

The check lines of eco2 (``build/signoff/tirano_prs_eco2.log``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 107 s
    PASS  structure    7 of 7 items passed, 148 s
    PASS  frozen       12 of 12 items passed, 571 s
    PASS  crossings    16 of 16 items passed, 944 s
    PASS  lvs          7 of 7 items passed, 1164 s
    PASS  equiv        6 of 6 items passed, 1297 s
    PASS  rtl          6 of 6 items passed, 1436 s
    PASS  electrical   25 of 25 items passed, 1476 s
    PASS  slack        78 of 78 items passed, 1492 s
    PASS  bench        17 of 17 items passed, 1493 s
    PASS  coverage     3 of 3 items passed, 2343 s
    PASS  power        5 of 5 items passed, 2522 s
    PASS  routing      6 of 6 items passed, 2664 s
    PASS  gatesim      24 of 24 items passed, 2970 s
    PASS  ir           2 of 2 items passed, 3110 s
    PASS  drc          3 of 3 items passed, 3167 s
    PASS  mutants      2 of 2 items passed, 3376 s
    PASS  constrained  33 of 33 items passed, 4554 s
    PASS  clocks       44 of 44 items passed, 4555 s
    PASS  sdc          40 of 40 items passed, 4558 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tirano_prs_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(grid, size, design, macros, parasitics, corners and exceptions also
passed; their lines are left out here.) Coverage of the twice-patched RTL is
98.4% of lines and 94.9% of branches, and the main bench caught 27 of 30
mutants (19 of 20 in control logic), as at 1.1.

How the change was made
-----------------------

The RTL, model and bench change is ``eco/backpressure.patch``, applied after
``eco/events.patch`` to a copy in ``build/eco2/src``. The RTL keeps the
refusal (``in_valid`` and not ``in_ready``) and a register of the core's
started state of the cycle before (out of core reset, STOP 0, BIST drain 0),
both with the synchronous core reset that spare flops without a reset pin
give. The bench was written from the interface description by another hand
than the RTL and the netlist edits.

``eco/eco2.tcl`` works on the 1.1 database that make rebuilds. The frozen
check lists every instance by name, master, place and orientation for
``base_layers``, so a used spare must keep its name. The release notes
(section Release 1.2) map the two spare flops to the RTL's registers. The script takes spares by
name, cuts the tie of each input that it uses, and connects the new nets. Every net whose pins changed loses its wires and is routed again
by the incremental global router and the detailed router, on M2 to M7. No
cell is placed, moved or sized, and fill stays. The first try of the script
already passed ``frozen`` (but for M1, below), ``equiv`` and ``rtl``. On the
way to the committed script:

- The first leaf choice put the started flop on ``clknet_leaf_110_clk``, the
  nearest leaf with port registers. Its arrival came 2.8 ps after the
  port-register window at SS, since that leaf and its two neighbours drive
  registers at the window's late edge, and a new sink comes later still. A
  leaf now qualifies only with all its arrivals 5 ps inside the window at
  both corners, timed on the 1.1 extraction before the edit. The started
  flop went to ``clknet_leaf_102_clk``, 32 um away, and the flag to
  ``clknet_leaf_103_clk``, 11 um away.
- Scan inputs came out at -19 and -9 ps of hold at FF, as 1.1's did. Spare
  buffers went in at an assumed 8 ps each, which took four to the first
  flop and overshot to +48 ps. At 15 ps each, one round gave two buffers to
  each flop, and the next round found +14.1 and +14.5 ps.
- The frozen check counted each new V1 via (VIA12) on a cell pin as an M1
  change (44 nets). Every connection to an ASAP7 pin, which is on M1, needs
  one, so no spare can be used without it. The merged M1 layer of the two
  GDS files is the same (``make eco2-masks``: 861,810 merged shapes, 0
  differ; the same script on 1.0 against 1.1 reports 2,678 differing M1
  shapes and fails). The configuration lists those nets under
  ``frozen.except`` with that reason; four names that the first list held
  matched no change and were dropped.

Frozen figures
--------------

Sign-off's ``frozen`` check held the 1.2 layout against the 1.1 database
(``build/eco/flow/final.def``):

=====================  =====  ===================================================
item                   value  note
=====================  =====  ===================================================
cells_added            0      goal 0
cells_removed          0      goal 0
cells_moved            0      goal 0
cells_resized          0      goal 0
nets_rerouted          53     the nets whose pins changed, hold round included
ports, pins,           0      kept
pin_order, outline
base_layers            0      every cell, fill included, in the same place
layer M1               0      44 nets excepted, each with new V1 vias on pins
layers V7, M8, V8,     0      the grid
M9, V9
=====================  =====  ===================================================

The excepted nets are the 21 new ``eco2_*`` nets, the ties of the used
spares and 14 1.1 nets that gained a spare pin: ``in_valid``'s, ``ready_q``'s
inverse, STOP's copy, two core-reset copies, the EVENTS clear strobe and its
inverse, the old inputs of the answer and read-word bit 3, two ``clk`` leaves,
the scan data net of one chain gap and two scan-enable copies. The reason
stands in the configuration.

Spares used: 21 cells in clusters 24, 25, 21, 16, 7 and 2 (table in the
release notes, section Release 1.2, "Spares used and left"). 641 spare gates and 31
spare flops remain.

Hand-off
--------

``make handoff`` ran in the same checkout, fast-forwarded to ``ac76158``,
which changed only hand-off scripts and notes, so no stage ran again. Its
views and reports come from eco2's own SPEF per corner. The timing check
against sign-off::

    mode     corner      setup   sign-off     diff        hold   sign-off     diff  reason
    func     slow      +16.672    +16.691   -0.019     +20.185    +20.198   -0.013  agree
    func     fast     +253.893   +254.112   -0.219      +6.886     +6.855   +0.031  agree
    capture  fast     +259.215   +259.837   -0.622      +6.886     +6.855   +0.031  agree

All 16 figures agree within 1 ps. The figure that disagreed at 1.1 (capture
setup at FF, at ``scan_out[0]``) is no longer the worst, since the
``in_valid`` path lost more.

Worst paths and margins against 1.1
-----------------------------------

Worst slack of each check, mode and corner in the recorded runs eco1 (r11)
and eco2, in ps (``python3 eco/margins.py`` on the two runs):

=========  ======  =============  ==========  ==========  =======
mode       corner  check          eco1        eco2        change 
=========  ======  =============  ==========  ==========  =======
func       SS      setup          +16.7       +16.7       -0.0
func       SS      hold           +20.2       +20.2       +0.0
func       SS      output setup   +88.5       +81.5       -7.0
func       SS      output hold    +80.1       +79.3       -0.8
func       TT      setup          +201.3      +190.8      -10.5
func       TT      hold           +12.5       +12.5       +0.0
func       TT      output setup   +199.5      +193.2      -6.2
func       TT      output hold    +52.5       +53.5       +1.0
func       FF      setup          +268.4      +259.8      -8.6
func       FF      hold           +6.9        +6.9        +0.0
func       FF      output setup   +258.5      +254.1      -4.4
func       FF      output hold    +36.4       +36.9       +0.5
shift      SS      setup          +4277.8     +4277.8     +0.0
shift      SS      hold           +20.2       +20.2       +0.0
shift      SS      output setup   +4622.8     +4622.9     +0.1
shift      SS      output hold    +80.1       +79.3       -0.8
shift      TT      setup          +4482.6     +4482.6     +0.0
shift      TT      hold           +12.5       +12.5       +0.0
shift      TT      output setup   +4726.9     +4726.9     +0.0
shift      TT      output hold    +52.5       +53.5       +1.0
shift      FF      setup          +4595.8     +4595.8     +0.0
shift      FF      hold           +6.9        +6.9        +0.0
shift      FF      output setup   +4785.0     +4785.0     +0.0
shift      FF      output hold    +36.4       +36.9       +0.5
capture    SS      setup          +16.7       +16.7       -0.0
capture    SS      hold           +20.2       +20.2       +0.0
capture    SS      output setup   +120.1      +120.8      +0.7
capture    SS      output hold    +80.1       +79.3       -0.8
capture    TT      setup          +201.3      +190.8      -10.5
capture    TT      hold           +12.5       +12.5       +0.0
capture    TT      output setup   +221.2      +222.2      +1.0
capture    TT      output hold    +52.5       +53.5       +1.0
capture    FF      setup          +268.4      +259.8      -8.6
capture    FF      hold           +6.9        +6.9        +0.0
capture    FF      output setup   +277.1      +277.6      +0.5
capture    FF      output hold    +36.4       +36.9       +0.5
bist       SS      setup          +16.7       +16.7       -0.0
bist       SS      hold           +20.2       +20.2       +0.0
bist       SS      output setup   +88.5       +81.5       -7.0
bist       SS      output hold    +80.1       +79.3       -0.8
bist       TT      setup          +201.3      +190.8      -10.5
bist       TT      hold           +12.5       +12.5       +0.0
bist       TT      output setup   +199.5      +193.2      -6.2
bist       TT      output hold    +52.5       +53.5       +1.0
bist       FF      setup          +268.4      +259.8      -8.6
bist       FF      hold           +6.9        +6.9        +0.0
bist       FF      output setup   +258.5      +254.1      -4.4
bist       FF      output hold    +36.4       +36.9       +0.5
=========  ======  =============  ==========  ==========  =======

Every figure stays within 2 ps but two, both port paths by the ingress:

- ``in_valid`` to ``u_ingress.ready_q``: -10.5 ps at TT and -8.6 ps at FF,
  where it is the worst setup path (+190.8 and +259.8 ps left). At SS, where
  it is not the worst path, the input's setup arc in the hand-off's Liberty
  grew by 17.3 ps and its hold arc by 14.3 ps (5.7 ps at FF); the hand-off's
  timing reports give +62.9 ps of setup left at SS and +23.3 ps of hold at
  FF, now to the flag's data input (``Slack by input``). The input's net
  gained the refusal gate of cluster 24 and was routed again as a whole,
  with a longer way to its 1.1 loads.
- ``rst_n`` to ``in_ready``: -7.0 ps at SS, -6.2 at TT, -4.4 at FF (+81.5 ps
  left at SS). The copy of the core reset nearest cluster 24
  (``_020824_``) drives the gate of ``in_ready`` and gained the started
  state's gate.

The worst paths per mode did not change otherwise: setup at SS is the header
macros' write data from ``u_header_buffer.zero_entry_q`` (+16.7 ps), hold at
FF is ``tdi`` into the TAP (+6.9 ps), and shift setup is ``paddr[11]`` to the
read word (+4.28 ns). The new pins' hold at FF on the router's extraction was
+52.6 and +26.6 ps at the flops' data inputs, +14.1 and +14.5 ps at their scan
inputs, and +61.4 and +59.5 ps at the answer and read-word bit 3.

Clocks
------

``make eco2-clocks-final`` and sign-off ``clocks``, with the two new sinks:

==========================  =============  =============
figure                      eco1 (1.1)     eco2 (1.2)
==========================  =============  =============
clk insertion, SS           302.2 ps       302.2 ps
clk skew, SS / FF           66.6 / 63.5    66.6 / 63.2 ps
port skew (sign-off), SS    26.0 ps        26.0 ps
==========================  =============  =============

The port-register window (594 registers behind the ingress ports) spans
259.4 to 279.0 ps at SS and 154.1 to 179.5 ps at FF. The started flop
arrives at 276.8 and 174.3 ps, the flag at 273.5 and 171.8 ps, inside it.

Power and drop at SS
--------------------

At SS, 0.63 V and 100 C, macros counted as sign-off counts them:

=================  ==========================  ==========================
reading            1.1 (eco1)                  1.2 (eco2)
=================  ==========================  ==========================
power              109.8 mW (91.4 mW macros)   109.7 mW (91.4 mW macros)
per rail, VDD      1.26% (7.95 mV)             1.26% (7.95 mV)
per rail, VSS      2.30% (14.5 mV)             2.30% (14.5 mV)
checkerboard, VDD  1.69% (10.6 mV)             1.69% (10.6 mV)
checkerboard, VSS  2.25% (14.2 mV)             2.25% (14.1 mV)
=================  ==========================  ==========================

The drop maps ``runs/ir_vdd.png`` and ``runs/ir_vss.png`` are now these, from
eco2's voltage files (``make eco2-ir-maps``); the 1.0 maps at TT are gone.
VSS still misses the 2.1% aim at the result store on the east edge.

DRC coverage
------------

The drc folder names each window only by its draw order (``window0.gds``
to ``window73.gds``), not by its place, so we took the review's second
branch: more seeds, each with its own ``--out``. We ran ten (seeds 5 to 14)
on the 1.2 layout, while the machine had cores to spare. Every one passed
with 0 violations.

The places can still be recovered. A clip keeps every shape that touches its
window, so the grid's M7 straps give its column and the M6 straps its row
(``eco/drc_windows.py``; every run's 74 clips map to 74 distinct windows of
the 16 by 23 grid). A seed draws the same windows on any layout of this die:
the default draw of eco2 is that of eco1, out3 and rel11. The union:

=====================================  =======  ==========================
draws                                  windows  layout
=====================================  =======  ==========================
default (eco2, rel12)                  74       1.2
seeds 5 to 10                          +159     1.2
seeds 11 to 14                         +25      1.2
default and seeds 5 to 14              258      1.2
and seeds 1 to 4 of r11                268      1.1 for seeds 1 to 4
=====================================  =======  ==========================

The draw is not uniform: fifteen uniform draws of 74 would leave about 13
windows out, and these left 100. Of those, 70 lie in the four western
columns (the die's margin and the header macros, which are black boxes
here), 20 in the eastern column (the result macros and the east pins), 7 on
the top and bottom rows, and 3 inside ((7,1), (12,11) and (14,15) as column
and row). Seeds 11 to 14 added 25 windows, so more seeds would add few.
Full DRC coverage stays open. The map, with ``#`` for a drawn window and
north up::

    .......########.
    ....###########.
    ..#############.
    ....###########.
    ....###########.
    .#.############.
    ..#############.
    ...###########..
    ....###########.
    ...############.
    ..#############.
    #..#########.##.
    ...############.
    ...############.
    ....############
    ...############.
    #.#############.
    ...############.
    ...#############
    .#.############.
    ....############
    ....###.#######.
    ......#.#####.#.

What is open or was not checked
-------------------------------

- The two port paths above lost more than 2 ps. We did not redo the change
  for them: both keep large margins, and a fix (a spare buffer on the
  branch of ``in_valid``, another reset copy) would cost another routed ECO
  and sign-off.
- The bench cannot see STOP or BIST inside the block, so refusals at the
  edges of a start, a stop write or a BIST selection may set the bit or not
  (``doc/verification.rst`` lists these weak points). The mutant survivor of
  1.0 (the core reset of the written half-line bits) remains.
- VSS drop at SS stays 2.30% against the 2.1% aim; a metal-only change adds
  no straps.
- ``tdi`` and ``tms`` keep +6.9 ps of hold at FF, unbuffered, as at 1.1.
- The remaining spares were not tried in a change; 21 of them are now in
  use and were tried by this one.
- CI was run from fresh clones with an empty HOME: ``bash .ci/run``
  printed "ci: 6 passed, 0 failed" for ``c934307`` in 15.5 minutes, beside
  the release run, and for ``ff0a113`` in 13.9 minutes, beside DRC seeds.
