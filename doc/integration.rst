Integration notes
=================

Tirano-PRS is delivered as one flat hardened block, ``tirano_prs``, for
placement between a port's packet buffer (west) and its match-action stage
(east). The current release is 2.4, one layout that the chip can clock at
833 ps (1.2 GHz) or at the requirements' 943 ps (1.06 GHz), final DEF
``551ccaf8753b``. Ports, pins, pin order, outline and every constraint file
but the bist mode's are those of 2.0 to 2.3. The bist mode now times the
March, so its files replace 2.3's at both grades.
The release notes (Tirano-PRS releases) give what each release changed for
the top.

Hand-off
--------

``make handoff`` builds the hand-off folder from the final layout and from
four sign-off runs on that same layout, which must be made first: the whole
run of each grade (``make signoff``) and a run of power and IR drop alone
under the checkerboard bump reading at each grade (``make
signoff-checkerboard``). It stops when a run is missing, lacks a figure or
its power window, read another DEF than the final one, or computed power at
another corner than SS. It also stops when a timing report of the hand-off
differs from sign-off's own figure by more than 1 ps for no listed reason.

The layout folder, the 1.2 GHz whole run and the target that builds the
layout are make variables (``HANDOFF_LAYOUT``, ``HANDOFF_RUN``,
``HANDOFF_PREREQUISITES``, ``HANDOFF_DIR``), which default to this
release's. The layout folder must hold ``final.odb``, ``final.def``,
``final.gds``, ``final.v`` and ``scan_chains.txt``.

Files that do not depend on the grade lie at the top of the folder. Each
grade has a folder of its own, ``1200/`` for 833 ps and ``1060/`` for
943 ps, whose views and reports are made at that grade's period and checked
against that grade's whole sign-off run (``tirano_prs_1200`` and
``tirano_prs``). A top clocked at 833 ps takes the views of ``1200/``, and
one clocked at 943 ps those of ``1060/``.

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
   * - ``tirano_prs.v``
     - netlist, without fill, decap and tap cells
     - final layout
   * - ``tirano_prs_slow.spef``, ``tirano_prs_typical.spef``,
       ``tirano_prs_fast.spef``
     - the parasitics that sign-off extracted and timed at SS, TT and FF.
       ASAP7 has one set of extraction rules, so the three are equal.
     - whole sign-off run at 833 ps
   * - ``constraints/tirano_prs_<mode>.sdc``
     - the signed-off constraints of func, shift, capture and bist, with the
       interface constraints that each of them reads. They take the core
       period from ``CORE_PERIOD``.
     - copied from the project
   * - ``tirano_prs_scan_chains.txt``
     - stitching record: chain, position, instance and inversion of every
       scan element
     - scan stitching of the layout
   * - ``test_modes.rst``
     - the test modes note
     - the project's documents
   * - ``<grade>/tirano_prs.lef``
     - abstract LEF, pins and blockages of the occupied layers
     - view session, slow
   * - ``<grade>/tirano_prs_slow.lib``, ``<grade>/tirano_prs_fast.lib``
     - Liberty timing models at SS and FF, func mode, on the slow and fast
       parasitics
     - view session of each corner
   * - ``<grade>/tirano_prs_func.sdc``
     - func constraints as the timer read them for the Liberty views,
       without driving cells, written out flat
     - view session, slow
   * - ``<grade>/timing/tirano_prs_<mode>_<corner>.rpt``
     - for one mode at one corner: worst setup and hold slack, total negative
       slack and failing endpoints for each clock, the worst slack of each
       kind of check, the register that each clock's port budgets count
       from, each input's slack against its budget (``Slack by input``), the
       five worst endpoints and the worst path of each path group, and slew,
       capacitance and fanout violators
     - timing session of that mode and corner
   * - ``<grade>/timing/summary.rpt``
     - one line of setup and hold slack for each mode, corner and clock
     - the eight timing sessions
   * - ``<grade>/timing/against_signoff.rpt``
     - worst setup and hold of each mode and corner beside sign-off's own
       figures, and the checks and reasons behind each difference over 1 ps
     - ``flow/timing_check.py``, from the timing reports and the grade's
       whole sign-off run
   * - ``<grade>/tirano_prs_ir_per_rail.rpt``
     - static drop of VDD and VSS under the per-rail bump reading (the one
       signed off), the worst points with their coordinates, the total and
       macro power that the drop was computed at, and the window of the
       workload run that the power was averaged over
     - whole sign-off run of the grade
   * - ``<grade>/tirano_prs_ir_checkerboard.rpt``
     - the same under the checkerboard reading
     - checkerboard run of the grade (``checkerboard``,
       ``checkerboard_1060``)

Each Liberty view and each timing report is made in a session of its own,
with one corner loaded, since with both corners in one session the fast
corner can take the slow corner's delays. Both read the slow or fast SPEF of
the sign-off run and time as sign-off does, with the inputs of a gate that
carry one signal timed one at a time. The Liberty views come from
constraints without driving cells, since a driving cell on the clock port
would be counted into every arc. The timing reports use the signed-off
constraints as they are, with a BUFx4 on every input. All times are in ps.

The figures below are those of the 2.3 hand-off (r25). The 2.4 hand-off is
built by the same target from the runs of r27. At 833 ps 15 of 16
timing figures agree with ``tirano_prs_1200`` within 1 ps. The other is the
shift mode's hold at FF, set in the hand-off by the output hold at
``scan_out[15]`` (+3.7 ps against sign-off's +24.0 ps). At 943 ps 10 of 16
agree with ``tirano_prs``. The others are the output setup at
``scan_out[4]`` in func, capture and bist (18.3 ps lower at SS and 16.9 ps
at FF) and the same shift hold. Each of these lies at the capture edge of an
output's budget. The layout tool takes the early arrival of the port
budget's reference register as that edge, less reconvergence pessimism,
where sign-off's timer takes the late one, so the hand-off is the
pessimistic side. ``timing/against_signoff.rpt`` gives the figures.

The IR reports take the drop of each rail from the sign-off run's voltage
files, counting logic cells and macros as the run does, and check that their
worst point gives the run's own figure. The drop is computed at the slow
corner's 0.63 V, where the specification states its targets. Each report
names its window, at 833 ps 3,439.87 to 4,922.61 ns of the run's
5,037.57 ns (r25).

The macros' views are the kit's typical-only views, so every figure that
rests on them is an estimate. The mode constraints refer the port budgets to
the mean clock arrival through procedures that the sign-off command
supplies, so a timer must load those procedures to read them. The flat func
constraints need nothing else.

Outline and pins
----------------

- The die is a 2 by 3 rectangle, long edges west and east, 150.120 um by
  225.180 um (33,804 um2). It was sized at RTL freeze from the placed cell
  and macro area at 54% starting utilization.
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

The interface description (section Ports) gives how long ``clk`` must run
while ``rst_n`` is low.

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
block's registers (minimum input delay 0), and the flow repairs every APB
and TAP input to 12 ps of hold or more. In release 2.3 that arrival is
32.6 ps after ``pclk`` reaches the block's ``pclk`` pin at FF. The worst APB
input is ``pwdata[13]`` with 19.7 ps of hold at FF (the hand-off's
fast-corner reports on sign-off's parasitics, r25), so it needs the input
to change no earlier than 12.9 ps after ``pclk`` at the pin. Flat timing at
a top reads hold inside a block 4 to 6 ps worse than the block alone, and we
keep 6 ps for that. The top must provide the following on ``paddr``,
``psel``, ``penable``, ``pwrite`` and ``pwdata`` at FF:

====================  =======  =====================================================
requirement           value    measured
====================  =======  =====================================================
minimum input delay   18.9 ps  from ``pclk`` rising at the block's ``pclk`` pin to
                               the earliest change at the input pin
``pclk`` skew         9.5 ps   ``pclk`` at the block's ``pclk`` pin later than the
                               edge that launches the APB inputs
====================  =======  =====================================================

``tdi`` has 21.3 ps of hold at FF against a ``tck`` mean arrival of
35.4 ps, so it needs 20.1 ps of minimum input delay from ``tck`` at the
pin, and ``tms`` (26.0 ps) needs 15.4 ps (r25). A top that launches them
from the falling edge of ``tck``, as IEEE 1149.1 does, gives them half a
``tck`` period.

Power
-----

- VDD and VSS come from package bumps at a 50 um pitch over the block, VDD on
  one grid and VSS on the same grid offset by 25 um in x and y, each with a
  16 um pad. The block's M9 straps lie under every pad position, and the
  sign-off drop is computed with sources at those straps.
- The grid runs M1 rails to straps on M5 to M7, and M8 and M9 straps under
  the bumps. The static drop limit of 3% at 1.25 times the workload's power
  is 2.4% at the workload's power.
- Power and drop are those of the full-rate workload, averaged over the
  window of saturated traffic in the workload run. The hand-off IR reports
  of 1.0 to 2.1 averaged over the whole run, reset and table writes
  included, and the release notes replace them for supply planning
  (section Standing at full rate). 1.0 to 1.2 do not meet 2.4% at full
  rate, nor does 2.0 at 833 ps.

For supply planning, 2.4 at SS (0.63 V, 100 C), with the macros counted as
sign-off counts them, from the whole runs and checkerboard runs of r27:

==========  ==========  ===================  ======================
grade       power       drop per rail        drop, checkerboard
                        (VDD, VSS)           (VDD, VSS)
==========  ==========  ===================  ======================
1.2 GHz     127.8 mW    1.64%, 1.90%         2.26%, 1.90%
1.06 GHz    113.6 mW    1.45%, 1.69%         2.00%, 1.68%
==========  ==========  ===================  ======================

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
  capture at the core period, launch on capture, with ``scan_en`` 0. Clock
  gates take ``scan_en`` as their test enable.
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
