Integration notes
=================

Tirano-PRS is delivered as one flat hardened block, ``tirano_prs``, for
placement between a port's packet buffer (west) and its match-action stage
(east). This note gives what chip integration needs: the outline and pins,
clocks and resets, power, the timing views and their constraints, and the
test modes.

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
``clk``   943 ps       insertion at most 350 ps and skew at most 80 ps at every
                       corner, macro clock pins included, to balance with both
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

Views
-----

``make handoff`` builds, from the final database, the GDS, the abstract LEF,
Liberty timing views at the slow and fast corners, the netlist, the SPEF and
the SDC of each mode. Each Liberty view is written in a session of its own,
with one corner loaded and from an SDC without driving cells, since a
driving cell on the clock port would be counted into every arc. The macros'
views are the kit's typical-only views, so every figure that rests on them
is an estimate.

Constraints by mode
-------------------

==========  =============================================  =================================
mode        clocks                                         held by case analysis
==========  =============================================  =================================
func        clk 943 ps, pclk 5 ns, tck 20 ns               ``scan_en`` 0, test mode 0
shift       clk 10 ns, pclk 10 ns in phase, tck 20 ns      ``scan_en`` 1, test mode 1
capture     clk 943 ps, pclk 5 ns, tck 20 ns               ``scan_en`` 0, test mode 1
bist        clk 943 ps, pclk 5 ns, tck 20 ns               March active, test mode 0
==========  =============================================  =================================

Crossings between the three clocks are bounded by a maximum delay of one
destination period, with hold not checked, and each has a two-flop
synchronizer or is held stable under a synchronized handshake.

Test modes
----------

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
