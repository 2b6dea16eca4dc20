r20: closure of release 2.1
===========================

Each layout below ran ``make final`` at four threads in a working copy of
its own, and each was judged at the flow's final extraction. The trials'
sources were kept only where they became commits: T13 is ``b74d421``, and
its changes over the earlier trials are in the commits before it. Figures are the
flow's own unless marked as sign-off. Setup is the worst of the ``clk`` and
``path delay`` groups (the latter holds ``scan_out`` and the ``rst_n``
outputs). Hold cells and placed cells are counted
by ``flow/breakdown.py``, SLVT cells from the DEF. Placed cells are given
without fill, taps and macros, as the 2.0 figure of 81,125 is.

Decisions
---------

=====  ==================================================  =======  =======  ======  ======  =====
run    change                                              setup    hold     hold    SLVT    tree
                                                           SS (ps)  FF (ps)  cells   cells   bufs
=====  ==================================================  =======  =======  ======  ======  =====
2.0    (r17)                                               +11.9    +8.1     16,596  5,597   887
T3     2.1 RTL (parsing gates, macro clock gates), HB4     -22.1    ..       13,395  ..      997
T5     scan order by falling arrival, runs of 8            -98.7    +8.0     11,939  ..      ..
T6     scan order by clock leaf, runs of 32; hold repair   -14.9    +9.2     7,707   ..      997
       keeps the setup margin; shift D inputs left out
T7     header write data padded with buffers               -24.7    +8.8     9,947   ..      ..
T8     routed repair with buffers only; header window 30   +13.1    +7.9     9,840   8,245   997
T9     macro gates fed three levels above the leaf         +14.5    +10.2    9,805   5,010   997
T10    leaves at -load_ratio 0.8                           -8.3     +7.8     7,543   6,300   867
T11    T10 with setup margins 18/8                         -110.3   +7.6     7,536   6,532   867
T12    T11 with power recovery                             -10.1    +6.7     7,972   4,203   867
T13    T10 with power recovery, shift sessions as at 2.0   +12.6    +7.8     9,347   4,046   867
       with buffers, routed hold margin 5
T14    T13 with setup margins 20/10                        +0.2     +8.1     9,356   4,242   867
T15    T13 with routed hold margin 7                       -6.5     +9.6     10,115  4,046   867
=====  ==================================================  =======  =======  ======  ======  =====

T13 (final DEF ``bbc65a17138d``) with the ECO stage below is the 2.1 layout
(``1d83e9600040``).

Sign-off of T13 and the ECO
---------------------------

A run of ``slack``, ``electrical``, ``clocks``, ``crossings``, ``frozen``,
``power`` and ``ir`` on T13 passed every check. Its worst setup at SS was
chain 15's tail to ``scan_out[15]`` at +21.6 ps, under the release's +25 ps,
the ``clk`` group's +25.8 ps, and hold at FF +7.7 ps. That tail's shift hold
at FF stood at +34.3 ps, padded on placement estimates. The ECO stage
(``flow/eco.tcl``) takes hold cells out of such a chain from its port end
while the hold keeps the routed margin plus 3 ps: one cell came out, and the
flow read the output's setup at +28.5 ps against +18.5 ps. The ECO changed
no other net.

- **Macro clock gates (T3).** The sign-off power check read 71.1 mW on the
  T3 layout against 123.9 mW for 2.0: the macros fell from 103.2 to 52.6 mW,
  as the budget of r18 expected. Every later layout has the same RTL.
- **Scan order (T5, T6).** Ordering each run of eight flops by falling
  clock arrival cut the scan ends with a hold cell only from 8,522 to 6,888.
  The arrivals of chain neighbours differed by under 5 ps at all but 889
  links, so skew was not the cause. What a link loses is the derate on the
  differing parts of its two clock paths. Grouping by clock leaf in runs of
  32 cut the links between leaves from 12,595 to 4,901 of 18,267 (counted
  on the T5 layout), and on T6 the scan ends with a hold cell fell to 3,277.
- **Delay cells where setup is short (T3 to T8).** An HB4xp67 driving a
  long wire at the header write data took 192 to 205 ps at SS, and the
  hold repair on the tree could not see it coming. The header write data
  got buffers in a second pass (T7), and the routed repair keeps to buffers
  (T8), after its own HB4xp67 made the one miss of T7.
- **Macro clocks (T6 to T9).** With the gate in front, a macro fed as at
  2.0 came one stage later, which cost its read paths setup and so SLVT
  cells (8,245 in T8). Fed one level higher, with the header macros held
  within 30 ps of the latest register, the SLVT count fell to 5,010.
- **Shift sessions (T6, T9, T13).** T6 left the scan flops' D inputs out of
  the shift sessions' hold, reading them as unchecked while ``scan_en`` is
  1. Sign-off's shift mode does check them: on T9 it failed hold by up to
  169 ps at 57 ends, from ``u_apb_regs.request`` to its synchronizer, the
  only ``slack`` failure of that run::

      FAIL  slack        75 of 78 items passed
          fail hold/shift/SS: -0.169 ns (at least 0), u_apb_regs.request$_SDFFE_PP0P_/QN
          to u_apb_regs.u_request_sync.meta$_DFF_P_/D; 57 of 38621 endpoints miss

  T13 times them again as at 2.0. Its shift sessions keep to buffers, since
  they cannot see the functional setup of what they pad: on T9 three
  HB4xp67 on chain 15's tail to ``scan_out`` left that output 19.4 ps at
  sign-off, the worst setup of the run.
- **Tree (T10).** At ``-load_ratio 0.8`` the tree has 867 buffers against
  997, and the scan ends share leaves more often, so hold cells fell by
  2,260. The SLVT count rose to 6,300, and chain 15's tail to ``scan_out``
  missed by 8.3 ps behind two HB4xp67 from the shift session.
- **Power recovery (T12, T13).** Giving slack beyond the margin back to
  power after setup repair took the SLVT count to about 4,000. With the
  shift sessions on buffers (T13) the tail to ``scan_out`` has +18.5 ps.
- **Margins (T12, T14, T15).** Sign-off read setup 5 ps (T9) to 19 ps (2.0)
  above the flow, so the setup margins stay 25 and 12 ps: at 18/8 and at
  20/10 the flow ended at -110.3 and +0.2 ps. Sign-off read hold 1 ps below
  the flow on both layouts. A routed hold margin of 7 ps took the hold
  cells over the target and cost 19 ps of setup, so it is 5 ps.

Tried and dropped
-----------------

- A build skew target of 20 ps in place of 40 ps changed nothing (the built
  tree had 14 ps), and ``repair_clock_tree -max_skew 20`` took the timer's
  skew from 55.7 to 52.4 ps and 31 hold cells.

Not run on these trial layouts: the sign-off checks other than those named
(T3 power; T9 slack, electrical, clocks, power, drop). The sign-off of T13
is in r21.
