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
window. Only the bench file left the lock, and its whole diff is listed at
the end (commit ``78c3826``). It adds:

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

``git diff ac0dd01 78c3826 -- tb/tb_tirano_prs.sv``, written into this
record by that command:

.. code-block:: diff

    diff --git a/tb/tb_tirano_prs.sv b/tb/tb_tirano_prs.sv
    index aad64ba..af52b87 100644
    --- a/tb/tb_tirano_prs.sv
    +++ b/tb/tb_tirano_prs.sv
    @@ -182,7 +182,9 @@ module tb_tirano_prs;
       int           stall_first_beat = 0;             // in_valid without in_ready, by position
       int           stall_later_beat = 0;
       int           accept_cycle_of [int];
    +  realtime      accept_time_of [int];
       int           passes_of [int];
    +  logic [255:0] open_result [int];              // results judged by their run, not against the model
       event_register event_model = new();

       // Traffic settings, changed by the runs
    @@ -203,6 +205,7 @@ module tb_tirano_prs;
       int           late_beat = 0;                      // beat (from 0) held back in every packet, 0 for none
       int           late_cycles = 0;                    // cycles it is held back
       int           ready_percent = 100;
    +  bit           two_pass_mix = 1'b0;               // +mix=two_pass
       int           orphan_percent = 0;
       bit           noisy_fields = 1'b0;
       bit           allow_spare = 1'b0;
    @@ -252,7 +255,8 @@ module tb_tirano_prs;
       endfunction

       // WORKLOAD PATTERN
    -  // 11 one-pass and 39 two-pass packets in every 50, spread evenly
    +  // 11 one-pass and 39 two-pass packets in every 50, spread evenly, or two
    +  // passes for every packet with +mix=two_pass
       function automatic bit workload_one_pass(int index);
         int position;
         position = index % 50;
    @@ -266,7 +270,7 @@ module tb_tirano_prs;
         tx_packet_t    packet;
         bit            single;

    -    single = workload_one_pass(packets_made);
    +    single = !two_pass_mix && workload_one_pass(packets_made);
         image = packet_builder::build_stack(single ? one_pass[packet_builder::random_below(4)] : two_pass[packet_builder::random_below(2)]);
         packet_builder::pad_to(image, 64);
         packet = make_packet(image, 64);
    @@ -398,7 +402,9 @@ module tb_tirano_prs;
         entry = expected[int'(tag)];
         expected.delete(int'(tag));
         latency = cycle - entry.accept_cycle;
    -    if (data !== entry.outcome.result) begin
    +    if (open_result.exists(entry.index)) begin
    +      open_result[entry.index] = data;
    +    end else if (data !== entry.outcome.result) begin
           fail($sformatf("tag %h packet %0d (%0d bytes, %0d beats, accepted at %0d): result %h, expected %h",
                          tag, entry.index, entry.length, entry.beats, entry.accept_cycle, data, entry.outcome.result));
           $display("  got      reason %0d layers %0d passes %0d flags %b", data[255:253], data[252:248],
    @@ -428,6 +434,7 @@ module tb_tirano_prs;
           expected[int'(current.tag)] = '{outcome: current.outcome, accept_cycle: cycle, index: current.index,
                                           length: current.length, beats: current.beats};
           accept_cycle_of[current.index] = cycle;
    +      accept_time_of[current.index] = $realtime;
           passes_of[current.index] = int'(current.outcome.passes);
           packets_accepted++;
           if (expected.size() > max_in_flight)
    @@ -1180,6 +1187,14 @@ module tb_tirano_prs;
         int     window_cycles;
         real    passes_per_kcycle;
         real    packet_mpps;
    +    string  mix;
    +
    +    if ($value$plusargs("mix=%s", mix)) begin
    +      if (mix != "two_pass")
    +        fail($sformatf("unknown mix %s", mix));
    +      two_pass_mix = mix == "two_pass";
    +      note($sformatf("mix %s", mix));
    +    end

         bring_up(TRAFFIC_WORKLOAD);
         ready_mode = READY_ALWAYS;
    @@ -1196,6 +1211,10 @@ module tb_tirano_prs;
         note($sformatf("%0d packets, %0d passes in %0d cycles", WINDOW_PACKETS, passes, window_cycles));
         $display("FIGURE passes_per_kcycle %0.1f", passes_per_kcycle);
         $display("FIGURE packet_mpps %0.1f", packet_mpps);
    +
    +    // Power window over the same two accepts
    +    $display("FIGURE power_from_ns %0.3f", accept_time_of[WARMUP]);
    +    $display("FIGURE power_to_ns %0.3f", accept_time_of[WARMUP + WINDOW_PACKETS]);
         if ($rtoi(passes_per_kcycle * 10.0 + 0.5) < 10000)
           fail($sformatf("passes_per_kcycle %0.1f is below 1000", passes_per_kcycle));
       endtask
    @@ -1453,6 +1472,167 @@ module tb_tirano_prs;
           fail("no EVENTS read returned BACKPRESSURE");
       endtask

    +  // STATE WRITE ACROSS A PASS END
    +  // A probe is one beat: Ethernet, then SWEPT headers of 4 bytes at 14 to 30,
    +  // the last of which selects TAIL at 34. The old SWEPT entry takes its select
    +  // field 46 bytes on, so the header at 18 misses the first window in step 3
    +  // and reads past the 64 bytes in the next pass. The new entry takes it 2
    +  // bytes on. A write reaches every step's copy in one cycle, and step k of a
    +  // pass granted in cycle g reads in g + 3k, so each outcome bounds the cycle
    +  // of the write:
    +  //
    +  //   outcome                                   write cycle
    +  //   step 2 new, 2 passes                      g + 6 or before
    +  //   step 2 old and step 3 new, 2 passes       g + 7 to g + 9
    +  //   step 3 old, 3 passes or DATA_END          g + 10 or after
    +  //
    +  // The probes of a round are granted one a cycle and must agree on one
    +  // cycle. A step 4 that parses after step 3 has ended the pass shows as the
    +  // second outcome for a write in g + 10 to g + 12, which the step 2 reads
    +  // of the probes granted 3 to 5 cycles later contradict.
    +  localparam logic [4:0]  S_SWEPT       = 5'd24;
    +  localparam logic [4:0]  S_SWEPT_OLD   = 5'd25;   // the model's copy of the old entry
    +  localparam int          T_SWEPT_IN    = 24;
    +  localparam int          T_SWEPT_OUT   = 25;
    +  localparam logic [15:0] ET_SWEPT      = 16'h9100;
    +  localparam logic [15:0] SWEPT_END     = 16'h7e7e;
    +  localparam int          SWEEP_PROBES  = 15;
    +  localparam int          STEP2_READ    = 6;       // cycles after the grant
    +  localparam int          STEP3_READ    = 9;
    +  localparam int          FIRST_REENTRY = 16;      // cycles after the first probe's grant
    +
    +  function automatic logic [45:0] swept_entry(bit fits);
    +    return state_entry(fits ? 7'd101 : 7'd100, 4, 0, 0, 0, fits ? 2 : 46, S_SWEPT, 1'b1, 1'b0, 4'b0000);
    +  endfunction
    +
    +  function automatic packet_image_t sweep_image();
    +    packet_image_t image;
    +    image = '0;
    +    packet_builder::put_eth(image, ET_SWEPT);
    +    image.data[8*32 +: 16] = {SWEPT_END[7:0], SWEPT_END[15:8]};
    +    return image;
    +  endfunction
    +
    +  task automatic state_write_sweep(int rounds);
    +    packet_image_t image;
    +    parse_graph_t  graph;
    +    logic [255:0]  outcomes [4];
    +    int            seen [4] = '{0, 0, 0, 0};
    +    logic [45:0]   entry;
    +    tx_packet_t    probe;
    +    int            placed;
    +
    +    write_trans(T_SWEPT_OUT, trans_entry(S_SWEPT, 5'b11111, SWEPT_END, 16'hffff, S_TAIL));
    +    write_state(S_SWEPT, swept_entry(1'b0));
    +    write_trans(T_SWEPT_IN, trans_entry(S_ETH, 5'b11111, ET_SWEPT, 16'hffff, S_SWEPT));
    +
    +    // Outcomes by the read that first sees the new entry
    +    image = sweep_image();
    +    graph = current_graph;
    +    outcomes[3] = parse_model::parse_packet(graph.states, graph.transitions, image.data, 64).result;
    +    graph.states[S_SWEPT] = swept_entry(1'b1);
    +    outcomes[0] = parse_model::parse_packet(graph.states, graph.transitions, image.data, 64).result;
    +    graph.states[S_SWEPT_OLD] = swept_entry(1'b0);
    +    graph.transitions[T_SWEPT_IN] = trans_entry(S_ETH, 5'b11111, ET_SWEPT, 16'hffff, S_SWEPT_OLD);
    +    outcomes[1] = parse_model::parse_packet(graph.states, graph.transitions, image.data, 64).result;
    +    outcomes[2] = outcomes[1];
    +    outcomes[2][247:244] = 4'd2;
    +    if (outcomes[0][255:253] != REASON_ACCEPT || outcomes[0][247:244] != 4'd1 || outcomes[1][247:244] != 4'd1
    +        || outcomes[1] == outcomes[0] || outcomes[3][255:253] != REASON_DATA_END)
    +      fail("sweep probes do not parse as planned");
    +
    +    placed = 0;
    +    for (int round = 0; round < rounds; round++) begin
    +      int indices [$];
    +      bit taken [int];
    +      int first_grant;
    +      int earliest;
    +      int latest;
    +      bit telling;
    +
    +      if (round > 0)
    +        write_state(S_SWEPT, swept_entry(1'b0));
    +      entry = swept_entry(1'b1);
    +      fork
    +        begin
    +          reg_write(A_STATE + 12'(8 * S_SWEPT), entry[31:0]);
    +          reg_write(A_STATE + 12'(8 * S_SWEPT + 4), {18'd0, entry[45:32]});
    +        end
    +        // One cycle later against the write in each round
    +        begin
    +          wait (psel === 1'b1);
    +          wait_cycles(round);
    +          repeat (SWEEP_PROBES) begin
    +            probe = make_packet(sweep_image(), 64);
    +            indices.push_back(probe.index);
    +            open_result[probe.index] = 'x;
    +            send_queue.push_back(probe);
    +          end
    +        end
    +      join
    +      current_graph.states[S_SWEPT] = entry;
    +      wait_drain();
    +
    +      // Bounds on the write cycle
    +      earliest = -1000000;
    +      latest = 1000000;
    +      first_grant = accept_cycle_of[indices[0]];
    +      foreach (indices[position]) begin
    +        int index;
    +        int at;
    +        int kind;
    +
    +        index = indices[position];
    +        at = accept_cycle_of[index];
    +        kind = -1;
    +        foreach (outcomes[outcome])
    +          if (open_result[index] === outcomes[outcome])
    +            kind = outcome;
    +        if (kind < 0) begin
    +          fail($sformatf("sweep probe %0d gave %h, none of its four outcomes", index, open_result[index]));
    +          continue;
    +        end
    +        seen[kind]++;
    +        open_result.delete(index);
    +
    +        // A first beat that meets a re-entry is held, so its grant is not known
    +        if (at - first_grant >= FIRST_REENTRY)
    +          continue;
    +        taken[at] = 1'b1;
    +        if (kind == 0 && at + STEP2_READ < latest)
    +          latest = at + STEP2_READ;
    +        if (kind == 1 && at + STEP3_READ < latest)
    +          latest = at + STEP3_READ;
    +        if (kind == 1 && at + STEP2_READ + 1 > earliest)
    +          earliest = at + STEP2_READ + 1;
    +        if (kind >= 2 && at + STEP3_READ + 1 > earliest)
    +          earliest = at + STEP3_READ + 1;
    +      end
    +
    +      // A round tells when it has a probe whose step 3 read came 1 to 3
    +      // cycles before the write, and a later one whose step 2 read came
    +      // at or after that
    +      telling = 1'b0;
    +      if (earliest > latest)
    +        fail($sformatf("sweep round %0d: probes put the state write after cycle %0d and at or before cycle %0d",
    +                       round, earliest - 1, latest));
    +      else if (earliest == latest)
    +        for (int early = earliest - STEP3_READ - 3; early < earliest - STEP3_READ; early++)
    +          for (int late = early + STEP3_READ - STEP2_READ; late < earliest - STEP2_READ; late++)
    +            if (taken.exists(early) && taken.exists(late))
    +              telling = 1'b1;
    +      if (telling)
    +        placed++;
    +    end
    +
    +    note($sformatf("state write sweep: %0d of %0d rounds place the write 1 to 3 cycles after a step 3 read; outcomes %0d new, %0d mixed, %0d in 3 passes, %0d old",
    +                   placed, rounds, seen[0], seen[1], seen[2], seen[3]));
    +    if (placed < 3)
    +      fail($sformatf("%0d of %0d sweep rounds placed the state write just after a step 3 read, fewer than 3",
    +                     placed, rounds));
    +    write_trans(T_SWEPT_IN, {1'b0, current_graph.transitions[T_SWEPT_IN][46:0]});
    +  endtask
    +
       task automatic run_tables();
         int          live_states [9] = '{S_ETH, S_VLAN, S_MPLS, S_CW, S_IPV4, S_TCP, S_UDP, S_IPV6, S_HOPOPT};
         int          deep_states [4] = '{S_MPLS, S_IPV4, S_MPLS, S_ROUTING};
    @@ -1556,6 +1736,9 @@ module tb_tirano_prs;
         check_state(S_ETH);
         wait_drain();

    +    // State writes that land between the reads of a pass's last steps
    +    state_write_sweep(24);
    +
         // EVENTS while stopped. A write neither clears nor sets a bit.
         reg_write(A_CONTROL, 32'd1);
         expect_stopped = 1'b1;
