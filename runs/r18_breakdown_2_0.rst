r18: breakdown of release 2.0 at 833 ps
=======================================

This is the baseline of every 2.1 figure. We rebuilt the 2.0 layout from
its commit (``56631ed``, final DEF ``1e994536bc95``, the same hash as r17)
and ran the sign-off power check on it alone, at SS on the workload at
833 ps::

    signoff run signoff/tirano_prs_1200.toml --only power -j 4 \
        -D synth_dir=$BASE/synth -D layout_dir=$BASE/flow --out $BASE/power
    python3 flow/breakdown.py --def $BASE/flow/final.def --power-dir $BASE/power \
        --limits signoff/tirano_prs_1200.limits.toml --out $BASE/breakdown
    make macro-duty          # on the 2.0 RTL

The power check gave 123.91 mW, the figure of r17.

Power by group and by unit
--------------------------

``flow/breakdown.py`` adds up the power run's per-instance table. The
limits' stated macro power (4 x 4.53 + 5 x 1.70 + 4 x 0.91 = 30.26 mW) comes
on top of the macros' own Liberty power, as in the sign-off total.

=================  ========  =========  =======  ============  =========
group (mW)         internal  switching  leakage  stated macro  total
=================  ========  =========  =======  ============  =========
clock network      1.86      2.57       0.30     ..            4.73
registers          9.06      1.20       0.47     ..            10.72
combinational      1.89      2.36       0.98     ..            5.22
macros             71.09     0.22       1.68     30.26         103.24
sum                83.89     6.35       3.42     30.26         123.91
=================  ========  =========  =======  ============  =========

==================  ==========  ====================  ==========
unit                total (mW)  of which macros (mW)  flops
==================  ==========  ====================  ==========
u_result_assembly   34.11       33.17                 751
u_header_buffer     33.95       31.74                 4,269
g_step[0] to [3]    38.11       30.04                 6,205
u_context_store     8.36        8.29                  1
u_ingress           3.28        ..                    2,717
u_realign           2.87        ..                    1,412
u_transition_table  2.20        ..                    2,176
the rest            1.04        ..                    833
==================  ==========  ====================  ==========

Unnamed cells (synthesis, repair and clock cells) are shared among the
units in proportion to the named cells they feed.

- The macros draw 83% of the block. Their Liberty views put 1.345 pJ on
  each rise and each fall of every clock pin, enabled or not, so each pin
  costs 3.23 mW at 1.2 GHz: 6.46 mW for a register file (``wclk`` and
  ``rclk``) and 3.23 mW for a header macro, 71.1 mW in all. The enable pins
  cost 0.013 pJ a transition.
- Hold cells draw 1.17 mW, the clock network 4.73 mW.

Cells by kind
-------------

=======================================  ===========  ========================
kind                                     cells        recognized by
=======================================  ===========  ========================
logic                                    58,518       flops, synthesis and
                                                      ``remap`` cells
hold repair                              16,596       ``hold*``
other repair buffers                     3,999        ``rebuffer``, port and
                                                      slew buffers
clock buffers and gates                  979          ``clkbuf*``, ICG
taps and ties                            4,179        tap cells, tie cells
spares                                   759          ``spare_*``
placed cells without fill                85,030       ..
without taps and macros                  81,125       the 2.0 figure
=======================================  ===========  ========================

Hold cells by endpoint class
----------------------------

Each chain of hold cells is followed from its driver to its loads. The
hold constraint is read from the FF Liberty at 10 ps slews, and a chain's
delay is summed from the Liberty and the layout's wire load.

=========================  =========  ==========  ========  ==========  =============  ========
class                      endpoints  hold cells  per end   constraint  chain delay    HB4xp67
                                                            (ps)        median (ps)    cells
=========================  =========  ==========  ========  ==========  =============  ========
scan shift (SI pins)       8,148      10,580      1.30      2.9 to 7.2  11.5           8,227
register to register       2,430      2,851       1.17      2.1 to 11.2 11.4           2,611
other inputs (``in_*``)    524        1,160       2.21      4.4 to 4.9  28.3           630
header write data          482        1,960       4.07      50.0        58.4           939
APB and TAP inputs         149        35          0.23      not read    16.5           149
context/result data        5          8           1.60      50.0        17.3           5
macro enables              2          2           1.00      50.0        18.1           2
all                        11,740     16,596      ..        ..          ..             12,563
=========================  =========  ==========  ========  ==========  =============  ========

The HB4xp67 column is the sum over endpoints of the chain's FF delay over
the cell's FF delay, rounded up. It is an upper bound, since the chain's
delay is what the repair put there, not the shortfall before it. No chain
ends on a mask pin or on a state-table pin.

================  ======  ======  ========
cell (LVT)        SS ps   FF ps   um2
================  ======  ======  ========
BUFx2             21.5    12.4    0.073
BUFx4             27.3    15.9    0.102
HB1xp67           28.1    15.3    0.058
HB2xp67           41.2    22.0    0.073
HB3xp67           56.0    29.5    0.088
HB4xp67           72.3    37.8    0.102
================  ======  ======  ========

(10 ps input slew, 1.44 fF load; RVT cells are 20 to 35% slower.)

- Whole cells decide the count. The scan-shift and register classes need
  one cell at most ends, and a one-cell fix stays one cell, so the delay
  cells alone would take the count only from 16,596 to about 12,560.
- Only the header write data and the ingress inputs need chains, and there
  an HB4xp67 does the work of two to four buffers, at 72 ps on the slow
  corner on the worst setup path.
- The scan-shift ends are the cause to remove. Neighbours in a chain sit
  on different clock leaves, and the parts of their clock paths that
  differ take the 5% derate, so a link with no skew at all keeps only a
  few ps of its 19 ps.

Clock gating and duty
---------------------

Flops behind a gate over all flops, per unit: steps 98.6 to 99.7%, header
buffer 98.2%, realign 90.1%, result assembly 74.2%, transition table 70.6%
(the 640 compare-bank flops run on ``clk``), ingress 58.4%, APB registers
35.9%, arbiter 0%; 84.2% of 18,364 flops in all. The gates' enables, read
as the share of time high from the power run's activity: a step's B, C and
output stages and the window copies 35.5%, the ingress beat gate 19.9%,
the output head 19.9%, the transition entries 0.8%. The 16 write-queue
gates of the header buffer read 0%, which we have not cross-checked.

The workload keeps a pass in every cycle of its traffic, so those gates
open with the valid bit in every such cycle. Of the 6,047 cycles of the
workload, ``make macro-duty`` counts the cycles in which each macro is
enabled: header macros 813 to 1,111, context store 1,515, each result macro
2,150, each state table 2,177.

Budget of the cut
-----------------

The target is 117.7 mW, 6.2 mW under 2.0. Before any RTL change we set
the cuts as follows, each from the figures above:

==========================================================  =========
line                                                        mW
==========================================================  =========
clock gate on each macro's clock pins, enabled with the     -48.9
macro: header 12.92 to 2.04, context 6.46 to 1.62, result
25.84 to 9.19, state tables 25.84 to 9.30
still-parsing bit on each state table's read: steps 2 to    -1.7
4 read for 1,713, 1,713 and 1,523 cycles instead of 2,177
still-parsing bit on the window copies, parse registers     -0.7
and compare banks (2,883 flops, 640 of them ungated now)
hold cells 40% fewer (1.17 mW now)                          -0.5
thirteen clock gates and their enables                      +0.1
sum                                                         -51.7
==========================================================  =========

The macro clock gates carry the cut, since the macros' energy is on their
clock pins and not on their enables. Every other line is under 2 mW, and
the hold cells' line is there for area rather than power.
