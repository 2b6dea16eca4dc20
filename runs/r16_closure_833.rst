r16: closing the 2.0 layout at 833 ps
======================================

The restructured sources (r14) went through the whole flow at 833 ps six
times. Each run below changed one thing, for a cause that the run before
showed. Slacks are the flow's own on extracted wires: setup at SS for the
``clk`` group and for the path-delay group (``set_max_delay`` paths), hold
at FF.

====  ==========  =========================================  ======  ======  ======  =====
run   commit      change                                     clk     path    hold    SLVT
                                                             setup   delay   (FF)    share
====  ==========  =========================================  ======  ======  ======  =====
int1  2e2cd22     restructured RTL, 1.x grid, margins 10/3   +5.0    +4.0    +4.8    ..
int2  befaa52     2.0 grid and spares, margins 25/12         +12.7   +15.8   +6.1    7.8%
int3  c73d801     pins from the 1.2 DEF                      +14.2   -77.0   +6.7    ..
int4  93d2e4e     reset bypass of kit gates                  +19.4   -71.6   +7.1    ..
int5  3c7bd31     test mode's case value on its polarity     +16.4   +46.4   +5.7    7.3%
int6  87d40f9     APB and TAP inputs repaired to 12 ps       +12.0   +50.0   +8.1    6.9%
====  ==========  =========================================  ======  ======  ======  =====

(int3 ran the content of ``c73d801`` from a working copy, before that commit.)

Repair margins
--------------

int1 ended at +5.0 ps because the repairs stop at their margins (10 ps after
the tree, 3 ps after routing), which leaves sign-off almost nothing. The
margins went to 25 and 12 ps. int2 gained 7.7 ps of setup, with the SLVT
share at 7.8%.

Pin places
----------

int2 failed sign-off's ``frozen`` check against the 1.2 DEF with 910 pins
moved, since the placer puts pins by the netlist, and ``crossings`` with the
old chain 15 end. The floorplan now takes every pin from the 1.2 layout
(``flow/pin_places_1_2.tcl``), and int5's ``frozen`` passed (4 of 4). The
crossing entry for ``scan_out`` names the new last ``pclk`` flop of chain 15
(``u_apb_regs.request_data[41]``).

Test mode in the constraints
----------------------------

int3 missed by 77 ps on ``rst_n`` to ``u_apb_regs.tt_wr_data[46]`` (path
delay, the pin's one-period max delay)::

    rst_n (in)                                   269.0
    ... _066194_/Y (OA222x2_ASAP7_75t_SL)        366.8
    ... _081404_/Y (AO32x1_ASAP7_75t_L)          639.5
    hold18387 ... hold18394 (8 x BUFx4)          893.1
    u_apb_regs.tt_wr_data[46]/D                  -77.0 slack

The OA222 is the reset synchronizer's test bypass, merged by synthesis with
its select, and the buffers fix hold in scan shift from the ``pclk`` request
register. In functional mode this path should not exist, since test mode is
0. int4 built the bypass of kit gates so that a constant select cuts it, and
still missed by 71.6 ps through the new AND gate. The cause was in the
constraints: the test-mode register is a kit flop with only an inverted
output (``u_tap.mode_bit .../QN``), and every mode set its case value on that
pin as if it carried test mode. Timing saw test mode 1 in func and bist and
0 in shift and capture, and had done so since 1.0. Each mode now takes the
polarity from the pin's name. In int5 ``rst_n`` reaches only the two
synchronizer flops, ``in_ready`` and ``res_valid``, and the path-delay group
went to +46.4 ps.

Since test mode steers only the reset bypasses, the inverted value added
timed paths in 1.0 to 1.2 and removed none, so their timing was pessimistic.
The assertion-only crossing entry for ``rst_n`` and ``presetn`` into the
core then matched nothing in int5's ``crossings`` check and was removed.

Port hold
---------

int5 left nine APB inputs under the 12 ps of hold that the hand-off asks
(``pwdata[15]`` +5.5 ps at FF) and ``tdi`` at +13.1 ps, in the flow's timing
on its own extraction. The clock-tree and routing stages now repair the APB,
``tms`` and ``tdi`` inputs to 12 ps by an earlier launch in their own
session only. In int6 the worst of them is ``tdi`` with +14.3 ps, then
``pwrite`` with +15.7 ps.

int6 is the 2.0 layout: 81,125 cells at 64.6% utilization, SLVT 6.9% of
cells, ``clk`` insertion 289.6 ps and skew 70.9 ps at SS with the macro
clock pins between 218.7 and 267.0 ps (``make clocks-final``). The SLVT
cells leak 0.720 mW at SS, 0.607 mW more than the same cells in LVT, on a
total cell leakage of 1.902 mW (``flow/slvt_leakage.py``).
