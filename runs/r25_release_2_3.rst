r25: release 2.3
================

Release 2.3 keeps the 2.2 layout, final DEF ``b4720616c0b8``, and is signed
off again with the flow, bench and goals of r24, at 833 ps by
``signoff/tirano_prs_1200.toml`` and at 943 ps by ``signoff/tirano_prs.toml``.

How it was run
--------------

The disk had 98 GB free after old run folders outside the build folder were
removed. One clean clone of commit ``f9127dc``, beside the project's folder,
with an empty build folder, ran::

    make -j2 signoff SIGNOFF_FLAGS="--record -j 10"

It rebuilt 1.0 to 1.2 from ``ac90856`` with r12's three DEF hashes
(``b85d5270eabe``, ``33938a25370c``, ``6cd873f8468d``) and the layout to
GDS, whose final DEF hash is ``b4720616c0b8``, and no run died. The
figures it recorded equal r23's, so ``runs/signoff.csv`` did not change. In
the same clone, after the whole runs, the release run ``signoff run
signoff/tirano_prs_1200.toml --release -j 12`` ran with its own ``--out``,
and beside it ``make release-2.0-def`` rebuilt release 2.0 from
``56631ed`` with its hash ``1e994536bc95`` and ``make handoff`` built the
hand-off of both grades. CI (``bash .ci/run``) passed 4 of 4 steps from a
fresh clone of ``d482b58`` with an empty HOME in about 15 minutes, beside
the whole runs.

==================  ==========================================  ========================================
run                 what                                        verdict
==================  ==========================================  ========================================
tirano_prs_1200     whole sign-off at 833 ps, recorded          SIGNOFF PASS, 29 checks (goals 14 of
                                                                14, the 2.3 goals among them)
tirano_prs          whole sign-off at 943 ps, recorded          SIGNOFF PASS, 28 checks (frozen is the
                                                                1.2 GHz grade's alone)
checkerboard,       power and drop alone under the              PARTIAL, power and ir passed at each
checkerboard_1060   checkerboard reading, each grade            grade
..                  own checks                                  four-state, scan shift, clocks,
                                                                targets, scan tail: all passed
rel23               release run of tirano_prs_1200              SIGNOFF PASS, 30 checks, the record
                                                                check among them (22 of 22)
==================  ==========================================  ========================================

The goal lines of ``tirano_prs_1200``::

    power_mw 128.57 (at most 129.9)
    setup_slack_ns 0.028452 (at least 0.025)
    hold_slack_ns 0.00805 (at least 0.007)
    ir_drop_pct 1.9144 (at most 2.2)
    clock_latency_ns 0.2325 (at most 0.35)
    clock_skew_ns 0.0528 (at most 0.08)
    port_skew_ns 0.0235 (at most 0.0417)

The port skew goal reads sign-off's worst figure over the modes, which is
the shift mode's 23.5 ps. In the functional mode it is 20.9 ps at SS.

Power and drop, from the hand-off's IR reports of these runs::

    833 ps  per rail      VDD 10.35 mV 1.64%  VSS 12.06 mV 1.91%   128.6 mW, window 3439.87 to 4922.61 ns
    833 ps  checkerboard  VDD 14.25 mV 2.26%  VSS 12.00 mV 1.90%
    943 ps  per rail      VDD  9.17 mV 1.46%  VSS 10.69 mV 1.70%   114.3 mW, window 3478.26 to 5156.80 ns
    943 ps  checkerboard  VDD 12.63 mV 2.01%  VSS 10.64 mV 1.69%

Every figure equals r23's, since the layout and the sign-off inputs that
decide them did not change. The workload's power run at 833 ps now prints
``FIGURE packet_mpps 674.2``.

Own checks::

    CLOCKS clk func slow: 18150 sinks, insertion 284.7 ps, skew 68.0 ps
    CLOCKS clk func fast: 18150 sinks, insertion 174.4 ps, skew 46.5 ps
    TARGETS 9587 hold cells, 3613 SLVT cells, 74512 placed cells
    TARGETS scan chains 1142 to 1143 flops, longest step 48.5 um
    TARGETS 33 spare clusters
    scan tail: chain 15 ends on u_apb_regs.trans_low[4], as the crossing of scan_out names it
    scan-shift: 1 passed, 0 failed
    four-state: 1 passed, 0 failed (running and edges)

Mutants of the release run's draw: 27 of 30 and 18 of 20 in control logic
by the main bench, with one more in control logic proved equivalent. The
survivor in control logic is the written-half-line reset
(``rtl/prs_ingress.v:231``). Step 2's ``out_pass_end`` was not drawn, and
the bench catches it on a mutated copy (r24).

The hand-off of both grades came from these runs. At 833 ps 15 of 16
timing figures agree with sign-off within 1 ps, and at 943 ps 10 of 16, as
at r23. The rest are pessimistic in the hand-off by the capture edge of an
output budget (integration notes, section Hand-off). The APB and TAP input
hold at FF is ``pwdata[13]`` +19.7 ps, ``tdi`` +21.3 ps and ``tms`` +26.0
ps. ::

    func     slow      +28.264    +28.452   -0.188     +23.706    +23.695   +0.011  agree
    func     fast     +181.970   +182.287   -0.317      +8.050     +8.050   +0.000  agree
    shift    fast  output hold       +3.665    +23.957  -20.292  hand-off  capture edge: scan_out[15]

Not clean or not checked
------------------------

- DRC is sampled, 74 of the die's 368 windows a run. The two whole runs
  and the release run draw the same 74 windows (the default seed), so DRC
  seeds 28 to 35 (``--only drc --seed N -j 3``, each with its own
  ``--out``, about 14 minutes each) ran in the same clone after the
  release run. All eleven runs are clean. Together they drew 245 windows,
  and 269 with the windows of 2.2's runs on the same layout (r23), short of
  the 300 aimed at. Of the 99 never drawn, most lie in the four columns
  over the header macros and the east column over the result store. By
  column and row from the south-west corner::

      0,0 1,0 2,0 3,0 4,0 5,0 7,0 11,0 14,0 15,0 0,1 1,1 2,1 3,1 6,1 15,1 0,2
      1,2 2,2 3,2 0,3 1,3 2,3 0,4 1,4 2,4 0,5 1,5 2,5 0,6 1,6 2,6 15,6 0,7 1,7
      2,7 3,7 15,7 0,8 2,8 15,8 0,9 1,9 2,9 15,9 0,10 1,10 3,10 15,10 0,11
      1,11 3,11 15,11 0,12 1,12 15,12 0,13 1,13 2,13 15,13 0,14 1,14 2,14
      15,14 0,15 1,15 2,15 3,15 15,15 0,16 1,16 15,16 0,17 1,17 2,17 3,17
      14,17 15,17 0,18 1,18 2,18 15,18 0,19 1,19 2,19 15,19 1,20 2,20 15,20
      1,21 2,21 3,21 0,22 1,22 2,22 4,22 5,22 6,22 15,22

- The GDS differs from r23's, and from one build to the next, in its date
  stamps alone (916 bytes, at the library and cell headers), so the final
  DEF hash is the layout's identity. This build's GDS hash is
  ``51e5e3a32b51``.
- A run of the mutant check with ``patience`` raised from 3 to 20 (a
  configuration copy, not kept) left the proof of the written-half-line
  reset mutant at its 20 s CPU limit, and the mutant stayed a survivor.
- The written-half-line reset survives, and no test at the ports can tell
  it apart (verification notes, section Release 2.3).
- Margins are those of 2.2: checkerboard VDD 0.14 points under 2.4% at
  833 ps, setup and hold 3.5 and 1.05 ps over their targets.
