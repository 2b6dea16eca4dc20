r03: first full layout to GDS
=============================

The RTL of the throughput fix, with the flow of commit 216f9d0, taken from
synthesis to a routed, filled GDS.

=============================  ==================  ==============  ==========  ============================
stage                          area, utilization   setup (SS)      hold (FF)   other
=============================  ==================  ==============  ==========  ============================
floorplan                      core 146.4 x 219.8  ..              ..          17,622 flops swapped to scan
place and stitch               19,154 um2, 60%     +1.6 ps ideal   +13.6 ps    16 chains of 1101/1102
clock tree and repair          20,365 um2, 63%     +13.0 ps        +5.9 ps     12,844 hold buffers
shift hold after the tree      20,438 um2, 64%     ..              +5.9 ps     773 hold buffers
global route (estimated)       ..                  -53.5 ps        -31.3 ps    1 edge over capacity
detailed route and repair      ..                  +3.7 ps         +6.2 ps     0 violations
final (fill, extraction)       20,710 um2, 64.4%   +3.2 ps         +7.6 ps     82,706 cells, SLVT 5.7%
=============================  ==================  ==============  ==========  ============================

Three problems decided the run:

- Global routing overflowed by 189 to 227 edges at the edges of the central
  state-table and context macros. Holding back 0.25 of the capacity on M2 and
  M3 for pin access and 0.10 on M4 to M7 left one edge over, and detailed
  routing closed with no violation.
- Each macro hung on its nearest leaf net came out 447 ps late. Each macro now
  has its own BUFx12 next to its clock pins, fed one tree level above its
  nearest leaf buffer. clk insertion is 316 ps and skew 64 ps at SS, 183 and
  36 ps at FF, macro pins included (limits 350 and 80).
- The first sign-off timing failed hold in shift mode by up to 148 ps on
  pclk to clk paths. The shift repair had run in the same session as the
  functional SDC, whose crossing exceptions stayed in force. It now runs in a
  session of its own.

Sign-off slack, electrical and clocks (run of ``--only slack,electrical,clocks``
on the final DEF): all pass, setup +5.2 ps at SS in func, hold +6.2 ps, clock
latency 257 ps and skew 52.7 ps as sign-off measures them, port skew 26.9 ps,
clock slew 33.2 ps.

Open after this run: setup margin is thin (+5.2 ps); about 15,000 hold
buffers, most on scan-input paths, take utilization from 60% to 64%; the
longest scan step is 47.9 um against 50 um.
