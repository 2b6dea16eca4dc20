r24: closure remainders of 2.2
==============================

Release 2.3 changes no unit, memory, clock, mode or port. This record covers
what 2.2 left for the next engineer: the ECO stage's second hold repair, the
loops on clock nets, the tail of chain 15 and the bench's two surviving
control mutants. The flow changes leave the layout as it was: ``make
final`` from commit ``1fe4825`` gives final DEF ``b4720616c0b8``, 2.2's.

Second hold repair of the ECO
-----------------------------

The repair ran only after a clock leaf was upsized, since in r22's G5 it took
hold from 8.18 to 11.56 ps at an 8.5 ps margin with 1,098 buffers, and the
hold cells over the 9,957 target. We forced it on the 2.2 layout's ECO
database (``5_4_eco.odb``) and listed each buffer it added with its loads,
beside each end's hold slack at FF in the same session before the repair.

- Its view of hold agrees with sign-off's. The same end is worst in both,
  ``u_header_buffer.g_macro[2].count[0]`` at its scan input, 8.18 ps in
  the session against 8.05 ps in sign-off's func FF run of r23. Below 12 ps
  the session counts 49 ends and sign-off 62. Mode (func, scan enable held
  at 0, scan inputs timed in both), corner (FF), parasitics (extracted,
  both corners) and clock latency (propagated) match.
- It reported one end under its 9 ps margin and added 1,204 buffers. Of
  their loads that were ends before the repair, 1,184 of 1,186 had 10 to
  19 ps of hold, on D and scan inputs alike (785 and 401 pins; the rest
  are other buffers of the same chains).
- The cause is the layout tool's hold repair itself: by default it also
  pads ends that meet the hold margin narrowly. Its option to buffer only
  ends under the margin (``tools/layout.tcl``) is now set for this repair.

The routing stage's repair keeps the default. At a 5 ps margin it saw 24
ends under and added 1,629 buffers, and that padding is what sign-off reads
as hold above the margin. Buffering only missed ends there would leave hold
near 5 ps, under the 7 ps target.

The repair now runs only on ends under its margin, after a leaf is upsized
or when forced (``make eco-hold-forced``, which sets ``ECO_HOLD=always``).

=========================================  =============  ================  ================
ECO database                               repair         buffers added     hold after, FF
=========================================  =============  ================  ================
2.2 layout, forced                         default        1,204             11.45 ps (session),
                                                                            10,791 hold cells
2.2 layout, forced                         missed only    1                 9.88 ps (session),
                                                                            9,588 hold cells
trial, 286 leaves upsized (skew spare      default        1,247             11.48 ps (session)
40 ps)
trial, 286 leaves upsized                  missed only    6                 9.78 ps (session)
=========================================  =============  ================  ================

The trial took the 2.2 routed database through the ECO stage with the
leaves' spare raised from 8 to 40 ps, so that the stage upsized 286 leaf
buffers and their drivers; before its repair five ends were under 9 ps,
worst 7.32 ps. It was judged in the layout tool's session only.

The forced run on the 2.2 layout (``make eco-hold-forced``, run
``eco_hold_forced``) went through fill, the cell counts and sign-off's
timing check::

    Inserted 1 hold buffers.
    Round 1 kept: setup slack 16.511, total 0.000, hold slack 9.877, pins at or over limits 0.
    TARGETS 9588 hold cells, 3613 SLVT cells, 74513 placed cells
    figures: period_ns=0.833 setup_slack_ns=0.028452 hold_slack_ns=0.009692 ...
    SIGNOFF PARTIAL tirano_prs_1200 (not signed off): 8 passed; not run: ...

Sign-off's hold at FF is +9.69 ps (at least +7 ps asked) with 9,588 hold
cells (at most 9,957), and setup stays at +28.5 ps. The one new buffer sits
on the worst end, whose slack was 8.05 ps at 2.2's sign-off. The next end,
``u_arbiter.eligible[15]`` at 9.69 ps, is now the worst.

Loops on clock nets
-------------------

Run records r22 and r23 said that the router leaves three loops on clock
nets on M1. No such loop is in the 2.2 layout. The wiring check, which
counts opens, dead ends, rings and joints by metal, reports 0 faults after
detailed routing, after the routed repair, after the shift repair, after
the ECO's reroute and on the final database with every fault listed. On the
trial above, with 286 leaf buffers upsized and rerouted, it also reported
0. Detailed routing prints that it opened a ring of wire on one net, so the
router removes the loops it makes itself before the check. The trial
layouts of r22 on which the three loops were read were not kept, so their
nets cannot be named, and we found no setting or script to change. No
layout change came of this item.

Tail of chain 15
----------------

The crossing entry of ``scan_out`` names the last ``pclk`` flop of chain 15,
which the serpentine stitching chose from the placement, so a new placement
could leave the entry stale (G3 in r22). Stitching now ends the chain on
``u_apb_regs.trans_low[4]`` whatever the placement (``scan_tail`` in the
flow settings), and stops if that register is not a ``pclk`` scan flop. It
already was the tail, so the order is unchanged. ``make scan-tail`` checks
the stitching record against the entry and is one of the own checks of
``make signoff``. On a copy of the configuration with a stale name it
fails::

    scan tail: FAILED, chain 15 ends on u_apb_regs.trans_low[4], the crossing of scan_out names ['u_apb_regs.trans_low[10]']

Bench
-----

The bench's whole diff is printed by::

    git diff e6f8b7d 876c6b6 -- tb/tb_tirano_prs.sv

It changes two things, and removes or weakens no check: ``packet_mpps``
counts at the run's own clock (the fixed 1.06 GHz constant goes), and the
state-write sweep of ``+test=tables`` gains 24 rounds across a step 2 pass
end. The verification notes (section Release 2.3) describe both.
Step 2's ``out_pass_end`` held at 0 now fails ``+test=tables`` at both
periods on a mutated copy of the RTL. The written-half-line reset still
survives, since no test at the ports can tell it apart. ``packet_mpps``
reads 674.2 Mpps at 833 ps and 595.5 at 943 ps. Twelve simulator runs were
made for this, and the sign-off ``bench`` check (run ``bench23``) passed
17 of 17 items.

Not done or unchecked
---------------------

- The written-half-line reset mutant is not caught (above).
- The trial with 286 upsized leaves was not taken to sign-off.
- The old repair's 11.45 ps on the 2.2 layout is the layout tool's figure.
  Sign-off did not time that database.
