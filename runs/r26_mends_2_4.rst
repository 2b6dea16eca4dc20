r26: four RTL mends, the bist mode and the routed hold repair
=============================================================

Release 2.4 mends four RTL defects and the bist mode's case values, and is
laid out once from the mended RTL. This record covers the mends, the tests
that show them and the layout trials. r27 is the release.

RTL mends and their tests
-------------------------

Each test was written from the specification and the interface
description, not from the RTL. Each failed on the 2.3 RTL and passes on the
mended RTL at 943 and 833 ps. The four tests join existing runs, so the
bench keeps the twelve runs that the sign-off allows.

==========================  ====================================  ==========================================
test (run)                  2.3 RTL                               mended RTL
==========================  ====================================  ==========================================
``result_rate``             666.7 passes per kcycle, 525          1,000 passes per kcycle, no refusal;
(``latency,result_rate``)   refusals, BACKPRESSURE set; 32        32 results in 32 cycles
                            waiting results took 47 cycles
``bist_stopped``            BIST done never came; 19 packets in   done 1,294 and 1,188 cycles after the
(``bist_traffic,...``)      flight never answered                 selection; every packet answered
``reset_cut``               CONTROL write cuts failed 79 of 104   0 of 104, 0 of 56, 0 of 56 at both
(``resets,reset_cut``)      (943 ps), TRANS_HI 43 of 56, EVENTS   periods
                            12 of 56
``bist_reselect``           poll 297 cycles after the new         polls at 297 and 721 cycles read 0
(``bist_fault,...``)        selection read done and fail bits     until the new March ends
==========================  ====================================  ==========================================

- Result output: a third place behind the store's read, so a read still
  finds room with the head waiting and a read in flight. ``res_ready``
  stays off the read path.
- BIST drain: re-entries, held first passes and the open packet's beats are
  held by STOP only while BIST is not selected.
- BIST: done and the fail bits clear when the engine takes the selection.
- APB crossing: the core takes a request only once it has seen it low since
  the core reset, and answers one still up 31 cycles after the release with
  an error. A request that reaches the synchronizer in the last two cycles
  of the reset is still carried out (listed as open).

All twelve runs passed at both periods on the mended RTL (24 simulator
runs). Synthesis: 59,881 cells against 58,921, 284 more registers.

The bist mode
-------------

The bist mode's case value 1 on ``u_mbist.active*`` held the March off,
since the kit's flops have only QN, and it also caught the four header
copies. The five registers are now named exactly and each pin takes its
polarity. ``make constraints`` checks each macro's BIST select. On the 2.3
placement with the 2.3 constraints::

    BIST select of u_context_store.u_rf.u_macro at u_mbist.active$_SDFFE_PP0P_/QN is 1, not 0 (March off)
    u_header_buffer.g_macro[0].u_sram.u_macro address reached from 52 registers other than the March's, ...

With the new lines it prints ``BIST select checked at 13 macros`` and
``CONSTRAINTS bist clean``. With the March on, 172 registers of the
state-table write forwarding sit behind a gate held shut, which the check
leaves out and counts.

Layout trials
-------------

The first layout of the mended RTL (final DEF ``a51768299062``) met timing
at sign-off (setup +28.5 ps, hold +8.0 ps at 833 ps; 114 mW, +125.7 ps at
943 ps) but missed two counts::

    10709 hold cells over 9957
    76377 placed cells over 76000

The tree stage took 1,150 more hold buffers than on 2.3 (3,115 ends against
2,339), mostly the third place's data inputs from the result store. The
routing stage's two repairs added 2,843 buffers for 21 ends, since the
layout tool's default pads ends that meet the margin narrowly. Buffering
only ends under 9 ps in both repairs (trial A) gave 8,284 hold cells and
73,952 placed cells, with sign-off setup +28.8 ps and hold +7.47 ps at
833 ps (``--only slack``). Sign-off read hold 1.6 ps under the final
report, so the release uses 10 ps.

==========================  ===========  ===========  =========  ========
layout                      hold cells   placed       setup      hold
==========================  ===========  ===========  =========  ========
2.3                         9,587        74,512       +28.5 ps   +8.05 ps
2.4 netlist, padded         10,709       76,377       +28.5 ps   +8.0 ps
trial A, missed only, 9 ps  8,284        73,952       +28.8 ps   +7.47 ps
release, missed only, 10    8,520        74,188       +28.7 ps   +8.58 ps
==========================  ===========  ===========  =========  ========
