r21: release 2.1
================

Release 2.1 is the layout of closure run T13 (r20) with the ECO stage, final
DEF ``1d83e9600040``, signed off at 833 ps by ``signoff/tirano_prs_1200.toml``
and at 943 ps by ``signoff/tirano_prs.toml``.

How it was run
--------------

One clean clone of commit ``17bbd5d``, placed beside the project's folder,
with an empty build folder, ran::

    make -j2 signoff SIGNOFF_FLAGS="--record -j 12"

It rebuilt 1.0 to 1.2 from ``ac90856`` (hashes ``b85d5270eabe``,
``33938a25370c`` and ``6cd873f8468d``, equal to r12's) and the 2.1 layout to
GDS, whose final DEF hash equals that of the same commit's build in the
project's own folder. No run died, so the build folder was never emptied
again. In the same clone, after the whole runs, the release
run ``signoff run signoff/tirano_prs_1200.toml --release -j 8`` ran with its
own ``--out``, ``make release-2.0-def`` rebuilt release 2.0 from ``56631ed``
with its final DEF hash ``1e994536bc95``, and ``make handoff`` built the
hand-off.

==================  ======================================  =======================================
run                 what                                    verdict
==================  ======================================  =======================================
tirano_prs_1200     whole sign-off at 833 ps, recorded      SIGNOFF PASS, 29 checks (goals 11 of
                                                            11, the 2.1 goals among them)
tirano_prs          whole sign-off at 943 ps, recorded      SIGNOFF PASS, 28 checks (frozen is the
                                                            1.2 GHz grade's alone)
..                  own checks                              four-state with two edges in reset,
                                                            scan shift, clocks, targets with the
                                                            2.1 counts, checkerboard at 833 ps:
                                                            all passed
rel21               release run of tirano_prs_1200          SIGNOFF PASS, 30 checks, the record
                                                            check among them (20 of 20)
==================  ======================================  =======================================

The check lines of ``tirano_prs_1200``::

    PASS  lock         3 of 3 items passed
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  crossings    15 of 15 items passed
    PASS  electrical   25 of 25 items passed
    PASS  slack        78 of 78 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       44 of 44 items passed
    PASS  goals        11 of 11 items passed
    SIGNOFF PASS tirano_prs_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(placement, size, structure, grid, design, parasitics, lvs, corners,
coverage, macros, rtl, routing, exceptions, constrained and sdc also
passed.) Its goal lines::

    power_mw 70.415 (at most 117.7)
    setup_slack_ns 0.025824 (at least 0.025)
    hold_slack_ns 0.007694 (at least 0.007)
    ir_drop_pct 1.0854 (at most 2.2)

2.1 against 2.0 at both grades
------------------------------

2.0's figures are r17's. Cells are counted by ``flow/breakdown.py`` on the
final DEFs, power by group from the power runs' per-instance tables.

==========================================  ================  ================
figure                                      2.0               2.1
==========================================  ================  ================
power at SS, 833 ps                         123.9 mW          70.4 mW
  clock network                             4.7               4.0
  registers                                 10.7              9.4
  combinational logic                       5.2               4.4
  macros (Liberty and stated)               103.2             52.6
power at SS, 943 ps                         110.8 mW          64.9 mW
logic cells                                 58,518            58,724
hold cells                                  16,596            9,346
other repair buffers                        3,999             4,478
clock buffers and gates                     979               995
taps and ties                               4,179             4,177
spares                                      759               759
placed cells without fill, taps, macros     81,125            74,574
setup at SS, 833 ps / 943 ps                +30.9 / +122.5    +25.8 / +107.2 ps at SS (chain 15's tail to ``scan_out[15]``; +135.8 ps on registers), hold +7.7 ps at FF
hold at FF                                  +7.1 ps           +7.7 ps
drop per rail at 833 ps (VDD, VSS)          1.63, 2.10%       0.76, 1.09%
drop, checkerboard at 833 ps                2.28, 2.06%       1.16, 1.06%
drop per rail at 943 ps                     1.45, 1.86%       VDD 0.71%, VSS 1.01% at 64.9 mW
SLVT cells                                  5,597             4,046
SLVT leakage over LVT, SS                   0.607 mW          0.487 mW
clk insertion at SS and FF                  289.6, 175.5 ps   285.3, 178.9 ps
clk skew at SS and FF                       70.9, 35.6 ps     61.8, 41.5 ps
port skew at 833 ps                         33.4 ps           17.9 ps
==========================================  ================  ================

- The macros carry the cut. Their Liberty power fell from 73.0 to 22.4 mW,
  within 1 mW of the budget of r18. Registers fell by 1.3 mW, the
  transition table's from 1.08 to 0.51 mW.
- Hold cells fell to 56% of 2.0's: the scan-shift class from 10,580 to
  3,332 cells, the header write data from 1,960 to 1,790.
- Setup keeps 0.8 ps over the 2.1 target, on the header write data.

Hand-off
--------

``make handoff`` in the same clone wrote the views and timing reports of
both grades from sign-off's parasitics and checked them against each
grade's run. At 833 ps all 16 figures agree within 1 ps. At 943 ps 13 of
16 agree, and the fast corner's output setup in func, capture and bist is
11.6 ps lower in the hand-off (``scan_out[1]``), which takes the reference
register's early arrival as the capture edge, the pessimistic side, as at
2.0. The inputs' hold at FF for the top: worst APB input ``pwdata[31]``
+15.5 ps, ``tdi`` +16.9 ps, ``tms`` +38.9 ps, each over the 12 ps asked.

DRC coverage
------------

The sampled deck draws 74 of the die's 368 windows a run (16 columns of
9.38 um by 23 rows of 9.79 um). On the 2.1 layout we ran it under seeds 1 to
8 and 13 to 16 (``signoff run signoff/tirano_prs_1200.toml --only drc --seed N
-j 2``, each with its own ``--out``, in the background) beside the whole and
release runs. All fifteen runs were clean. ``flow/drc_windows.py`` finds
their union at 261 windows, short of the release's aim of 300, and the last seven
runs added 38 windows. Of the 107 never drawn, 68 lie in the four columns
over the header macros, 19 in the east column over the result store, 10 on
the south and north rows, and 10 inside the cell area. By column and row
from the south-west corner::

    0,0 1,0 2,0 3,0 4,0 5,0 6,0 7,0 12,0 13,0 14,0 15,0 0,1 1,1 2,1 3,1 4,1
    7,1 15,1 0,2 1,2 2,2 15,2 0,3 2,3 0,4 1,4 2,4 0,5 1,5 2,5 15,5 1,6 15,6
    1,7 2,7 3,7 15,7 0,8 1,8 2,8 3,8 8,8 15,8 0,9 1,9 2,9 15,9 0,10 1,10
    2,10 15,10 1,11 2,11 15,11 0,12 1,12 15,12 0,13 1,13 2,13 15,13 0,14
    1,14 2,14 3,14 7,14 8,14 15,14 0,15 1,15 2,15 14,15 15,15 0,16 1,16 2,16
    0,17 2,17 10,17 13,17 14,17 15,17 1,18 2,18 15,18 0,19 1,19 2,19 3,19
    12,19 15,19 0,20 1,20 0,21 1,21 2,21 3,21 15,21 0,22 1,22 2,22 3,22 4,22
    5,22 6,22 15,22

The sampler appears to draw windows by their cell content, so more seeds
add few of the macro windows. Seeds 9 and 10, still running at the time of writing, are
not counted.

Not run or not checked
----------------------

- The DRC union stays below 300 windows (above).
- CI's first run, on ``9504e94``, failed its floorplan targets: the 2.1 cell
  counts were judged on the placed netlist, which holds 5,858 SLVT cells
  before the power recovery after the tree. ``f33d536`` judges them on the
  final layout alone, and CI then passed 4 of 4 steps in 529 s from a fresh
  clone with an empty HOME, alone on the machine (the DRC seeds stopped
  for the while).
- ``flow/eco.tcl`` failed when two or more cells came out of one chain.
  It was fixed after ``17bbd5d``, and the 2.1 layout takes one cell out, so
  the layout is the same.
- The trial layouts of r19 and r20 were not signed off in full.
