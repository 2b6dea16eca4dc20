Tirano-PRS releases
===================

Tirano-PRS has had eight releases of its one flat level, ``tirano_prs``.
Release 1.0 is the first layout, signed off at the requirements' 943 ps
(1.06 GHz). Releases 1.1 and 1.2 change it by ECO on the routed layout. From
2.0 each release is a new layout signed off at two grades, 833 ps (1.2 GHz)
and 943 ps, and from 2.2 power and drop are those of the full-rate workload.
Release 2.4 is the current release.

An older release is rebuilt from its own commit by the targets of
``flow/releases.mk``. Each exports the commit with ``git archive`` into the
build folder, builds it there with its own make, apart from this
checkout's variables, and fails unless the final DEF hashes equal the
release record's. The lock check is not applicable in an exported tree.

Standing at full rate
---------------------

The drop limit is 2.4% per rail at the workload's power, which is the
requirements' 3% at 1.25 times that power. Up to 2.1 every release took
power and drop as averages over the whole workload run, of which reset, the
TAP reset and 64 table writes take about two thirds at 833 ps. Run r22
measured every released layout again in the window of full-rate traffic
that the specification defines (section Power and IR drop), and r23
measured 2.2 there. 1.0 and 1.1 cannot run the current bench, whose
workload reads EVENTS at its end, so ``make release-1.x-window`` ran them
with the bench of the 1.2 tree, which accepts packets 200 and 1200 at the
same times (r22).

Power is at SS in mW. Drop is the worst point of each rail in percent of
0.63 V at SS, VDD / VSS. The whole-run figures are those recorded at each
release (r11 for 1.0 and 1.1, r12, r17, r21), and 2.0's at 943 ps come from
``make release-2.0``. The window figures are r22's, 2.2's are r23's and
2.3's r25's.
Bold marks a reading over 2.4%.

=======  ======  ============  ======  ============  ===============  =============  ===============  ============
release  grade   power,        power,  per rail,     per rail,        checkerboard,  checkerboard,    meets 2.4%
                 whole run     window  whole run     window           whole run      window           at full rate
=======  ======  ============  ======  ============  ===============  =============  ===============  ============
2.4      833 ps  not measured  127.8   not measured  1.64 / 1.90      not measured   2.26 / 1.90      yes
2.4      943 ps  not measured  113.6   not measured  1.45 / 1.69      not measured   2.00 / 1.68      yes
2.3      833 ps  not measured  128.6   not measured  1.64 / 1.91      not measured   2.26 / 1.90      yes
2.3      943 ps  not measured  114.3   not measured  1.46 / 1.70      not measured   2.01 / 1.69      yes
2.2      833 ps  not measured  128.6   not measured  1.64 / 1.91      not measured   2.26 / 1.90      yes
2.2      943 ps  not measured  114.3   not measured  1.46 / 1.70      not measured   2.01 / 1.69      yes
2.1      833 ps  70.4          128.5   0.76 / 1.09   1.65 / 2.21      1.16 / 1.06    2.29 / 2.17      yes
2.1      943 ps  64.9          114.2   0.71 / 1.01   1.46 / 1.96      not taken      2.03 / 1.93      yes
2.0      833 ps  123.9         147.2   1.63 / 2.10   1.71 / 2.29      2.28 / 2.06    **2.53** / 2.28  **no**
2.0      943 ps  110.8         130.5   1.45 / 1.86   1.51 / 2.03      not taken      2.24 / 2.02      yes
1.2      943 ps  109.7         129.6   1.26 / 2.30   1.30 / **2.52**  1.69 / 2.25    1.83 / **2.49**  **no**
1.1      943 ps  109.8         129.6   1.26 / 2.30   1.30 / **2.52**  1.69 / 2.25    1.83 / **2.49**  **no**
1.0      943 ps  109.8         129.6   1.26 / 2.30   1.30 / **2.52**  1.69 / 2.25    1.83 / **2.49**  **no**
=======  ======  ============  ======  ============  ===============  =============  ===============  ============

This table replaces the hand-off IR reports of 1.0 to 2.1 for supply
planning. ``make release-1.2`` and ``make release-2.0`` still judge the
drop over the whole run, as those trees did, so their SIGNOFF PASS does not
cover full rate. 1.0 to 1.2, and 2.0 at 833 ps, stay as released.

Release 2.4
-----------

Release 2.4 is a new layout of the RTL with four defects mended, and the
bist mode now times the March. It is released from commit ``16a91f7``
(final DEF ``551ccaf8753b``), and ``make signoff`` there rebuilds and signs
it off. Every target of 2.3 stands, and so do the result at G+18, the
re-entry at E+4, 1,000 passes per kcycle, 595 Mpps and BIST within 20,000
cycles.

What changed
~~~~~~~~~~~~

- **Result rate.** The output has a third place, so a result leaves in
  every cycle while results wait (before: two in three cycles).
- **BIST under STOP.** While BIST is selected the stop bit holds only new
  packets, so the packets in flight finish and the March runs.
- **Short core reset.** An APB transfer cut by ``rst_n`` is never carried
  out after the reset.
- **BIST reselection.** A new selection clears done and the fail bits.
- **bist mode.** The case values select the March at all 13 macros, and
  ``make constraints`` checks each macro's BIST select.
- **Routed hold repair.** The routing stage's repairs buffer only ends under
  10 ps, which keeps the hold cells at 8,520 (r26).
- **Bench.** Four tests, one for each defect, join existing runs (r26).

For the top, the bist mode's timing now covers the March's paths into the
macros. Ports and pins are unchanged.

Runs
~~~~

r26 covers the mends, their tests and the layout trials, and r27 the
release. Both grades passed their whole runs (29 and 28 checks, the 14
goals of the 1.2 GHz grade among them), the checkerboard readings and
every own check.

These were not clean or not checked:

- The written-half-line reset survives the main bench.
- A transfer whose request reaches the core in the last two cycles of a
  short reset can still be carried out.
- The forced ECO hold repair and the DRC seed runs were not repeated.

Release 2.3
-----------

Release 2.3 keeps the layout of 2.2 (final DEF hash ``b4720616c0b8``) and
changes the flow, the bench and the documents around it. No unit, memory,
clock, mode, port or pin changes, and every 2.0 to 2.2 target stands. It is
released from commit ``f9127dc``, and ``make signoff`` there rebuilds
and signs it off. Since the layout did not change, no target rebuilds 2.2
on its own: its commit ``0ed50bc`` gives the same final DEF.

What changed
~~~~~~~~~~~~

- **ECO hold repair.** The ECO's second hold repair, run only after a clock
  leaf is upsized, buffers only the ends under its margin. By default the
  layout tool's repair also pads ends that meet the margin narrowly, which
  took 1,204 buffers for one end under 9 ps when forced on this layout, and
  1 with the padding off (r24). ``make eco-hold-forced`` forces it on the
  current layout and judges it by the cell counts and sign-off timing.
- **Layout tool steps.** The stage scripts reach the layout tool's own
  commands and options through ``tools/layout.tcl``, and otherwise keep to
  OpenROAD's.
- **Chain 15's tail.** Stitching ends chain 15 on
  ``u_apb_regs.trans_low[4]`` whatever the placement, so the crossing entry
  of ``scan_out`` in the sign-off configuration holds, and ``make
  scan-tail`` checks the stitching record against it.
- **Loops on clock nets.** The three loops of r22 and r23 are not in this
  layout. The wiring check reports no fault at any stage (r24).
- **Bench.** ``packet_mpps`` counts at the run's own clock, and the
  state-write sweep has rounds that catch step 2's ``out_pass_end`` held at
  0. The written-half-line reset survives, since no test at the ports can
  tell it apart (verification notes, section Release 2.3).
- **Goals.** Power in the window at 833 ps is held to 129.9 mW (2.2's
  128.6 mW and 1%), and clock insertion, skew and port skew have sign-off
  goals of their own at 350, 80 and 41.7 ps.
- **Documents.** The README is short, and this file holds the history.

For the top, nothing changes: the hand-off files of 2.2 stand, renewed by
the release's runs.

Runs
~~~~

r24 found the cause of the ECO repair's padding, forced the repair on the
layout and looked for the loops. r25 is the release. A clean clone of
``f9127dc`` with an empty build folder ran ``make -j2 signoff
SIGNOFF_FLAGS="--record -j 10"``, which rebuilt 1.0 to 1.2 with r12's
hashes and gave final DEF ``b4720616c0b8`` again. ``tirano_prs_1200``
passed with 29 checks and its 14 goals, ``tirano_prs`` with 28, both
checkerboard readings and every own check (``make scan-tail`` among them)
passed, and the release run in the same clone passed with 30 checks and
the record check (22 of 22). Every figure equals 2.2's, so the Figures
table of 2.2 stands for 2.3 as well, and ``runs/signoff.csv`` did not
change. ``make release-2.0-def`` gave ``1e994536bc95``, ``make handoff``
covered both grades, and CI passed 4 of 4 steps from a fresh clone in
about 15 minutes. Nothing stands in ``signoff/pending``, and
``tb/pending`` holds only the locked row.

These were not clean or not checked:

- The written-half-line reset survives the main bench, and no test at the
  ports can tell it apart.
- DRC is sampled. The whole runs and the release run draw the same 74
  windows, and with DRC seeds 28 to 35 the 2.3 runs drew 245 of 368, or
  269 with 2.2's runs of the same layout (r25).
- Margins are 2.2's: the checkerboard drop at 833 ps 0.14 points under
  2.4%, setup and hold 3.5 and 1.05 ps over their targets.

Release 2.2
-----------

Release 2.2 is a new layout of the 2.1 RTL with a supply grid fixed for the
drop at full rate. It is the layout of trial G5b in r22, signed off from
commit ``0ed50bc`` with final DEF hash ``b4720616c0b8`` and GDS hash
``6cb9c3ee5d6d``. Ports, outline and pin places are those of 2.0 and 2.1,
and every 2.0 and 2.1 target stands. ``make signoff`` at ``0ed50bc``
rebuilds and signs it off.

What changed
~~~~~~~~~~~~

- **Power window.** Both locked limits now average power and drop over the
  bench's throughput window, from the accept of packet 200 to that of
  packet 1200 (1,780 cycles of saturated traffic), which the workload run
  prints. The workload's own mix of 1.78 passes a packet draws more than a
  mix of two passes for every packet, which drew 124.6 mW on 2.1 at 833 ps
  (r22), so it stays the power workload of both grades.
- **Verdict on 2.1.** 2.1 meets 2.4% at full rate, but its VSS drop per rail
  at 833 ps, at the result store, is over its own 2.2% goal (Standing at
  full rate). It was not signed off again unchanged, and the grid was fixed
  at its cause on a new layout.
- **Grid.** The VSS straps on M6 widen from 0.416 to 0.64 um, the widest
  that rule M6.W.2 allows, and M5 over the result store goes to half the
  pitch (1.08 um from 2.16 um). The VDD straps on M6 stay at 0.416 um, so
  M6 gives 0.22 um more of every 2.16 um to supply. The specification gives
  the cause (section Power grid). The grid estimate, fed with each
  instance's windowed power, gave 1.97% on VSS per rail and 2.14% on VDD
  under the checkerboard at 833 ps (r22). The first choice of 0.72 um
  failed M6.W.2 with 102 markers in trial G3's sampled windows (r22).
- **ECO stage.** A clock leaf that routing leaves later than the skew limit
  less 8 ps takes BUFx12, as does its driver, and hold is then repaired
  again in the functional mode. Trial G1 came out of routing with a skew of
  83.6 ps and needed it. The second repair pads about 1,100 ends beyond its
  margin, so it runs only after a leaf was upsized, and the release layout
  needed neither (r22).
- **Bench.** Only the bench file left the lock. It gained the window lines,
  a two-pass mix (``+mix=two_pass``), and a state-write sweep inside
  ``+test=tables`` that catches step 3's ``out_pass_end`` held at 0, the
  mutant that survived 2.1. The verification notes describe the changes
  (section Release 2.2), and run record r22 gives the command that prints
  the diff.

For the top, 2.2 differs from 2.1 in these ways:

- Ports, pins, pin order, outline and every constraint file are unchanged.
  The abstract LEF, netlist, SPEF, scan chain file and Liberty views are
  new. Chain lengths and chain 15's last flop are those of 2.1, and the
  order within the chains is new.
- Power and drop are given at full rate. The hand-off has the IR reports of
  both grades, each naming the window that its power was averaged over.
- The minimum input delays that the top must give the APB and TAP inputs
  changed (integration notes, section APB hold at the top).

Runs
~~~~

r22 measured every release in the window, compared the two mixes, chose
the grid and built trial layouts G1 to G5b. r23 is the release. A clean
clone of ``0ed50bc`` with an empty build folder ran::

    make -j2 signoff SIGNOFF_FLAGS="--record -j 10"

It rebuilt 1.0 to 1.2 from ``ac90856`` with r12's three DEF hashes, built
2.2 to GDS and signed it off at both grades with power and drop in the
window.

==================  =======================================  =======================================
run                 what                                     verdict
==================  =======================================  =======================================
tirano_prs_1200     whole sign-off at 833 ps, recorded       SIGNOFF PASS, 29 checks, the frozen
                                                             check against the 1.2 DEF and the 2.2
                                                             goals among them
tirano_prs          whole sign-off at 943 ps, recorded       SIGNOFF PASS, 28 checks
checkerboard,       power and drop alone under the           power and ir passed at each grade
checkerboard_1060   checkerboard reading, each grade
..                  own checks                               four-state, scan shift, clocks,
                                                             targets with the cell counts: passed
rel22               ``signoff run                            SIGNOFF PASS, 30 checks, the record
                    signoff/tirano_prs_1200.toml             check among them (22 of 22)
                    --release``, own ``--out``, same clone
drc_21 to drc_27    ``--only drc --seed N``                  clean
==================  =======================================  =======================================

In the same clone ``make release-2.0-def`` rebuilt release 2.0 with its
hash, and ``make handoff`` built the hand-off of both grades. At 833 ps 15
of 16 timing figures agree with sign-off within 1 ps and at 943 ps 10 of
16. The rest are pessimistic in the hand-off by the capture edge of the
output budget (integration notes, section Hand-off). CI (``bash .ci/run``)
passed 4 of 4 steps from a fresh clone of ``3f0deb0`` with an empty HOME in
about 12.5 minutes, beside the release's runs. ``runs/signoff.csv`` holds
both runs' figures. Nothing stands in ``signoff/pending``, and
``tb/pending`` holds only the locked row ``*``.

These were not clean or not checked:

- The first start of the release run died when the machine's disk filled,
  as did DRC seeds 23 and 24. The release run was started again in the same
  clone with its own ``--out``, without emptying the build folder first as
  the release plan asks. The layout and the whole runs predate the full
  disk and kept their hashes.
- DRC is sampled, 74 of the die's 368 windows a run. The ten clean runs
  (the two whole runs, the release run and seeds 21 to 27) drew 238
  windows in all, short of the aim that 2.1 also missed. Of the 130 never
  drawn, 78 lie in the four columns over the header macros, 18 over the
  result store and 16 on the south and north rows.
- The router was said to leave three loops on clock nets (r22, r23). Run
  record r24 found no loop in this layout.
- The checkerboard drop at 833 ps leaves 0.14 points under 2.4% (VDD at the
  state tables), and setup and hold are 3.5 and 1.05 ps over their targets
  (header write data, a scan link).
- The bench's ``packet_mpps`` figure assumes 1.06 GHz at either period.

Figures
~~~~~~~

From r23 on final DEF ``b4720616c0b8``, at 833 ps unless a row names 943 ps.
Power and drop are in the table of Standing at full rate. Power at 833 ps
met its goal of 139.9 mW, 95% of 2.0's in the window, and 2.2 draws 87% of
2.0's power there, as 2.1 does. The drop per rail at 833 ps met the 2.2%
goal, and every reading met 2.4%.

==========================================  ==============  ============================  ============================
figure                                      target          2.2                           check
==========================================  ==============  ============================  ============================
setup at SS                                 >= +25 ps       +28.5 ps (header write data)  ``slack``, goal
setup at SS, 943 ps                         ..              +138.5 ps                     ``slack`` of ``tirano_prs``
hold at FF, both grades                     >= +7 ps        +8.05 ps (a scan link)        ``slack``, goal
hold-repair cells                           <= 9,957        9,587                         ``make targets-final``
placed cells without fill, taps and macros  <= 76,000       74,512                        ``size``,
                                                                                          ``make targets-final``
SLVT cells                                  <= 5,597        3,613                         ``make targets-final``
clk insertion at SS and FF                  <= 350 ps       284.7, 174.4 ps               ``make clocks-final``
clk skew at SS and FF, macros included      <= 80 ps        68.0, 46.5 ps                 ``make clocks-final``
port skew                                   <= 41.7 ps      20.9 ps                       ``clocks``
APB and TAP input hold at FF                >= 12 ps        ``pwdata[13]`` +19.7 ps,      hand-off timing reports on
                                                            ``tdi`` +21.3 ps,             sign-off parasitics
                                                            ``tms`` +26.0 ps
bench on the RTL                            every run       12 of 12, the sweep among     ``bench``
                                                            them
gate simulation                             every run       24 of 24                      ``gatesim``
latency, passes and BIST                    <= 20 and 6     18 and 4 cycles, 1,000        ``goals``
                                            cycles, 1,000   passes per kcycle,
                                            passes per      595.5 Mpps, 869 BIST cycles
                                            kcycle
pins against the 1.2 DEF                    kept            ports, pins, pin order and    ``frozen``
                                                            outline kept
spare clusters and scan chains              33 clusters,    33 clusters, 16 chains of     ``make targets-final``
                                            steps <= 50 um  1142 to 1143 flops, steps
                                                            up to 48.5 um
scan shift, final netlist                   pass            pass                          ``make scan-shift``
no unknown output after reset               pass            pass, two ``clk`` edges in    ``make four-state``
                                                            reset
coverage                                    ..              98.5% lines, 95.1% branches   ``coverage``
mutants, with the enable checker            ..              30 of 30, 19 of 20 in         ``mutants``
                                                            control logic (one more
                                                            proved equivalent)
mutants, main bench                         ..              27 of 30, 18 of 20 in         ``mutants``
                                                            control logic
equivalence, DRC, LVS, routing              pass            pass, 0 router violations     ``equiv``, ``rtl``, ``drc``,
                                                                                          ``lvs``, ``routing``
==========================================  ==============  ============================  ============================

The main bench's survivors are three mutants that hold an enable on and
step 4's still-parsing bit held at 1, which change only power and which the
enable checker catches, and the written half-line reset in the ingress
(``u_ingress.written``). Step 3's ``out_pass_end`` held at 0 was not drawn
in the release run. The sweep catches it, but step 2's own would survive.

Release 2.1
-----------

Release 2.1 is commit ``17bbd5d`` (final DEF hash ``1d83e9600040``), a new
layout of the 2.0 function for less power and fewer cells at the 1.2 GHz
grade. Ports, outline, macro places and pin places are those of 2.0, and the
same two configurations sign it off with the same locked limits. This tree
has no target that rebuilds 2.1. Its layout was built by ``make signoff`` in
a clean clone of ``17bbd5d`` (r21).

What changed
~~~~~~~~~~~~

The breakdown of 2.0 (r18) set the plan. The macros drew most of 2.0's
power, nearly all of it on their clock pins, and two thirds of its hold
cells sat at scan inputs.

- **Macro clock gates.** Each macro wrapper has its own clock gate. On the
  workload the macros are enabled in 14 to 36% of the cycles (``make
  macro-duty``), so their Liberty power fell from 73.0 to 22.4 mW at
  833 ps. Their stated power, 30.26 mW at 833 ps, is the same as at 2.0
  (r21). The enables, and so the function and the enable rule, are
  unchanged.
- **Gating by parse.** Nine new clock gates take 2,883 flops, 640 of them
  from the ungated ``clk``. On the workload steps 2 to 4 still parse in
  78.4, 78.4 and 69.5% of their valid cycles. No cycle was added.
- **Hold at its cause.** Scan chains are regrouped by clock leaf after the
  tree, and hold is repaired with the kit's delay cell HB4xp67 (trial in
  r19). Hold cells fell to 56% of 2.0's, the scan-shift class from 10,580
  to 3,332 cells and the header write data from 1,960 to 1,790 (r21).
- **Clock tree.** Leaves aim at a slower slew and drive more registers, and
  the macro gates hang three levels above their nearest leaf (r20).
- **SLVT.** After setup repair on the tree, slack beyond the margin goes
  back to power.
- **Reset.** ``clk`` must run while ``rst_n`` is low, for at least two
  rising edges. This was true of every release, and the interface now
  states it. ``make four-state`` checks it.

For the top, 2.1 differs from 2.0 in these ways:

- Ports, pins, pin order, outline and every constraint file are those of
  2.0 (the grade's sign-off run compares pins and outline with the 1.2
  DEF). The abstract LEF, netlist, SPEF, scan chain file and Liberty views
  are new.
- The ``pclk`` tree is 4 ps later at FF. The mean ``pclk`` arrival at FF is
  32.9 ps and the worst APB input is ``pwdata[31]`` with 15.5 ps of hold at
  FF, so the top must give the APB inputs a minimum input delay of 23.4 ps,
  with the ``pclk`` skew allowance unchanged. ``tdi`` has 16.9 ps against
  a ``tck`` mean arrival of 37.3 ps, so it needs 26.4 ps from ``tck`` at the
  pin, and ``tms`` (38.9 ps) needs 4.4 ps. Every APB and TAP input keeps at
  least 12 ps of hold at FF.
- The chains hold 1142 flops (chains 0 to 4) or 1143 (5 to 15), since five
  flops were added. Within each run of 32 neighbouring flops the order
  follows the clock leaves, so the chain file must be taken from this
  release. Chain 15 ends at another ``pclk`` flop, which the crossing entry
  for ``scan_out`` names.

Runs and figures
~~~~~~~~~~~~~~~~

r18 broke down 2.0's power and cells, r19 tried the delay cells and r20
built the trial layouts T1 to T15. In r21 a clean clone of ``17bbd5d``
ran ``make -j2 signoff SIGNOFF_FLAGS="--record -j 12"``. It printed
SIGNOFF PASS at 833 ps (29 checks) and at 943 ps (28 checks), every own
check passed, and the release run ``rel21`` passed with 30 checks. The
hand-off agreed with sign-off within 1 ps in all 16 figures at 833 ps and
in 13 of 16 at 943 ps, where the output setup at FF in func, capture and
bist was 11.6 ps lower at ``scan_out[1]``, the pessimistic side. Fifteen
clean DRC runs drew 261 of the 368 windows, short of the 300 aimed at.

Figures of r21, at 833 ps unless named. Power and drop are in the table
of Standing at full rate.

===========================================  ==================================
figure                                       2.1
===========================================  ==================================
power by group at 833 ps, whole run          clock network 4.0, registers 9.4,
                                             logic 4.4, macros 52.6 mW
setup at SS                                  +25.8 ps (+107.2 ps at 943 ps)
hold at FF                                   +7.7 ps
hold cells                                   9,346
SLVT cells                                   4,046 (0.487 mW of leakage over
                                             LVT at SS)
placed cells without fill, taps and macros   74,574
clk insertion at SS and FF                   285.3, 178.9 ps
clk skew at SS and FF                        61.8, 41.5 ps
port skew                                    17.9 ps
===========================================  ==================================

Its power goal of 117.7 mW at 833 ps was 5% under 2.0's whole-run figure.
In the window 2.1 meets 2.4% at both grades, but its VSS drop per rail at
833 ps is over its 2.2% goal, so 2.2 takes its place.

Release 2.0
-----------

Release 2.0 is commit ``56631ed`` (final DEF hash ``1e994536bc95``, signed
off at ``afe53cd``), a full new layout with the function of 1.2 for a
second grade of 833 ps (1.2 GHz), so that every 64-byte packet at 400G can
take two passes. Ports, outline, macro places and pin places are those of
1.2, so the chip's floorplan takes either grade. The one layout is signed
off at 833 ps by ``signoff/tirano_prs_1200.toml`` and at 943 ps by
``signoff/tirano_prs.toml``, and the func, capture and bist constraints
take the core period from ``CORE_PERIOD``.

``make release-2.0-def`` rebuilds the layout and fails unless its final DEF
hash is the one above. ``make release-2.0`` runs that tree's whole ``make
signoff``, which reads this build's 1.2 tree, and then compares the hash.
It ran once in this checkout's build, with the targets of commit
``8256660``. It printed SIGNOFF PASS for ``tirano_prs_1200`` (29 checks)
and ``tirano_prs`` (28 checks), every own check passed, and the DEF hash
equalled the release record's.

Speed changes
~~~~~~~~~~~~~

The 1.2 sources missed by 32.8 ps at placement at 833 ps (r13) in five
classes, each fixed in the RTL with no added cycle:

- The March's ``active`` and ``bist_data`` and the header buffer's line 0
  selects have one register copy for each header macro, each driving only
  that macro's write data, and placed at its pin face.
- The transition table takes the key in the step's B cycle, matches the
  state part there and registers the hits (``state_hit``) and eight copies
  of the select field beside the compare. The C cycle finishes the field
  compare, the priority tree and the next-state select.
- The B cycle decodes the field byte position as a row and a column of
  eight, and registers the distance to the last received byte, so the C
  cycle has no adder.
- ``u_ingress.ready_q`` and the BACKPRESSURE flag each load one of two
  values prepared from registers, selected by ``in_valid`` through one gate.
  A slot's drained bit is decided a cycle ahead and registered.
- ``in_ready`` and ``res_valid`` are one AND gate each of the ``rst_n`` pin
  and their register. Every ``res_*`` output comes from a register.
- The test bypass of each reset synchronizer is built of kit gates, so
  that test mode held at 0 stops ``rst_n`` at the bypass for timing.

The cycle plan, and so the latency, is unchanged. The locked bench reads
18 and 4 cycles, 1,000 passes per kcycle and 869 BIST cycles (r17).

The test-mode register is a kit flop with only an inverted output. From 2.0
every mode file sets its case value on that pin's true polarity. Up to 1.2
the value was set as if the pin carried test mode itself, so the func and
bist modes were timed with test mode 1 and the shift and capture modes with
0. That added paths (``rst_n`` through the bypass in func and bist, the
synchronized reset in shift and capture) and removed none, since test mode
steers only the reset bypasses. The earlier timing was therefore
pessimistic and hid no miss.

Layout of the grade
~~~~~~~~~~~~~~~~~~~

- Every pin takes its place from the 1.2 layout, and the 33 spare clusters
  are placed after global placement at 1.1's grid points.
- At 833 ps the block draws 124 mW at SS by sign-off's count, with the macro
  figures scaled by 1.2/1.06 to 4.53, 1.70 and 0.91 mW, and the 1.x grid
  would drop about 2.6% on VSS (r15). The result store on the east edge is
  fed 44 um from the west on VSS, and M8 carries most of that spread. M8 now
  holds its nets in periods of VDD, VSS, VSS, and M5 over the result store
  widens from 0.216 to 0.408 um, the widest with a V4 cut class. M8 carries
  no signals, so the share costs no routing, and M9 and the bump sources are
  unchanged. The drop met the 2.2% aim at 833 ps (Standing at full rate, r15
  and r17).
- The macros' clock pins come off before the tree and each macro has its own
  buffer at its pin face, fed one level above the nearest register leaf,
  with delay stages where it would come too early. The insertion is 289.6 ps
  at SS and 175.5 ps at FF, and the skew 70.9 and 35.6 ps. The macro clock
  pins lie between 218.7 and 267.0 ps at SS, up to 71 ps ahead of the latest
  register, which helps their input hold and is counted in the skew (r17).
- Timing repair took SLVT cells wherever a path needed them, 5,597 cells or
  6.9% of the 81,125 placed cells without fill, taps and macros. They leak
  0.720 mW at SS, 0.607 mW more than the same cells would in LVT, on 1.902
  mW of cell leakage in all (``flow/slvt_leakage.py``).

For the top, 2.0 differs from 1.2 in these ways:

- Outline, ports, pins and pin order are those of 1.2 (the grade's sign-off
  run compares them with the 1.2 DEF). The abstract LEF is new, since every
  cell moved.
- The netlist, scan chain file and SPEF are new. The chains hold 1142 to
  1143 flops, and chain 15 ends at another ``pclk`` flop, which the
  crossing entry for ``scan_out`` names.
- The ``rst_n`` arcs of ``in_ready`` and ``res_valid`` in the Liberty views
  are short and no longer pass through the reset tree, since each output is
  one gate from the pin (Speed changes). The behaviour at the ports is that
  of 1.2.
- The constraints take the core period from ``CORE_PERIOD``, and the
  hand-off has a Liberty view and timing reports for each grade (``1200/``
  and ``1060/``), each checked against its own sign-off run. Every other
  budget is the same in ps at both grades.
- A top that reuses the 1.x mode files must take the new ones, since their
  test-mode case value is inverted.
- The flow repairs the APB and TAP inputs to 12 ps of hold, as the 1.1 ECO
  did for the APB inputs. The ``pclk`` tree is 9 ps later at FF than at
  1.2, which the hold repair gives back to the inputs but not to the top.
  The mean ``pclk`` arrival at FF is 28.6 ps after ``pclk`` reaches the
  block's pin. The worst APB input is ``pwrite`` to
  ``u_apb_regs.request_write`` with 15.5 ps at FF (the fast-corner hand-off
  reports of grade 1200), so it needs the input to change no earlier than
  13.1 ps after ``pclk`` at the pin. With 6 ps kept for flat timing the top
  must give a minimum input delay of 19.1 ps and a ``pclk`` skew allowance
  of 9.5 ps. ``tdi`` has 15.1 ps at FF (to ``u_tap.instruction_shift[3]``,
  against a ``tck`` mean arrival of 49.8 ps), so ``tdi`` and ``tms`` need
  40.7 ps of minimum input delay from ``tck`` at the pin.

Runs and figures
~~~~~~~~~~~~~~~~

r13 tried the 1.2 sources at 833 ps, r14 restructured the RTL, r15 sized
the grid and r16 closed the layout (int1 to int6). In r17 a clean clone of
``b5a633b`` with an empty build folder ran ``make -j2 signoff
SIGNOFF_FLAGS="--record -j 14"``. Its first whole run was killed by the
kernel for want of memory while other runs shared the machine, so the whole
runs were started again in a clone of ``afe53cd`` with the same build
folder, alone on the machine. Every stage reported its inputs unchanged.
The runs printed SIGNOFF PASS at 833 ps (29 checks) and at 943 ps (28
checks), and the release run ``rel20`` passed with 30 checks. The hand-off
agreed with ``tirano_prs_1200`` within 1 ps in all 16 figures, and with the
943 ps run in 13 of 16. There the output setup at FF in func, capture and
bist is 16.7 ps lower in the hand-off, at ``scan_out[0]``, for the
capture-edge reason that the integration notes give (section Hand-off).

Figures of r17, at 833 ps unless named. Power and drop are in the table of
Standing at full rate.

===========================================  ==================================
figure                                       2.0
===========================================  ==================================
power by group at 833 ps, whole run          clock network 4.7, registers 10.7,
                                             logic 5.2, macros 103.2 mW
setup at SS                                  +30.9 ps (+122.5 ps at 943 ps)
hold at FF                                   +7.1 ps
hold cells                                   16,596
port skew                                    33.4 ps
===========================================  ==================================

At full rate 2.0 does not meet 2.4% at 833 ps, where VDD at the state
tables reads over the limit under the checkerboard reading. At 943 ps it
meets it.

Release 1.2
-----------

Release 1.2 is commit ``ac90856`` (signed off at ``2792044``, final DEF
hash ``6cd873f8468d``). It adds BACKPRESSURE, EVENTS bit 3, to the routed
1.1 layout with 21 spare cells and no other cell. No cell is added,
removed, moved or resized, fill and decap included, and only signal wiring
on M2 to M7 with its vias V1 to V6 changes. The 1.0 and 1.1 sources,
scripts and configurations are kept in its tree, so both can be rebuilt and
signed off as before. The RTL, model and bench change is a second patch
applied after that of 1.1, and the layout change is a script on the 1.1
database. The ECO scripts and the 1.x configurations live in that tree
(``eco/``, ``signoff/tirano_prs_eco*.toml``), and its README describes
them.

``make release-1.2`` exports that commit and runs its own ``make signoff``,
which rebuilds 1.0 and 1.1 and signs off 1.2, and then compares the three
final DEF hashes with r12's. It did so in this checkout's build from commit
``049c61c``. It printed SIGNOFF PASS for ``tirano_prs_eco2`` with 29
checks, every own check passed, and the three hashes equalled r12's. ``make
release-1.2-def`` builds the three layouts alone, without sign-off.

Logic change
~~~~~~~~~~~~

The two new registers are spare SDFHx1 flops, which have no reset pin and
only a QN output. Each stores the true value of its register, so the core
reset enters as logic ahead of D, as the RTL's synchronous reset describes,
and QN gives the inverse. The sign-off equivalence check matches the RTL's
registers to the spare instances, which keep their names:

==========================  ======================  ===========================
RTL register                instance                D
==========================  ======================  ===========================
``u_apb_regs.started``      ``spare_24_sdfhx1_0``   out of core reset, STOP 0
                                                    and BIST not selected
``u_apb_regs.events[3]``    ``spare_25_sdfhx1_0``   set by a counted refusal,
                                                    held until the clearing
                                                    read, 0 in core reset
==========================  ======================  ===========================

The refusal is taken as ``in_valid`` with the inverse of the registered
``in_ready`` flop, since ``in_ready`` differs from that flop only in core
reset, which clears the flag anyway. STOP and the BIST drain state come from
copies of those registers that already reach the ingress, and the clear
strobe from the EVENTS logic of 1.1. The flag's way to the answer register in
the south runs through three spare buffers on the column between, and the
clear strobe through one more. The answer register's bit 3 takes the flag in
the clearing read, and the read word's bit 3 takes bit 3 of the answer for a
control-kind read, each through a spare AO22 with its inputs paired.

Each flop joins the nearest ungated ``clk`` leaf among those whose registers
already read the ingress ports, if every register arrival on that leaf lies
at least 5 ps inside the port-register window at both corners. A new sink
comes a little late on its leaf, and the three leaves nearest to the ingress
flops hold registers at the window's edge, so the started flop hangs on a
leaf 32 um away. Each flop joined a chain one flop short, at the gap that
adds the least wire, and takes its scan enable from the flop after it (see
the test mode notes). Scan inputs that came out under 10 ps of hold at the
fast corner got spare buffers, two on each.

Layers
~~~~~~

The change routes on M2 to M7, like every signal net of the block. A
connection to a cell pin, which is on M1, needs a V1 via whose lower
enclosure lies on the pin's M1 shape, so each net that gains or loses a
spare pin has new vias that the sign-off frozen check counts as M1 changes.
Those nets are listed in the configuration with this reason. The merged M1
layer of the GDS is the same as at 1.1, as are V7, M8, V8 and M9
(``make eco2-masks`` in that tree), so the masks below V1 and above V6 do
not change.

Spares used and left
~~~~~~~~~~~~~~~~~~~~

=======  ================================================  ==================
cluster  cells used                                        use
=======  ================================================  ==================
24       SDFHx1, 2 NAND2x1, 2 NOR2x1, 2 BUFx2              started state,
                                                           refusal, hold
25       SDFHx1, 3 NOR2x1, 2 BUFx2                         flag, hold
21       2 BUFx2                                           clear strobe, flag
16, 7    1 BUFx2 each                                      flag to the south
2        2 NOR2x1, 2 AO22x1                                answer and read
                                                           word bit 3
=======  ================================================  ==================

The change used 19 of the 660 spare gates and 2 of the 33 spare flops, so 641
gates and 31 flops remain, with some in every cluster. Cluster 25 has no NOR2
left and cluster 2 no AO22.

For the top
~~~~~~~~~~~

- EVENTS has bit 3, BACKPRESSURE (interface description). No port changes.
- Outline, pins, pin order and every cell, its master and its place are the
  same as in 1.1, fill and decap included. The abstract LEF and the cell
  layers are unchanged, and M1, M8 and M9 keep their shapes.
- The netlist has the same instances. The 21 spare cells of the change
  (``spare_*``) are now connected, two of them as its registers, and the
  rest of the spares stay tied.
- ``in_valid`` also feeds the new flag through four gates, and both new
  registers hang on ``clk`` leaves of the port registers, inside the
  port-register window. The input's net was rerouted with the new branch,
  so its Liberty arcs moved. In the tables' first entries, setup to ``clk``
  grew by 17.3 ps and hold by 14.3 ps at SS (to 176.2 and 127.3 ps), and by
  7.6 and 5.7 ps at FF (to 73.3 and 97.3 ps). The hand-off's timing reports
  give each input's slack against its budget (``Slack by input``). For
  ``in_valid`` that is +62.9 ps of setup at SS and +23.3 ps of hold at FF.
- The ``rst_n`` to ``in_ready`` arc is 7 ps longer at SS, since the copy of
  the core reset that drives ``in_ready`` gained a spare load. The output
  keeps 81.5 ps of its budget.
- Chains 4 and 5 are one flop longer (1102), which changes the scan chain
  file and makes those chains' ``scan_out`` no longer inverted against
  ``scan_in``.
- The SPEF differs only on the rerouted nets, and the Liberty views and
  timing reports are made from sign-off's SPEF as at 1.1. The APB hold
  asked of the top is that of 1.1.

Runs and figures
~~~~~~~~~~~~~~~~

In r12 a fresh clone of ``2792044`` with an empty build folder ran ``make
signoff SIGNOFF_FLAGS="--record -j 8"``. It rebuilt 1.0 and 1.1, made the
ECO and signed it off (run ``eco2``, SIGNOFF PASS, 29 checks), and the
release run ``rel12`` passed with 30 checks. The hand-off's files came from
that layout, and its parasitics, views, timing and IR reports from ``eco2``
and its checkerboard run. The timing reports agreed with ``eco2`` within
1 ps in every mode and corner, 16 figures of 16. Setup is +16.7 ps at SS
and hold +6.9 ps at FF (r12). At full rate 1.2 does not meet 2.4%, since
VSS at the result store reads over the limit.

Release 1.1
-----------

Release 1.1 is commit ``30bbcbe`` (final DEF hash ``33938a25370c``). It
adds the EVENTS register (bits 0 to 2) and 33 spare-cell clusters to the
routed, filled 1.0 layout by ECO. The 1.0 sources, scripts and sign-off
configuration are kept, so the 1.0 database can be rebuilt and signed off
as before. The RTL change is a patch that the build applies to a copy of
the sources, and the layout change is a script on the 1.0 database that
adds cells, rewires pins and reroutes only the nets that it touches. No 1.0
cell moves or changes. ``make release-1.2-def`` rebuilds its layout, and
``make signoff-1.1`` in the tree of ``ac90856`` signs it off alone.

Logic change
~~~~~~~~~~~~

In the RTL, EVENTS is served as a control-kind request whose index (bit 3 of
the address) is 1, and CONTROL is the same request with index 0. The netlist
change follows that form, so that only a few cells of the 1.0 logic get new
inputs:

- The APB decode sees 0x00C as 0x004. A new gate clears ``paddr[3]`` for the
  decode alone when the address is 0x004 or 0x00C, and the request index
  keeps the true bit.
- The answer of a control-kind read returns bits 2:1 of the answer register
  as well, which are 0 for CONTROL. Two OR gates join this term to the read
  word's bits 1 and 2.
- In the cycle in which the core executes a control-kind read with index 1,
  the answer register takes the three flags, and the flags are cleared. A
  control-kind write with index 1 writes the stop bit's own value back.
- The three flags sit by the result port and take the port's taken strobe
  from the flop that already registers it, with the end reason from the
  output register.

The flags are scan flops on the ungated ``clk`` leaf of the output valid
flop. That leaf is open in every cycle, as the flags can load in any cycle,
and its registers already lie in the port window, since they read
``res_ready``. Each flag joined a chain that was one flop short, between two
``clk`` flops, at the gap that adds the least wire (see the test mode notes).
A new register pin that came out under 10 ps of hold at the fast corner got
delay buffers, which was the case for one scan input.

Spares and grid
~~~~~~~~~~~~~~~

The spare cells were placed into the free sites nearest their grid point,
and fill and decap cells were removed only under them. The spares are 0.9%
of the 85,320 standard cells, taps and fill aside (r11).

The ECO left the grid as it was, since new straps on M5 to M7 would cut
routed signal wires. The next full layout was then to take a stronger grid,
with M6 widened from 0.416 um and M7 at half its pitch over the result
store. Release 2.0 took another (Release 2.0, Layout of the grade).

For the top
~~~~~~~~~~~

- The APB map has EVENTS at 0x00C (interface description). No port changes.
- Outline, pins, pin order and every 1.0 cell's place are the same (the
  sign-off run checks them against the 1.0 database). The abstract LEF is
  therefore unchanged.
- The netlist has 48 cells of the change, 18 delay buffers for hold and
  759 spare cells (``spare_*``), whose inputs are tied low and whose outputs
  are open. The spares count in power and IR drop.
- The APB inputs that had under 12 ps of hold at FF now pass through a delay
  buffer after their port buffer, so the hold that the top must leave them
  is smaller. At 1.1 and 1.2 the top must give them a minimum input delay
  of 12.6 ps and a ``pclk`` skew allowance of 6.8 ps.
- Chains 1, 2 and 3 are one flop longer (1102), which changes the scan chain
  file and the inversion of those chains' ``scan_out``.
- The parasitics are sign-off's own, one SPEF per corner, and the Liberty
  views and timing reports are made from them. The IR reports are at SS.

Runs and figures
~~~~~~~~~~~~~~~~

In r11 a fresh clone of ``778403f`` with an empty build folder ran ``make
signoff SIGNOFF_FLAGS="--record -j 8"``. It signed off 1.0 again (run
``out3``) and then the ECO (run ``eco1``, SIGNOFF PASS, 29 checks), and the
release run ``rel11`` passed. The hand-off came from ``eco1``. Its timing
reports agreed with sign-off but for one figure, the setup in capture mode
at FF, which read 8.0 ps worse at ``scan_out[0]`` for the capture-edge
reason. At full rate 1.1 reads as 1.2 (r22, ``make release-1.x-window``)
and does not meet 2.4%.

Release 1.0
-----------

Release 1.0 is commit ``f12396a`` (final DEF hash ``b85d5270eabe``), on the
RTL frozen at ``0ccebe4``. ``make release-1.2-def`` rebuilds its layout,
and ``make signoff-1.0`` in the tree of ``ac90856`` signs it off alone.

In r10 a fresh clone of ``f12396a`` with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--record`` (run ``out2``) and the release run
``rel1``. In r11 it was signed off again under the corrected limits (run
``out3``, SIGNOFF PASS, 28 checks), and its hand-off came from ``out3``.
The timing comparison of the hand-off, made against ``out2``, read the
setup in capture mode at FF 5.8 ps worse at ``scan_out[0]`` for the
capture-edge reason.

Of 1.0's power at SS, 91.4 mW is the macros, and its drop is 7.95 mV on
VDD and 14.5 mV on VSS per rail (``out3`` and its checkerboard run). VSS
missed the 2.1% aim of the time by 0.2 points but met the limit. Its worst
point is the result store at the east edge, 45 um from the nearest VSS bump
column (r06). At full rate 1.0 reads as 1.2 (r22, ``make
release-1.x-window``) and does not meet 2.4%.
