r27: release 2.4
================

Release 2.4 is the layout of the mended RTL of r26, final DEF
``551ccaf8753b``, signed off at 833 ps by ``signoff/tirano_prs_1200.toml``
and at 943 ps by ``signoff/tirano_prs.toml``.

How it was run
--------------

One clean clone of commit ``16a91f7`` with an empty build folder ran::

    make -j2 signoff SIGNOFF_FLAGS="--record -j 10"

It rebuilt 1.0 to 1.2 from ``ac90856`` and the layout to GDS, and no run
died. ``runs/signoff.csv`` is that run's record. In the same clone the
release run and ``make handoff`` were started after it.

==================  ==========================================  ========================================
run                 what                                        verdict
==================  ==========================================  ========================================
tirano_prs_1200     whole sign-off at 833 ps, recorded          SIGNOFF PASS, 29 checks, goals 14 of 14
tirano_prs          whole sign-off at 943 ps, recorded          SIGNOFF PASS, 28 checks
checkerboard,       power and drop alone under the              power and ir passed at each grade
checkerboard_1060   checkerboard reading, each grade
..                  own checks                                  four-state, scan shift, clocks,
                                                                targets, scan tail: all passed
==================  ==========================================  ========================================

The goal lines of ``tirano_prs_1200``::

    127.79 (at most 129.9)        power_mw
    0.02869 (at least 0.025)      setup_slack_ns
    0.008578 (at least 0.007)     hold_slack_ns
    1.9048 (at most 2.2)          ir_drop_pct
    0.23711 (at most 0.35)        clock_latency_ns
    0.041226 (at most 0.08)       clock_skew_ns
    0.017748 (at most 0.0417)     port_skew_ns

Drop per rail, VDD / VSS: 1.64 / 1.90% at 833 ps, 1.45 / 1.69% at 943 ps;
checkerboard 2.26 / 1.90% and 2.00 / 1.68%. Power 127.8 and 113.6 mW.

Own checks::

    TARGETS 8520 hold cells, 3795 SLVT cells, 74188 placed cells
    TARGETS scan chains 1160 to 1161 flops, longest step 35.2 um
    CLOCKS clk func slow: 18434 sinks, insertion 284.9 ps, skew 52.0 ps
    CLOCKS clk func fast: 18434 sinks, insertion 179.0 ps, skew 38.9 ps

The stitching record of this layout (``scan_chains.txt``), rebuilt later
from ``fbd3e88``, whose layout inputs are those of ``16a91f7``, with the
same final DEF hash, ends each chain on a
``scan_out`` line at the chain's length; 18,567 flops in all::

    0 1160 scan_out[0] no      ...   8 1160 scan_out[8] no
    9 1161 scan_out[9] yes     ...  15 1161 scan_out[15] yes

Chain 15 has ``clk`` flops at positions 0 to 990 and ``pclk`` flops at
991 to 1160, after the lockup latch.

Coverage 99.3% of lines and 95.7% of branches; mutants 30 of 30 and 19 of
20 in control logic, one more proved equivalent.

Not run or not clean
--------------------

- The release run (``signoff run signoff/tirano_prs_1200.toml --release``,
  own ``--out``) printed SIGNOFF PASS with 30 checks, the record check
  among them (22 of 22). ``make handoff`` built both grades. Its timing
  figures were not compared with the runs figure by figure here.
- The ECO stage's forced hold repair and DRC seed runs were not repeated.
- CI was not run on this commit.
