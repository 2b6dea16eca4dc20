r01: trial netlist and placement
================================

The first full synthesis of the RTL at 943 ps, with the SS corner, LVT first
and SLVT allowed, registers kept one to one with the RTL.

========================  ==========  ==========
figure                    STEPS = 4   STEPS = 3
========================  ==========  ==========
cells                     55,087      47,916
registers                 15,014      12,982
area, cells and macros    15,935 um2  14,767 um2
========================  ==========  ==========

The plan is 52,000 cells. STEPS = 4 lies 3,087 cells above it and STEPS = 3
lies 4,084 below, so we keep STEPS = 4. Registers are about 27% of the cells,
more than the plan assumed, because the 512-bit window travels three
registers between steps.

The floorplan from 54% starting utilization gives a die of 145.746 um by
216.540 um (core 141.426 um by 212.220 um). After the scan-flop swap and
placement repair the utilization is 59.2%.

Placed timing at SS with 5% OCV on cells and nets, 10% on the macros, 28 ps
setup uncertainty, scan flops and clock gates in, ideal clocks:

=================  ========
figure             value
=================  ========
WNS, clk           +33.6 ps
TNS                0
worst hold         +21.7 ps
pclk worst slack   +1875 ps
tck worst slack    +9724 ps
=================  ========

The worst paths start at a state-table macro output and end at the select
field or length byte registers of the B cycle (steps 3 and 4, +33.6 to
+50.8 ps), and at the header buffer's read address register (+39.7 ps). No
RTL change was needed to reach the goal of -47 ps.

Not checked in this run: clock tree, routing, hold at the fast corner.
