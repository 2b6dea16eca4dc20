r13: trial of the 1.2 sources at 833 ps
=======================================

Before any RTL change we synthesized and laid out the sources of release
1.2 (the EVENTS and BACKPRESSURE changes applied in place, commit
``049c61c``) at 833 ps on the 1.x floorplan and grid. The flow is the one
that built 1.0, with the core period now taken from ``CORE_PERIOD``. This is
the gap that the speed changes start from.

Synthesis gave 61,000 cells (17,146 um2). Placement reached 60% utilization
and the routed layout 65%.

Placement
---------

Placed timing at SS, with scan flops, clock gates, OCV (5%), 28 ps of setup
uncertainty and ideal clocks, from ``flow/path_list.tcl`` on
``3_3_place.odb`` and sorted by ``flow/path_classes.py``. Endpoints within
20 ps of failing are listed:

==================================================  ========  ======  =======
class                                               worst ps  listed  failing
==================================================  ========  ======  =======
header write data                                   -32.8     32      10
parse step next state (C cycle)                     -27.7     21      9
state table read to select and length (B cycle)     -12.7     77      6
ingress ready and slots                             -11.0     1       1
ingress into BIST and arbiter                       -6.5      1       1
context store                                       +3.3      2       0
arbiter                                             +4.5      17      0
==================================================  ========  ======  =======

27 endpoints fail, by 519 ps in all. The worst placed path is within the
aim of 40 ps before the clock tree, but five classes miss:

- **Header write data.** The worst paths start at ``u_mbist.bist_data``, one
  flop whose value goes to every write-data bit of the four header macros
  through the write-data mux (three OA331 levels), and they end 50 ps ahead
  of the macros' clock for their setup. ``u_header_buffer.zero_entry_q``
  drives the same mux.
- **Parse step, C cycle.** ``select_field_c`` and ``state_c`` form the key of
  the 32-entry ternary match, whose priority tree and next-state mux end at
  ``out_state``. This is inside the 16-cycle pass loop.
- **Parse step, B cycle.** The state-table read (``rdata_out``) gives the
  field offsets, and the 64-byte window is then rotated to extract the
  select and length fields.
- **Ingress.** The slot length registers feed ``ready_q`` and, through the
  BIST idle condition, ``u_mbist.active``.

The port paths do not show with ideal clocks. The placement log, which
reports with test mode released, has ``res_valid`` at -59.8 ps and
``in_ready`` at -58.9 ps against their 377 ps and 424 ps budgets.

Clock tree and routing
----------------------

The rest of the flow ran unchanged (timing repair at each stage, SLVT
allowed). The flow's own reports at SS:

=====================  ===========  ==========  ===========
stage                  clk setup    path delay  hold (FF)
=====================  ===========  ==========  ===========
clock tree, repaired   +5.0         -8.5        +5.4
routed, extracted      +0.6         -2.1        +7.0
=====================  ===========  ==========  ===========

The path-delay group holds the two reset forces: ``rst_n`` to ``in_ready``
and to ``res_valid`` through the reset tree. Insertion of ``clk`` was 306.9 ps
and skew 71.2 ps at SS (``make clocks-final``), SLVT 12.4% of cells and
utilization 64.7% (``make targets-final``).

Sign-off timing of the trial
----------------------------

``signoff run signoff/tirano_prs_1200.toml --only
slack,clocks,electrical,corners,parasitics`` on the routed trial (its own
``--out``)::

    PASS  electrical   25 of 25 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      17 of 17 items passed
    PASS  slack        78 of 78 items passed

The worst setup slack at SS in the functional mode is +2.5 ps, on
``rst_n`` to ``in_ready``; hold at FF is +5.7 ps.

What we take from it
--------------------

The unchanged RTL meets 833 ps only by repair and with about 2 ps to spare,
at the ports and at the pass loop's match. Each class above is fixed at its
cause in the RTL (r14) before the layout of 2.0. Power and drop were not
measured on the trial, and neither were DRC or the grid.
