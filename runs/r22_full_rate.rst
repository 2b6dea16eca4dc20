r22: power and drop at the full-rate workload
=============================================

Every release up to 2.1 took power and drop as the average over the whole
workload run. At 833 ps that run is 6,047 cycles, and only about 2,150 of
them carry saturated traffic. The rest is reset, the TAP reset and the 64
table writes over APB. Since 2.1 gates each macro's clock by its access, the
idle cycles draw little, so 2.1's 70.4 mW was far below the power of the
full-rate, maximum re-entry workload at which the requirements state the
drop. This record measures every released layout in a window of saturated
traffic, gives the verdict on 2.1 and the grid of 2.2.

The window
----------

Both locked limits files now set ``[power] from_ns = "power_from_ns"`` and
``to_ns = "power_to_ns"``. The bench's workload run prints those figures:
the accept times of packets 200 and 1200, the same events as its throughput
window. Only the bench file left the lock, in commit ``78c3826`` (Bench diff
below). It adds:

- the two window lines, from a time stamp taken with each accept;
- ``+mix=two_pass``, under which every workload packet takes two passes,
  with the same checks and window lines. Without it the workload is the
  same packet for packet; a hash of every port in every cycle matched the
  old bench at both periods and in the ten other unchanged runs;
- a state-write sweep inside ``+test=tables`` (twelve runs as before) that
  catches step 3's ``out_pass_end`` held at 0 (``doc/verification.rst``).

================  ==============  ==============  ========  ======================
run               from (ns)       to (ns)         cycles    of the whole run
================  ==============  ==============  ========  ======================
workload, 833 ps  3,439.874       4,922.614       1,780     5,037.6 ns, 6,047
workload, 943 ps  3,478.256       5,156.796       1,780     5,278.4 ns, 5,598
two-pass, 833 ps  3,476.526       5,135.862       1,992     ..
================  ==============  ==============  ========  ======================

The window holds 1,000 packets and 1,780 passes in 1,780 cycles, one pass a
cycle. The two-pass mix takes 2,000 passes in 1,992 cycles, since the window
runs from accept to accept and first beats wait in the ingress registers at
its ends (from result to result it is 2,004 cycles).

The two mixes
-------------

On the 2.1 layout at 833 ps (runs ``w21_833`` and ``w21_833_two``)::

    total 128.5 mW on the run test=workload +period_ns=0.833, mode func, corner SS
    total 124.6 mW on the run test=workload +period_ns=0.833 +mix=two_pass, mode func, corner SS

The workload's own mix (1.78 passes a packet, 674 Mpps and 526 M re-entries
a second at 833 ps) draws more than two passes for every packet (about 600
Mpps and as many re-entries), since every accepted packet writes the header
buffer and reads the result store once. It stays the power workload of
both grades. The grade configurations name the mix in a variable,
``workload_mix``, so that either can be run.

Like for like
-------------

Each released layout got two runs of ``--only power,ir``, one per bump
reading, with its own ``--out`` and the layout given with ``-D`` as in r18:
2.1 (``1d83e9600040``) and 2.0 (``1e994536bc95``, ``make release-2.0-def``)
at both grades, 1.2 (``6cd873f8468d``) at 943 ps, all with the current bench
from one checkout of ``a578963``. 1.0 (``b85d5270eabe``) and 1.1
(``33938a25370c``) cannot run the current bench, whose workload reads the
EVENTS register at its end: 1.0 answers with ``pslverr`` and 1.1 has no
BACKPRESSURE bit, so the power check stops with BENCH FAIL on both. They ran
with the bench of the 1.2 tree, that of 1.0, whose workload accepts packets
200 and 1200 at the same 3,478.256 and 5,156.796 ns (a monitor bound to the
ports, not kept, showed both benches' accepts), and the window given as
those times (``make release-1.x-window``, ``flow/release_1x_window.toml``).
On 1.2 the two benches agree within 0.0003 points.

Drop is the worst point of each rail in percent of 0.63 V, at SS. The
whole-run figures are the recorded ones (r11, r12, r17, r21; 2.0 at 943 ps
from ``make release-2.0`` in this checkout's build). Bold marks a reading
over the limit of 2.4%.

=======  ======  ===========  ==========  ================  ================  ================  ================
layout   grade   power whole  power in    per rail, whole   per rail, window  checkerboard,     checkerboard,
                 (mW)         window      VDD / VSS         VDD / VSS         whole             window
=======  ======  ===========  ==========  ================  ================  ================  ================
2.1      833 ps  70.4         128.5       0.76 / 1.09       1.65 / 2.21       1.16 / 1.06       2.29 / 2.17
2.1      943 ps  64.9         114.2       0.71 / 1.01       1.46 / 1.96       ..                2.03 / 1.93
2.0      833 ps  123.9        147.2       1.63 / 2.10       1.71 / 2.29       2.28 / 2.06       **2.53** / 2.28
2.0      943 ps  110.8        130.5       1.45 / 1.86       1.51 / 2.03       ..                2.24 / 2.02
1.2      943 ps  109.7        129.6       1.26 / 2.30       1.30 / **2.52**   1.69 / 2.25       1.83 / **2.49**
1.1      943 ps  109.8        129.6       1.26 / 2.30       1.30 / **2.52**   1.69 / 2.25       1.83 / **2.49**
1.0      943 ps  109.8        129.6       1.26 / 2.30       1.30 / **2.52**   1.69 / 2.25       1.83 / **2.49**
=======  ======  ===========  ==========  ================  ================  ================  ================

- 1.0, 1.1 and 1.2 do not meet 2.4% at full rate: VSS at the result store
  reads 2.52% per rail and 2.49% under the checkerboard reading.
- 2.0 meets 2.4% at 943 ps but not at 833 ps, where VDD at the state tables
  reads 2.53% under the checkerboard reading.
- 2.1 meets 2.4% at both grades. At 833 ps its VSS reads 2.21% per rail,
  over the release's 2.2% goal.
- The window raises 2.1's power by 1.8 times. Of its 128.5 mW the stated
  macro power is 30.3 mW whatever the activity and leakage 3.1 mW, so the
  activity-driven part went from about 37 to 95 mW, 2.6 times. 2.0 rose by
  23 mW only, since its macro clocks ran in every cycle.

Breakdown in the window
-----------------------

``flow/breakdown.py`` on the windowed runs of 2.1 and 2.0 at 833 ps:

=================  ========  ========
group (mW)         2.0       2.1
=================  ========  ========
clock network      7.9       7.1
registers          22.6      20.4
combinational      13.1      11.2
macros, Liberty    73.5      59.6
macros, stated     30.3      30.3
sum                147.2     128.5
=================  ========  ========

In 2.1 the result assembly draws 34.8 mW, the header buffer 29.3 mW and the
four steps 41.9 mW. The four result-store gates are enabled in every cycle
of the window, since every pass exits through the store and every packet
reads it once. Writes that leave a macro's mask empty are rare (only the
third macro skips 22% of them), so gating by mask would not change the
drop (an RTL count, not kept).

Each clock gate's duty in the window from the power run's activity agrees
within 0.62 points, for all 99 gates, with ``make gate-duty``, which counts
the enables on the RTL between the same two times. The header buffer's 16
write-queue gates read 0% in both: a queue only fills when a beat meets its
macro busy, which the workload's one-beat packets never do. On
``test=stacks256`` the same counter reads 44 to 47 enabled cycles for each
queue gate, so the counter and the gates work.

Verdict on 2.1
--------------

2.1's VSS reads 2.21% per rail at 833 ps, between the 2.2% goal and the 2.4%
limit, so 2.1 is not signed off again unchanged. The grid is fixed at its
cause on a new layout.

Cause and grid
--------------

The map is that of 2.0 (r15): VSS has bump columns at x = 50 and 100 um
only, and the result store on the east edge draws 33 mW at full rate, four
register files at 6.6 mW of Liberty power each (their clocks run in every
cycle of the window) plus 1.70 mW each stated. Along the row of
``g_store[1]`` the cells' VSS drop rises from 1.4 mV at the bump column to
about 10 mV beside the macros, and the macro pins read 13.9 mV, so about
two thirds is the sideways spread on M8 and M6 and one third the descent
into the macros.

``flow/ir_estimate.tcl`` now takes each instance's power from a sign-off
run's per-instance table, so grid designs were compared on the full-rate
spread of the 2.1 layout (``w21_833``). Estimates in mV (VDD, VSS per rail;
VDD, VSS under the checkerboard); sign-off read 1.16, 1.22, 1.02 and 1.20
times the estimate on 2.1:

==========================================  =====  =====  =====  =====
design                                      VDD    VSS    VDD c  VSS c
==========================================  =====  =====  =====  =====
2.1 grid                                    8.97   11.40  14.10  11.40
M6 0.544 um, both nets                      8.33   11.20  13.20  11.40
result store M5 at half the pitch           8.97   11.10  13.20  11.00
both of the above                           8.33   10.80  12.40  10.90
M6 0.64 um, both nets, and M5               8.00   10.20  12.00  10.30
M6 0.544 um, M5 and M8 VDD VSS VSS VSS      9.28   10.10  14.10  10.10
VSS M6 0.64 um                              8.97   10.50  14.10  10.60
VSS M6 0.72 um                              8.97    9.86  14.10  10.30
**VSS M6 0.64 um and M5 (release)**         8.97   10.20  13.20  10.30
VSS M6 0.72 um and M5 (first chosen)        8.97    9.65  13.20  10.00
==========================================  =====  =====  =====  =====

- Widening only the VSS straps on M6 serves the per-rail VSS reading, and
  takes 0.30 um of M6 in every 2.16 um instead of 0.26 um for both nets at
  0.544 um.
- Twice the M5 straps over the result store (0.408 um at 1.08 um per net)
  serve the descent into the macros, which is what the checkerboard VDD
  reading needs. The result crosses the store on M4 and M6, not M5.
- Moving M8 further to VSS trades the checkerboard VDD reading against
  per-rail VSS and was not taken.

The first choice predicted 1.65% and 1.87% per rail and 2.14% and 1.90%
under the checkerboard at 833 ps, and its 0.72 um straps then broke the
deck's maximum M6 width (below). The release grid's 0.64 um straps predict
1.65% and 1.97% per rail and 2.14% and 1.96% under the checkerboard.

Layout 2.2
----------

The first build (G1, every stage as at 2.1 with VSS M6 at 0.72 um and the
result store's M5 at half the pitch) read, at 833 ps in the window (run
``g1_833``)::

    total 127.7 mW on the run test=workload +period_ns=0.833, mode func, corner SS
    drop/VDD 1.6424 % (at most 2.4), 10.3 mV at g_step[0].u_step.u_state_table.u_macro (53.57, 143.808)
    drop/VSS 1.8244 % (at most 2.4), 11.5 mV at u_result_assembly.g_store[1].u_store.u_macro (143.78, 97.44)

The power check cannot judge a placed layout (run ``g1_place_833``:
"extraction found no routed net"), so the grid was judged at placement by
the estimate and then on the routed layout, which the flow builds in about
seven minutes.

G1 met the cell counts (5,664 hold cells, 3,705 SLVT, 70,467 placed) but
its clock skew was 83.6 ps at SS, over the 80 ps target. Two header write
queue subtrees came out of routing at 303 and 296 ps against 219 ps at the
earliest macro clock pin. Each is a clock gate's long net (135 to 180 um
along the header column) to small buffers, which the tree builder's
estimate had put in line with the rest (271 ps against a latest of 279 ps).

- The ECO stage now upsizes a leaf whose registers arrive later than the
  skew limit less 8 ps after the earliest clock pin, and the buffer that
  drives it, to BUFx12. Leaves alone took the skew to 80.0 ps; leaf and
  driver to 67.3 ps (9 buffers, G2).
- G2's sign-off timing found four scan links between two queue subtrees
  missing hold at FF by up to 1.3 ps. A routed hold repair in the shift mode
  (G3) left the worst hold at +3.6 ps, a scan link at +5.1 ps in the final
  report, under the 7 ps goal. The routing stage's margin of 5 ps had given
  2.1 +7.7 ps only by its overshoot.
- A second session of the ECO stage (``flow/eco_hold.tcl``) repaired hold
  in the functional mode to 9 ps (G4: +9.1 ps in the final report, 6,218
  hold cells).
- G3's whole sign-off at 833 ps failed DRC rule M6.W.2, "Max. vertical
  width of M6 : 640nm", on the 0.72 um VSS straps (102 markers in the
  sampled windows). VSS M6 went to 0.64 um (G5). The estimate gives 1.97%
  per rail on VSS for that grid.
- G5 built a different tree, with a skew of 68.0 ps and no leaf to upsize,
  but the second hold repair took its hold cells from 9,587 to 10,791,
  over the target of 9,957. It pads about 1,100 ends beyond its margin: at
  a margin of 8.5 ps it went from a worst 8.18 ps to 11.56 ps with 1,098
  buffers. The same layout without it (G5b) reads +8.05 ps of hold at FF
  and +28.5 ps of setup at SS in sign-off, so the second repair now runs
  only after a leaf was upsized. The release layout is G5b's (final DEF
  ``b4720616c0b8``, the same from the flow at ``0ed50bc``).

==================================  ========  ========  ========  ========  ========
figure                              2.1       G1        G3        G5b       target
==================================  ========  ========  ========  ========  ========
VSS M6 straps                       0.416 um  0.72 um   0.72 um   0.64 um   ..
clk skew at SS                      61.8 ps   83.6 ps   67.2 ps   68.0 ps   80 ps
clk insertion at SS                 285.3 ps  302.8 ps  286.5 ps  284.7 ps  350 ps
setup at SS, 833 ps (sign-off)      +25.8 ps  ..        +38.3 ps  +28.5 ps  +25 ps
hold at FF (sign-off)               +7.7 ps   ..        +3.6 ps   +8.05 ps  +7 ps
hold cells                          9,346     5,664     ..        9,587     9,957
SLVT cells                          4,046     3,705     ..        3,613     5,597
placed cells                        74,574    70,467    ..        74,512    76,000
==================================  ========  ========  ========  ========  ========

Not run or not judged here
--------------------------

- The whole sign-off of G3 ran only at 833 ps. Its crossing check failed
  on chain 15's new tail (``u_apb_regs.trans_low[10]``), which the
  configuration names from the stitching record. G5's chain 15 ends at
  ``u_apb_regs.trans_low[4]`` as at 2.1, and the configuration is back to
  it.
- G1's checkerboard reading and G1 to G5's 943 ps readings were not run.
  The release runs take every reading on the release layout (r23).
- G4's sign-off timing was stopped when G3's DRC failure made G4 moot.
- The router reports three loops on clock nets on M1 in the layouts of
  2.2 (``check_wiring``), which it does not count as violations and which
  sign-off's routing, DRC and LVS checks pass.

Bench diff
----------

The bench changed in one commit, ``78c3826``. The commit before it that
touched the file is ``049c61c`` (``git log -- tb/tb_tirano_prs.sv``), so
this prints the whole diff, 186 lines added and 3 removed::

    git diff 049c61c 78c3826 -- tb/tb_tirano_prs.sv

- Window lines. Each accept also stores its time (``accept_time_of``), and
  the workload run prints ``FIGURE power_from_ns`` and ``FIGURE
  power_to_ns``, the accept times of packets ``WARMUP`` and ``WARMUP +
  WINDOW_PACKETS`` (200 and 1200), after its throughput figures.
- ``+mix=two_pass``. The workload task reads the option and sets
  ``two_pass_mix``, which makes every packet take the two-pass pattern. Any
  other value of ``mix`` fails the run.
- State-write sweep. ``run_tables`` calls ``state_write_sweep(24)`` before
  its EVENTS checks while stopped. Each of the 24 rounds sends 15 one-beat
  probes while state entry 24 is rewritten, and the run fails if fewer than
  3 rounds place the write 1 to 3 cycles after a step 3 read. The probes' results
  are kept apart in ``open_result`` and judged against the sweep's four
  outcomes rather than the model's one result.
