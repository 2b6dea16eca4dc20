r17: release 2.0, the 1.2 GHz grade
====================================

Release 2.0 is one new layout with the function of 1.2, signed off at
833 ps by ``signoff/tirano_prs_1200.toml`` and at 943 ps by
``signoff/tirano_prs.toml``.

How it was run
--------------

A clean clone of commit ``b5a633b`` with an empty build folder ran ``make
-j2 signoff SIGNOFF_FLAGS="--record -j 14"``. It rebuilt 1.0 to 1.2 from
``ac90856`` (final DEF hashes ``b85d5270eabe``, ``33938a25370c`` and
``6cd873f8468d``, equal to r12's) and the 2.0 layout to GDS (final DEF
``1e994536bc95``, the same as layout int6 of r16). Its first whole run was
killed by the kernel for want of memory, while other runs shared the
machine, so the whole runs were started again in a clone of ``afe53cd``
(documents and the drop-map target changed since) placed beside the
project's folder, with the same build folder: every stage reported its
inputs unchanged and the runs began afresh, alone on the machine. The
release run ``rel20`` then ran on the same build, with its own ``--out``.

==================  ======================================  =======================================
run                 what                                    verdict
==================  ======================================  =======================================
tirano_prs_1200     whole sign-off at 833 ps, recorded      SIGNOFF PASS, 29 checks
tirano_prs          whole sign-off at 943 ps, recorded      SIGNOFF PASS, 28 checks (frozen is the
                                                            grade's alone)
..                  own checks                              four-state, scan shift, clocks,
                                                            targets, checkerboard at 833 ps: all
                                                            passed
rel20               release run of tirano_prs_1200          SIGNOFF PASS, 30 checks, the record
                                                            check among them
==================  ======================================  =======================================

``make signoff`` ended with ``signoff: every check passed``. The check lines
of ``tirano_prs_1200`` (``build/signoff/tirano_prs_1200.log``)::

    PASS  lock         3 of 3 items passed
    PASS  bench        17 of 17 items passed
    PASS  frozen       4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   25 of 25 items passed
    PASS  slack        78 of 78 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  crossings    15 of 15 items passed
    PASS  clocks       44 of 44 items passed
    PASS  sdc          40 of 40 items passed
    PASS  constrained  33 of 33 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS tirano_prs_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(placement, size, structure, grid, design, macros, parasitics, corners and
exceptions also passed.) Its figures: power 123.91 mW, setup +30.9 ps and
hold +7.1 ps, 58,762 cells after synthesis. The run at 943 ps gave power
110.76 mW, setup +122.5 ps (``rst_n`` to ``in_ready``, +140.9 ps on
registers) and the same hold.

Margins against release 1.2
---------------------------

``flow/margins.py`` sets each worst slack of a run beside that of the 1.2
run of ``make release-1.2`` (``tirano_prs_eco2``, 943 ps). In ps, the
functional mode, and the same in bist and capture:

======  =============  =========  =========  =======  =========  =======
corner  item           1.2 at     2.0 at     change   2.0 at     gained
                       943 ps     833 ps              943 ps
======  =============  =========  =========  =======  =========  =======
SS      setup              +16.7      +30.9    +14.2     +140.9   +124.2
SS      hold               +20.2      +19.5     -0.7      +19.5     -0.7
SS      output setup       +81.5      +61.0    -20.5     +122.5    +41.1
SS      output hold        +79.3      +77.8     -1.5      +77.8     -1.5
SS      recovery          +658.1     +515.3   -142.8     +625.3    -32.8
TT      setup             +190.8     +129.9    -60.9     +239.9    +49.1
TT      hold               +12.5      +12.2     -0.4      +12.2     -0.4
TT      output setup      +193.2     +147.4    -45.8     +233.3    +40.0
TT      output hold        +53.5      +51.1     -2.4      +51.1     -2.4
TT      recovery          +729.9     +599.0   -130.8     +709.0    -20.8
FF      setup             +259.8     +181.1    -78.8     +291.1    +31.2
FF      hold                +6.9       +7.1     +0.2       +7.1     +0.2
FF      output setup      +254.1     +196.0    -58.1     +280.0    +25.8
FF      output hold        +36.9      +33.9     -3.0      +33.9     -3.0
FF      recovery          +767.9     +640.5   -127.4     +750.5    -17.4
======  =============  =========  =========  =======  =========  =======

- At 833 ps the layout keeps more setup margin at SS (+30.9 ps) than 1.2
  kept at 943 ps (+16.7 ps). The worst path is still the header write data,
  now from a per-macro copy (``u_header_buffer.g_macro[0].zero``).
- At 943 ps the same layout gains 124.2 ps of setup at SS against 1.2.
- Hold moves by less than 1 ps at FF, since the repairs aim at the same
  margins.
- Setup at TT and FF falls at 833 ps, where the worst paths are
  ``in_valid`` to the ingress clock gate's enable, whose budget is in ps
  and so takes the whole cut of the period.
- Recovery is ``rst_n`` to its synchronizer within one period, so it
  follows the period. The output setup rows are ``rst_n`` to ``in_ready``.

Clock, power and drop
---------------------

============================  ==================  ==================
figure                        833 ps              limit or aim
============================  ==================  ==================
power at SS, workload         123.9 mW            ..
drop per rail, VDD            1.63% (10.3 mV)     2.4%, aim 2.2%
drop per rail, VSS            2.10% (13.2 mV)     2.4%, aim 2.2%
checkerboard, VDD             2.28% (14.4 mV)     2.4%
checkerboard, VSS             2.06% (13.0 mV)     2.4%
clk insertion, SS and FF      289.6 / 175.5 ps    350 ps
clk skew, SS and FF           70.9 / 35.6 ps      80 ps
port skew, clk at SS          33.4 ps             41.7 ps
============================  ==================  ==================

The worst VSS point is still the result store on the east edge
(``u_result_assembly.g_store[1]``), now with 13.2 mV against 14.5 mV at 1.2
and at 14 mW more power. Under the checkerboard reading VDD is the closer
rail (2.28%), at the state tables west of the centre. Insertion and skew
come from ``make clocks-final``, the rest from sign-off.

DRC coverage
------------

The deck runs on 74 of the die's 368 windows a run, drawn by the seed.
Both whole runs and the release run drew the default seed's 74 windows.
``--only drc --seed 1`` and ``--seed 9`` ran on layout int6, which has the
same DEF, and the three draws reached 165 windows (``flow/drc_windows.py``).
Every window was clean. Seed 2 was started as well but had not finished by
the release, so the union stays below the 258 windows of 1.2 (r12), and full DRC coverage
of the 2.0 layout, the new M5 straps over the result store among it, stays
open.

What did not go to plan
-----------------------

- The first whole run of the clean clone was killed by the kernel's
  out-of-memory handler (its 11 GB main process) while a CI trial and
  other sign-off groups shared the machine. The runs were started again
  alone, as above.
- The clean clone's build folder was made from ``b5a633b`` and then used
  by a clone of ``afe53cd``, which differs in documents and in the drop-map
  target. Every stage reported its inputs unchanged there, and the final
  DEF hash is the same as layout int6's.
- CI (``bash .ci/run``) passed 5 of 5 steps from a fresh clone of
  ``afe53cd`` with an empty HOME, in 53 minutes on a machine shared with the
  whole run at 943 ps. The two early sign-off runs then ran one after the
  other, and they now run side by side (``d7f48e5``); that version was not
  timed here.
