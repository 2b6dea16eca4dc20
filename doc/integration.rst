Integration notes
=================

Tirano-PRS is delivered as one flat hardened block, ``tirano_prs``, for
placement between a port's packet buffer (west) and its match-action stage
(east). This note gives what chip integration needs: the outline and pins,
clocks and resets, power, the timing views and their constraints, and the
test modes.

Release 2.2
-----------

Release 2.2 is a new layout of the 2.1 function with a stronger supply grid,
signed off with power and drop at the full-rate workload. The chip takes it
in the place of 2.1 or 2.0 at either grade. For the top it differs from 2.1
in these ways:

- Ports, pins, pin order, outline and every constraint file are those of
  2.0 and 2.1. The abstract LEF, netlist, SPEF, scan chain file and Liberty
  views are new. Chain lengths and chain 15's last flop are those of 2.1,
  and the order within the chains is new.
- Power and drop are given at full rate, averaged over the window of
  saturated traffic in the workload run. For supply planning, at SS
  (0.63 V, 100 C) with the macros counted as sign-off counts them:

  ==========  ==========  ===================  ======================
  grade       power       drop per rail        drop, checkerboard
                          (VDD, VSS)           (VDD, VSS)
  ==========  ==========  ===================  ======================
  1.2 GHz     128.6 mW    1.64%, 1.91%         2.26%, 1.90%
  1.06 GHz    114.3 mW    1.46%, 1.70%         2.01%, 1.69%
  ==========  ==========  ===================  ======================

  The static drop limit is 2.4% at this power (3% at 1.25 times it). The
  windowed figures of every earlier release are in the README and in run
  record r22, and they replace those releases' hand-off IR reports. 1.0 to
  1.2 do not meet 2.4% at full rate (VSS 2.52% per rail), nor does 2.0 at
  833 ps (VDD 2.53% under the checkerboard).
- The grid's VSS straps on M6 are 0.64 um wide (were 0.416 um), and the
  result store takes M5 straps at half the pitch. M8 and M9 and the bump
  sources are unchanged.
- The hand-off gives the IR reports of both grades, each with the window
  that its power was averaged over.

Release 2.1
-----------

Release 2.1 is a new layout of the 2.0 function with less power and fewer
cells. The chip takes it in the place of 2.0 at either grade. For the top it
differs from 2.0 in these ways:

- Ports, pins, pin order, outline and every constraint file are those of
  2.0 (the grade's sign-off run compares pins and outline with the 1.2 DEF).
  The abstract LEF, netlist, SPEF, scan chain file and Liberty views are
  new.
- Power at SS on the workload is far lower, since each macro's clock now
  runs only in the cycles of an access: 70.4 mW at 833 ps (2.0: 123.9 mW)
  and 64.9 mW at 943 ps (2.0: 110.8 mW). The drop per rail at 833 ps is
  0.76% on VDD and 1.09% on VSS, and 1.16% and 1.06% under the checkerboard
  reading. These are averages over the whole workload run. At full rate
  2.1 draws 128.5 mW at 833 ps and 114.2 mW at 943 ps, and drops up to
  2.21% per rail and 2.29% under the checkerboard (run record r22).
- ``clk`` must run while ``rst_n`` is low, for at least two rising edges
  (Clocks and resets below). This was true of every release, and is now
  stated.
- The ``pclk`` tree is 4 ps later at FF than at 2.0, so the APB inputs'
  minimum input delay at the top grows from 19.1 to 23.4 ps, and ``tdi``'s
  falls from 40.7 to 26.4 ps (APB hold at the top, below). Every APB and TAP
  input keeps at least 12 ps of hold at FF.
- The chains hold 1142 flops (chains 0 to 4) or 1143 (5 to 15), since five
  flops were added. Within each run of 32 neighbouring flops the order
  follows the clock leaves, so the chain file must be taken from this
  release. Chain 15 ends at another ``pclk`` flop, which the crossing entry
  for ``scan_out`` names.

Release 2.0
-----------

Release 2.0 is a new layout with the function of 1.2, timed for a 1.2 GHz
grade. The chip can take it at 833 ps or at 943 ps on ``clk``, in the place
of 1.2. For the top it differs from 1.2 in these ways:

- Outline, ports, pins and pin order are those of 1.2 (the grade's sign-off
  run compares them with the 1.2 DEF). The abstract LEF is new, since every
  cell moved, and the top may still route over the block on M8 and above
  only where its own power plan allows.
- The netlist, scan chain file and SPEF are new. The chains hold 1142 to 1143
  flops, and chain 15 ends at another ``pclk`` flop, which the crossing
  entry for ``scan_out`` names.
- ``in_ready`` and ``res_valid`` are each one AND gate of the ``rst_n`` pin
  and a register. Their ``rst_n`` arcs in the Liberty views are therefore
  short and no longer pass through the reset tree. The behaviour at the ports
  is that of 1.2.
- The constraints take the core period from ``CORE_PERIOD``: 833 ps for the
  grade, 943 ps for the requirements' configuration. The hand-off has a
  Liberty view and timing reports for each grade (``1200/`` and ``1060/``),
  each checked against its own sign-off run. Every other budget is the same
  in ps at both grades.
- The test-mode register's case value is now set on the true polarity of its
  inverted output. Up to 1.2 each mode had it inverted. Test mode steers only
  the reset bypasses, so the 1.x timing was pessimistic and hid no miss, but
  a top that reuses those mode files must take the new ones.
- The APB and TAP inputs are repaired to 12 ps of hold by the flow, as the
  APB inputs were by the 1.1 ECO. The ``pclk`` tree is later than at 1.2,
  so the APB inputs' minimum input delay at the top grows (below).

Release 1.2
-----------

Release 1.2 is the 1.1 layout with a metal-only ECO. For the top, it differs
from 1.1 in these ways:

- EVENTS has bit 3, BACKPRESSURE (``doc/interface.rst``). No port changes.
- Outline, pins, pin order and every cell, its master and its place are the
  same as in 1.1, fill and decap included. Only signal wiring on M2 to M7
  and vias V1 to V6 changed, so the abstract LEF and the cell layers are
  unchanged, and M1, M8 and M9 keep their shapes.
- The netlist has the same instances. 21 spare cells (``spare_*``) are now
  connected, and two of them are the registers of the change (see the
  specification). The rest of the spares stay tied.
- ``in_valid`` also feeds the new flag through four gates, and both new
  registers hang on ``clk`` leaves of the port registers, inside the
  port-register window. The input's net was rerouted with the new branch,
  so its Liberty arcs moved. In the tables' first entries, setup to ``clk``
  grew by 17.3 ps and hold by 14.3 ps at SS (to 176.2 and 127.3 ps), and by
  7.6 and 5.7 ps at FF (to 73.3 and 97.3 ps). The hand-off's timing reports
  give each input's slack against its budget (``Slack by input``): for
  ``in_valid``, +62.9 ps of setup at SS and +23.3 ps of hold at FF.
- The ``rst_n`` to ``in_ready`` arc is 7 ps longer at SS, since the copy of
  the core reset that drives ``in_ready`` gained a spare load; the output
  keeps 81.5 ps of its budget.
- Chains 4 and 5 are one flop longer (1102), which changes the scan chain
  file and makes those chains' ``scan_out`` no longer inverted against
  ``scan_in``.
- The SPEF differs only on the rerouted nets, and the Liberty views and
  timing reports are made from sign-off's SPEF as at 1.1.

Release 1.1
-----------

Release 1.1 is the 1.0 layout with an ECO. For the top, it differs from 1.0
in these ways:

- The APB map has EVENTS at 0x00C (``doc/interface.rst``). No port changes.
- Outline, pins, pin order and every 1.0 cell's place are the same (the
  sign-off run checks them against the 1.0 database). The abstract LEF is
  therefore unchanged.
- The netlist has 48 cells of the change, 18 delay buffers for hold and
  759 spare cells (``spare_*``), whose inputs are tied low and whose outputs
  are open. The spares count in power and IR drop.
- The APB inputs that had under 12 ps of hold at FF now pass through a delay
  buffer after their port buffer, so the hold that the top must leave them
  is smaller (below).
- Chains 1, 2 and 3 are one flop longer (1102), which changes the scan chain
  file and the inversion of those chains' ``scan_out``.
- The parasitics are sign-off's own, one SPEF per corner, and the Liberty
  views and timing reports are made from them. The IR reports are at SS.

Outline and pins
----------------

- The die is a 2 by 3 rectangle, long edges west and east, sized at RTL
  freeze from the placed cell and macro area at 54% starting utilization
  (see the README for the figures of the current run).
- Ingress stream (``in_*``) and ``rst_n`` on the west edge, ``clk`` at
  mid-west; result stream (``res_*``) on the east edge; APB, TAP and scan
  ports on the south edge. Pins are on M4 (west and east) and M5 (south).
- Signals route on M2 to M7 inside the block. M8 and M9 carry only power, so
  the top may route over the block on M8 and above only where its own power
  plan allows.

Clocks and resets
-----------------

========  ===========  ============================================================
clock     period       notes
========  ===========  ============================================================
``clk``   833 ps or    insertion at most 350 ps and skew at most 80 ps at every
          943 ps       corner, macro clock pins included, to balance with both
                       neighbours on the shared root
``pclk``  5 ns         asynchronous to ``clk``; 10 ns and in phase with ``clk``
                       during scan shift
``tck``   20 ns        asynchronous to both
========  ===========  ============================================================

``rst_n``, ``presetn`` and ``trst_n`` are asynchronous, active low. The block
synchronizes ``rst_n`` and ``presetn`` itself, so the top needs no
synchronizer. Each reset may be asserted alone; the specification gives what
each one clears. After ``rst_n`` the core is stopped until software loads
both tables and clears CONTROL.STOP.

``clk`` must run while ``rst_n`` is low, for at least two rising edges (from
release 2.1 this is part of the interface). The core's flops clear on
``clk`` edges, so with a stopped clock ``in_ready`` and ``res_valid`` would
show uncleared registers between the rise of ``rst_n`` and the first edge.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers:

==================================  ============  ============  ===============
ports                               input delay   output delay  reference
==================================  ============  ============  ===============
``in_*`` (west)                     424 ps        424 ps        ``clk``
``res_*`` (east)                    377 ps        377 ps        ``clk``
APB                                 2.5 ns        2.5 ns        ``pclk``
``tms``, ``tdi``                    10 ns         ..            ``tck`` rising
``tdo``                             ..            10 ns         ``tck`` falling
``scan_out``                        ..            half period   ``clk``
``scan_in``, ``scan_en`` (shift)    5 ns          ..            ``clk``
==================================  ============  ============  ===============

Every input is driven by a BUFx4 in the views' timing and every output loads
4 fF. ``tdo`` changes on the falling edge of ``tck``, so the top must capture
it on the rising edge.

APB hold at the top
~~~~~~~~~~~~~~~~~~~

Sign-off has the APB inputs change at the mean ``pclk`` arrival at the
block's registers (minimum input delay 0). In release 2.0 that is 28.6 ps
after ``pclk`` reaches the block's ``pclk`` pin at FF, and the flow repairs
every APB and TAP input to 12 ps of hold or more. The worst APB input is
``pwrite`` to ``u_apb_regs.request_write`` with 15.5 ps at FF (the hand-off's
fast-corner reports on sign-off's parasitics, grade 1200), so it needs the
input to change no earlier than 13.1 ps after ``pclk`` at the pin. Flat
timing at a top reads hold inside a block 4 to 6 ps worse than the block
alone, and we keep 6 ps for that. The top must provide the following on
``paddr``, ``psel``, ``penable``, ``pwrite`` and ``pwdata`` at FF:

====================  =======  =====================================================
requirement           value    measured
====================  =======  =====================================================
minimum input delay   19.1 ps  from ``pclk`` rising at the block's ``pclk`` pin to
                               the earliest change at the input pin
``pclk`` skew         9.5 ps   ``pclk`` at the block's ``pclk`` pin later than the
                               edge that launches the APB inputs
====================  =======  =====================================================

In 1.1 and 1.2 these were 12.6 ps and 6.8 ps. The ``pclk`` tree of 2.0 is
9 ps later at FF, which the hold repair gives back to the inputs but not to
the top. The TAP's data input has 15.1 ps at FF (``tdi`` to
``u_tap.instruction_shift[3]``, against a ``tck`` mean arrival of 49.8 ps),
so ``tdi`` and ``tms`` need 40.7 ps of minimum input delay from ``tck``
at the pin. A top that launches them from the falling edge of ``tck``, as
IEEE 1149.1 does, gives them half a ``tck`` period.

In release 2.1 the mean ``pclk`` arrival at FF is 32.9 ps, and the worst APB
input is ``pwdata[31]`` with 15.5 ps of hold at FF, so the top must give a
minimum input delay of 23.4 ps (32.9 less 15.5, plus the 6 ps kept for flat
timing), and the ``pclk`` skew allowance stays 9.5 ps. ``tdi`` has 16.9 ps
against a ``tck`` mean arrival of 37.3 ps, so ``tdi`` needs 26.4 ps of
minimum input delay from ``tck`` at the pin, and ``tms`` (38.9 ps) 4.4 ps.

In release 2.2 the mean ``pclk`` arrival at FF is 32.6 ps, and the worst APB
input is ``pwdata[13]`` with 19.7 ps of hold at FF, so the top must give a
minimum input delay of 18.9 ps, and the ``pclk`` skew allowance stays 9.5
ps. ``tdi`` has 21.3 ps against a ``tck`` mean arrival of 35.4 ps, so it
needs 20.1 ps of minimum input delay from ``tck`` at the pin, and ``tms``
(26.0 ps) 15.4 ps.

Power
-----

- VDD and VSS come from package bumps at a 50 um pitch over the block, VDD on
  one grid and VSS on the same grid offset by 25 um in x and y, each with a
  16 um pad. The block's M9 straps lie under every pad position, and the
  sign-off drop is computed with sources at those straps.
- The grid runs M1 rails to straps on M5 to M7, and M8 and M9 straps under
  the bumps. The static drop limit of 3% at 1.25 times the workload's power
  is 2.4% at the workload's power; the README gives the measured drop for
  both the per-rail reading and a checkerboard of both rails on one grid.
- From release 2.2 power and drop are those of the full-rate workload,
  averaged over the window of saturated traffic in the workload run. The
  earlier hand-offs' IR reports averaged over the whole run, reset and
  table writes included, and are replaced for supply planning by the
  windowed table of run record r22 and the README.

Views and reports
-----------------

``make handoff`` builds the hand-off folder from the final layout and from
four sign-off runs on that same layout, which must be made first: the whole
run of each grade (``make signoff``) and a run of power and IR drop alone
under the checkerboard bump reading at each grade (``make
signoff-checkerboard``). It stops when a run is missing, lacks a figure or
its power window, read another DEF than the final one, or computed power
at another corner than SS. It also stops when a timing report of the
hand-off differs from sign-off's own figure by more than 1 ps for no
listed reason.

The layout folder, the 1.2 GHz whole run and the target that builds the
layout are make variables (``HANDOFF_LAYOUT``, ``HANDOFF_RUN``,
``HANDOFF_PREREQUISITES``, ``HANDOFF_DIR``), which default to this
release's.

The layout folder must hold ``final.odb``, ``final.def``, ``final.gds``,
``final.v`` and ``scan_chains.txt``.

For release 1.2 the files listed here come from the layout that ``make
signoff`` built in a clean clone of commit ``2792044`` (run record r12), and
the parasitics, views, timing reports and IR reports from its whole sign-off
run ``eco2`` and its checkerboard run. Release 1.1's hand-off came from run
``eco1`` in the same way (r11), and release 1.0's from run ``out3``.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - file
     - what it is
     - made by
   * - ``tirano_prs.gds``
     - layout with fill, merged with the standard cells' GDS. The macros
       stay empty cells, since the kit's memories have no GDS.
     - final layout
   * - ``tirano_prs.lef``
     - abstract LEF, pins and blockages of the occupied layers
     - view session, slow
   * - ``tirano_prs_slow.lib``, ``tirano_prs_fast.lib``
     - Liberty timing models at SS and FF, func mode, on the slow and fast
       parasitics
     - view session of each corner
   * - ``tirano_prs.v``
     - netlist, without fill, decap and tap cells
     - final layout
   * - ``tirano_prs_slow.spef``, ``tirano_prs_typical.spef``,
       ``tirano_prs_fast.spef``
     - the parasitics that sign-off extracted and timed at SS, TT and FF.
       ASAP7 has one set of extraction rules, so the three are equal.
     - whole sign-off run
   * - ``tirano_prs_func.sdc``
     - func constraints as the timer read them for the Liberty views,
       without driving cells, written out flat
     - view session, slow
   * - ``constraints/tirano_prs_<mode>.sdc``
     - the signed-off constraints of func, shift, capture and bist, with the
       interface constraints that each of them reads
     - copied from the project
   * - ``timing/tirano_prs_<mode>_<corner>.rpt``
     - for one mode at one corner: worst setup and hold slack, total negative
       slack and failing endpoints for each clock, the worst slack of each
       kind of check, the register that each clock's port budgets count
       from, the five worst endpoints and the worst path of each path group,
       and slew, capacitance and fanout violators
     - timing session of that mode and corner
   * - ``timing/summary.rpt``
     - one line of setup and hold slack for each mode, corner and clock
     - the eight timing sessions
   * - ``timing/against_signoff.rpt``
     - worst setup and hold of each mode and corner beside sign-off's own
       figures, and the checks and reasons behind each difference over 1 ps
     - ``flow/timing_check.py``, from the timing reports and the whole
       sign-off run
   * - ``1200/tirano_prs_ir_per_rail.rpt``, ``1060/...``
     - static drop of VDD and VSS under the per-rail bump reading (the one
       signed off) at each grade, the worst points with their coordinates,
       the total and macro power that the drop was computed at, and the
       window of the workload run that the power was averaged over
     - whole sign-off run of the grade
   * - ``1200/tirano_prs_ir_checkerboard.rpt``, ``1060/...``
     - the same under the checkerboard reading
     - sign-off run of power and IR drop of the grade
   * - ``tirano_prs_scan_chains.txt``
     - stitching record: chain, position, instance and inversion of every
       scan element
     - scan stitching of the layout
   * - ``test_modes.rst``
     - the test modes note
     - the project's documents

Each Liberty view and each timing report is made in a session of its own,
with one corner loaded, since with both corners in one session the fast
corner can take the slow corner's delays. Both read the slow or fast SPEF of
the sign-off run and time as sign-off does, with the inputs of a gate that
carry one signal timed one at a time. The Liberty views come from constraints without driving cells,
since a driving cell on the clock port would be counted into every arc. The
timing reports use the signed-off constraints as they are, with a BUFx4 on
every input. All times are in ps.

Release 2.2's views and reports of both grades were checked against its
two sign-off runs (run record r23). At 833 ps 15 of 16 figures agree within
1 ps, and at 943 ps 10 of 16. The others are the output setup at
``scan_out[4]`` at 943 ps (18.3 ps lower at SS, 16.9 ps at FF) and the
shift mode's hold at FF, set in the hand-off by the output hold at
``scan_out[15]`` (+3.7 ps against sign-off's +24.0 ps), all on the
hand-off's pessimistic side for the capture-edge reason below.

Release 2.0 has a set of views and reports for each grade (``1200/`` and
``1060/``), each checked against the sign-off run of its grade. At 833 ps
they agree with run ``tirano_prs_1200`` within 1 ps in all 16 figures. At
943 ps 13 of 16 agree, and the output setup at FF in func, capture and bist
is 16.7 ps lower in the hand-off, at ``scan_out[0]``, for the capture-edge
reason below. The timing reports of release 1.2 agreed with sign-off's run
eco2 within 1 ps in every mode and corner, 16 figures of 16. At 1.1 (run eco1) and 1.0
(run out2) one figure did not: in capture mode at FF the hand-off read setup
8.0 ps worse (5.8 ps at 1.0), at ``scan_out[0]``, because the layout tool takes the early arrival of
the port budget's reference register as the capture edge of an output, less
reconvergence pessimism, where sign-off's timer takes the late one. The
hand-off is the pessimistic side. ``timing/against_signoff.rpt`` gives the
figures.

The IR reports take the drop of each rail from the sign-off run's voltage
files, counting logic cells and macros as the run does, and check that their
worst point gives the run's own figure. The drop is computed at the slow
corner's 0.63 V, where the specification states its targets.

The macros' views are the kit's typical-only views, so every figure that
rests on them is an estimate. The mode constraints refer the port budgets to
the mean clock arrival through the sign-off command's own procedures, so they
are read with that command's SDC helper. The flat func constraints need
nothing else.

Constraints by mode
-------------------

==========  =============================================  ======================================
mode        clocks                                         held by case analysis
==========  =============================================  ======================================
func        clk ``CORE_PERIOD``, pclk 5 ns, tck 20 ns      ``scan_en`` 0, test mode 0
shift       clk 10 ns, pclk 10 ns in phase, tck 20 ns      ``scan_en`` 1, test mode 1, resets 1
capture     clk ``CORE_PERIOD``, pclk 5 ns, tck 20 ns      ``scan_en`` 0, test mode 1, resets 1
bist        clk ``CORE_PERIOD``, pclk 5 ns, tck 20 ns      March active, test mode 0
==========  =============================================  ======================================

``CORE_PERIOD`` is 833 ps for the 1.2 GHz grade and 943 ps for 1.06 GHz, and the
mode files stop without it. Crossings between the three clocks are bounded by a maximum delay of one
destination period, with hold not checked, and each has a two-flop
synchronizer or is held stable under a synchronized handshake.

Test modes
----------

The test modes note (Tirano-PRS test modes) gives the pin states of each
mode, the TAP registers and sequences, every chain and the March in full.
This section sums it up.

Scan
~~~~

- Test mode is bit 0 of the TAP's SCAN_MODE data register (instruction 0100).
  It bypasses the two reset synchronizers, so the tester drives ``rst_n`` and
  ``presetn`` directly.
- Sixteen chains, ``scan_in[i]`` to ``scan_out[i]``, stitched after global
  placement in placement order, lengths within one flop of each other,
  consecutive elements at most 50 um apart. The ``pclk`` flops close one
  chain behind a lockup latch (DLLx1, transparent while ``clk`` is low).
- ASAP7's scan flop has only an inverted output, so a chain inverts or not
  depending on its length; the stitching record (one line per element with
  chain, position, instance and inversion) is written with the netlist.
- Shift at 10 ns with ``clk`` and ``pclk`` in phase and ``scan_en`` 1;
  capture at 943 ps, launch on capture, with ``scan_en`` 0. Clock gates take
  ``scan_en`` as their test enable.
- TAP flops and the reset synchronizer flops are not scanned. The TAP holds
  test mode during shift.

Memory BIST
~~~~~~~~~~~

- Select BIST with BIST_CTRL (instruction 0010, data 1). New packets are
  refused, packets in flight finish, and the March starts when all slots are
  free. The March is March C- on all 13 macros at once, 640 operations.
- Poll BIST_STATUS (instruction 0011): bit 0 done, bit 1 any fail, bits 14:2
  the fail bit of each macro (0 to 3 header buffer, 4 to 7 result store, 8
  context store, 9 to 12 state tables of steps 1 to 4).
- Clear BIST_CTRL afterwards. The core stays stopped with the macros at zero
  until software reloads both tables and clears CONTROL.STOP.

TAP
~~~

IEEE 1149.1 with a 4-bit instruction register: IDCODE 0001 (the default
after reset), BIST_CTRL 0010, BIST_STATUS 0011, SCAN_MODE 0100, BYPASS 1111
and every other code. ``trst_n`` clears the TAP without a clock.
