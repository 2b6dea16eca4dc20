r11: release 1.1, EVENTS and spare cells by ECO
================================================

Release 1.1 adds the EVENTS register and 33 spare-cell clusters to the
routed, filled 1.0 layout by a scripted ECO, and closes the findings of the
1.0 review: power and drop at the slow corner, the hand-off's parasitics, the
hold margin on the APB inputs, and DRC sampling.

All figures below come from one ``make signoff SIGNOFF_FLAGS="--record -j 8"``
in a fresh clone of commit ``778403f`` with an empty build folder. It
rebuilt the 1.0 layout to GDS and signed it off (run out3), then made the
ECO on that database and signed it off (run eco1). The release run rel11
(``signoff run signoff/tirano_prs_eco.toml --release``) ran on the same
build, after ``runs/signoff.csv`` was renewed by the first two.

=========  ============================================  ======================================
run        what                                          verdict
=========  ============================================  ======================================
out3       whole sign-off of 1.0, recorded               SIGNOFF PASS, 28 checks
..         1.0 own checks                                four-state, scan shift, clocks,
                                                         targets, checkerboard: all passed
eco1       whole sign-off of the ECO, recorded           SIGNOFF PASS, 29 checks (frozen too)
..         ECO own checks                                the same five on the patched sources
                                                         and ECO netlist: all passed
rel11      release run of the ECO                        SIGNOFF PASS, 30 checks, the record
                                                         check among them
=========  ============================================  ======================================

The 1.0 layout came out with the final DEF hash ``b85d5270eabe``, the same as
at release 1.0, and the ECO's DEF (``33938a25370c``) equals the one the same
scripts made in the working build.

The check lines of eco1 (``build/signoff/tirano_prs_eco.log``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 94 s
    PASS  structure    7 of 7 items passed, 145 s
    PASS  equiv        6 of 6 items passed, 666 s
    PASS  frozen       5 of 5 items passed, 699 s
    PASS  crossings    16 of 16 items passed, 956 s
    PASS  lvs          7 of 7 items passed, 1069 s
    PASS  electrical   25 of 25 items passed, 1253 s
    PASS  slack        78 of 78 items passed, 1277 s
    PASS  bench        17 of 17 items passed, 1453 s
    PASS  rtl          6 of 6 items passed, 1520 s
    PASS  coverage     3 of 3 items passed, 1874 s
    PASS  power        5 of 5 items passed, 2086 s
    PASS  gatesim      24 of 24 items passed, 2695 s
    PASS  routing      6 of 6 items passed, 2824 s
    PASS  ir           2 of 2 items passed, 2950 s
    PASS  drc          3 of 3 items passed, 3308 s
    PASS  mutants      2 of 2 items passed, 3419 s
    PASS  clocks       44 of 44 items passed, 4424 s
    PASS  constrained  33 of 33 items passed, 4424 s
    PASS  sdc          40 of 40 items passed, 4428 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tirano_prs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(grid, size, design, macros, parasitics, corners, exceptions and goals also
passed; the lines are left out here.) Coverage on the patched RTL is 98.4%
of lines and 94.7% of branches; mutants 30 of 30 with the enable checker and
27 of 30 (90%) and 19 of 20 (95%) by the main bench, which binds at a
release, with the same survivor as 1.0.

How the ECO was made
--------------------

The change is one patch of the 1.0 sources (``eco/events.patch``), applied
by make to a copy in the build folder, and one layout session on the 1.0
database (``eco/eco.tcl``):

#. Netlist edits (``eco/netlist.tcl``). The APB decode's ``paddr[3]`` loads
   move to a new gate that reads 0 at 0x00C, so EVENTS takes CONTROL's
   handshake with index 1. The read word's bits 1 and 2, the answer
   register's bits 0 to 2 and the stop bit's data input each get one or two
   gates in front. The three flags, their set and clear logic and the
   buffers of the long nets to the APB registers are new, 48 cells in all.
   The flags hang on the ungated ``clk`` leaf of ``head_valid``.
#. Placement into fill. Each new cell goes into the nearest open span of
   fill or decap of its row, found from an index of the rows; only the fill
   under it is removed, and the rest of its span is filled again.
#. Scan. Each flag joins the chain among 0 to 9 (one flop short at 1.0)
   where it adds the least wire between two ``clk`` flops, each a different
   chain: ``events[0]`` chain 2 (0.0 um), ``events[1]`` chain 1 (5.6 um),
   ``events[2]`` chain 3 (16.2 um).
#. Spares: 33 clusters of 23 cells on a 27 um grid, 759 cells.
#. Routing. An incremental global route of the touched nets (158 nets, 3.2 mm)
   and a detailed route, which closed with 0 violations in five iterations.
#. Hold. Timed as sign-off times, at the fast corner on the router's own
   extraction: delay buffers before a new register pin under 10 ps, and
   after the port buffer of an APB input under 12 ps. Three rounds at most,
   each routed again.

The first edit already passed ``equiv`` (against a synthesis of the patched
RTL) and ``frozen`` before routing. On the way to the last script:

- ``events[2]``'s scan input came out at -7.1 ps of hold at FF. Its new
  neighbour in chain 3 hangs on an earlier leaf. Three delay buffers took it
  to +23 ps.
- The extraction held in memory read that path 12 ps better than the same
  extraction written to a file and read back, which is what the final
  reports use. The hold rounds now read it back from a file.
- Buffers placed right beside the APB port buffers at the die's south edge
  left 7 shorts on M1 that the router did not clear ("more nets than
  tracks"). They now go halfway from the port buffer to its loads.
- The router's own buffer insertion legalized its buffers by moving 2,970
  cells of the 1.0 layout, which ``frozen`` (placement) failed. The script
  now makes each buffer itself and places it like every other new cell.
- The old wire of a split net shorted the new net (four extraction faults),
  so both nets of a new buffer are routed anew.
- The flags were first named with plain brackets, unlike every other
  register, and sign-off's power check could not match its parasitics to
  the layout. They are now named with escaped brackets.

Frozen figures
--------------

Sign-off's ``frozen`` check held the ECO layout against the 1.0 database
with keep = ports, placement, pins, pin_order and outline, and passed with
0 changes in each.

======================  =====  ==================================================
figure                  eco1   made of
======================  =====  ==================================================
cells added             825    48 of the change, 18 delay buffers for hold
                               (15 APB inputs, 3 on ``events[2]``'s scan input),
                               759 spare cells
cells removed           0      783 fill and decap cells were taken out under the
                               new cells and their spans filled again; sign-off
                               does not count fill
cells resized           0
cells moved             0
nets rerouted           386
======================  =====  ==================================================

Synthesis of the patched RTL, the reference of ``equiv``, gave 60,885 cells
(60,934 for 1.0). The layout holds 85,322 placed cells (84,497), SLVT 6.2%
(``make eco-targets-final``).

Margins, 1.0 against 1.1
------------------------

Worst slack of each mode and corner from the two recorded runs, in ps:

=========  ======  =====  ==========  ==========  ======
mode       corner  check  1.0 (out3)  1.1 (eco1)  change
=========  ======  =====  ==========  ==========  ======
func       SS      setup       +16.7       +16.7    -0.0
func       SS      hold        +20.2       +20.2    -0.0
func       TT      setup      +199.0      +199.5    +0.4
func       TT      hold        +12.1       +12.5    +0.5
func       FF      setup      +258.6      +258.5    -0.1
func       FF      hold         +6.5        +6.9    +0.4
shift      SS      setup     +4287.4     +4277.8    -9.6
shift      SS      hold        +20.2       +20.2    -0.0
shift      TT      setup     +4489.4     +4482.6    -6.8
shift      TT      hold        +12.1       +12.5    +0.5
shift      FF      setup     +4600.8     +4595.8    -5.0
shift      FF      hold         +6.5        +6.9    +0.4
capture    SS      setup       +16.7       +16.7    -0.0
capture    SS      hold        +20.2       +20.2    -0.0
capture    TT      setup      +202.1      +201.3    -0.8
capture    TT      hold        +12.1       +12.5    +0.5
capture    FF      setup      +268.4      +268.4    -0.0
capture    FF      hold         +6.5        +6.9    +0.4
bist       SS      setup       +16.7       +16.7    -0.0
bist       SS      hold        +20.2       +20.2    -0.0
bist       TT      setup      +199.0      +199.5    +0.4
bist       TT      hold        +12.1       +12.5    +0.5
bist       FF      setup      +258.6      +258.5    -0.1
bist       FF      hold         +6.5        +6.9    +0.4
=========  ======  =====  ==========  ==========  ======

Every figure stays within 2 ps but shift-mode setup, which lost 9.6 ps at
SS, 6.8 at TT and 5.0 at FF. The path is the same in both releases,
``paddr[11]`` to ``u_apb_regs.read_word[9]``, against the APB input budget
of half the 10 ns shift period. Its arrival went from 5.7046 to 5.7143 ns at
SS: the new EVENTS decode puts an input of an OR4 on each of ``paddr[4]`` to
``paddr[11]`` behind their port buffers, which slows the decode gates of the
1.0 logic on the same nets. It keeps 4.28 ns of slack. The hold figure at FF
is now ``tdi`` to ``u_tap.data_shift[31]`` (+6.9 ps); the APB inputs that set
1.0's +6.5 ps have their delay buffers, and the worst of them is now
``paddr[7]`` with +12.8 ps.

Clocks (``make clocks-final`` and sign-off ``clocks``): insertion 302.2 ps at
SS (302.1), skew 66.6 ps at SS and 63.5 ps at FF (66.6 and 63.9), port skew
26.0 ps (26.0). The flags sit on the leaf of ``head_valid``, a port register
already, so the port window did not move.

Power and drop at the slow corner
---------------------------------

Both releases at SS, 0.63 V and 100 C, macros counted as sign-off counts
them (91.4 mW):

=================  ==========================  ==========================
reading            1.0 (out3)                  1.1 (eco1)
=================  ==========================  ==========================
power              109.79 mW, leakage 3.382    109.80 mW, leakage 3.389
per rail, VDD      1.26% (7.95 mV)             1.26% (7.95 mV)
per rail, VSS      2.30% (14.5 mV)             2.30% (14.5 mV)
checkerboard, VDD  1.69% (10.6 mV)             1.69% (10.6 mV)
checkerboard, VSS  2.25% (14.2 mV)             2.25% (14.2 mV)
=================  ==========================  ==========================

The worst VSS point is the result store at the east edge (143.78, 97.44).
Both meet 2.4%; VSS misses the specification's 2.1% aim by 0.2 points, as it
did at 1.0 once power moved to SS (run out2 read 1.88% at TT). The ECO left
the grid as it was, and the release notes (section Release 1.1, "Spares and
grid") name the stronger grid for the next full layout. The spares and new cells added 0.01 mW.

Hand-off parasitics
-------------------

The hand-off now carries sign-off's own SPEF of each corner, and its Liberty
views and timing reports are made from them, timed as sign-off times (OCV
with pessimism removal, recovery, removal and gating checks, and the inputs
of one gate taken one at a time). ``timing/against_signoff.rpt`` sets each
mode and corner's worst setup and hold beside sign-off's. On the 1.0 run
out2 15 of 16 figures agreed within 1 ps; capture at FF read setup 5.8 ps
worse, at ``scan_out[0]``, because the layout tool takes the early arrival
of the port budget's reference register as an output's capture edge.

The flow's own extraction stands from sign-off's as follows (1.0 layout,
same scripts):

==================  ============================  ============================
mode, corner        setup: flow / sign-off SPEF   hold: flow / sign-off SPEF
==================  ============================  ============================
func, SS            +5.47 / +16.69                +20.49 / +20.19
func, FF            +256.60 / +258.04             +6.66 / +6.48
shift, SS           +4276.36 / +4287.44           +20.49 / +20.19
capture, FF         +262.68 / +262.66             +6.66 / +6.48
==================  ============================  ============================

Its total net capacitance is 148.0 pF against sign-off's 134.7 pF (+9.8%
over 86,971 nets; per net a median of +15%), so the flow's setup figures are
about 11 ps pessimistic at SS.

``make handoff`` on the same build gave the 1.1 hand-off from run eco1. Its
worst setup and hold agree with sign-off within 1 ps in every mode and
corner but capture at FF, where setup reads 8.0 ps pessimistic at
``scan_out[0]`` for the reason above:

=========  ======  ==========  ==========  ==========  ==========
mode       corner  setup       sign-off    hold        sign-off
=========  ======  ==========  ==========  ==========  ==========
func       slow    +16.683     +16.703     +20.183     +20.197
func       fast    +258.283    +258.542    +6.885      +6.855
shift      slow    +4277.859   +4277.796   +20.183     +20.197
shift      fast    +4595.730   +4595.762   +6.885      +6.855
capture    fast    +260.373    +268.390    +6.885      +6.855
bist       fast    +258.283    +258.542    +6.885      +6.855
=========  ======  ==========  ==========  ==========  ==========

Its IR reports read the run's own figures at 0.63 V (VSS 14.46 mV, 2.30%,
at ``u_result_assembly.g_store[1]``).

DRC sampling
------------

On a die of this size the deck runs on a fifth of the 10 um windows, 74 of
368, drawn by the run's seed. At the release the ECO layout was also checked
with four more seeds, each in a run of its own:

=======================  ==============  ==========  ===============  ============
run                      windows         drc         rule violations  stock markers
=======================  ==============  ==========  ===============  ============
eco1 (the run's draw)    74 of 368       PASS        0                195,982
``--seed 1``             74 of 368       PASS        0                198,644
``--seed 2``             74 of 368       PASS        0                201,429
``--seed 3``             74 of 368       PASS        0                202,260
``--seed 4``             74 of 368       PASS        0                201,428
=======================  ==============  ==========  ===============  ============

Each seed ran as ``signoff run signoff/tirano_prs_eco.toml --only drc --seed N``
with its own ``--out`` on the release build, and printed SIGNOFF PARTIAL with
drc passed. Stock markers lie in the 14 rules that stock blocks break too,
which the command does not judge. The draws overlap, so the five runs cover
at most 370 window draws of the 368 windows, and some windows were not
checked by any of them.

CI
--

``bash .ci/run`` from a fresh clone of ``a0196a3`` with an empty HOME and an
empty build folder printed "ci: 6 passed, 0 failed" in 756 s (12.6 minutes),
while the last timing audits of rel11 still ran on the machine. It checks
the lock and design of the frozen 1.0 sources, makes the patched copy, runs
its bench, coverage and mutants, the 1.0 flow through placement with its
checks and equivalence, the early sign-off and both four-state checks.

Not checked
-----------

- The spare cells are not simulated or timed in use; sign-off sees them tied
  off, and their use is described, not tried.
- The APB delay buffers were chosen on the router's extraction, which reads
  APB hold within 0.2 ps of sign-off's parasitics; ``paddr[7]`` came out at
  +12.8 ps by sign-off's parasitics without a buffer.
- The TAP inputs keep +6.9 ps of hold at FF and were not buffered; the
  integration notes ask the top to launch them from the falling edge of
  ``tck``.
- DRC remains sampled: five draws of 74 windows each (the run's own and four
  more seeds), not the whole die.
- No ATPG pattern set was made, as at 1.0.
