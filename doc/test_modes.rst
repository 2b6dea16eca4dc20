Tirano-PRS test modes
=====================

Tirano-PRS is tested through three structures. Full scan covers the standard
cell logic with 18,278 scan flops in sixteen chains (17,625 at release 1.2). A March C- engine tests
the 13 SRAM macros. An IEEE 1149.1 TAP sets test mode, selects the March and
reads its result. The block is signed off in four modes, each with its own
constraints: func, shift, capture and bist.

Test mode is one bit of the TAP, and its only effect is to bypass the two
reset synchronizers, so that ``rst_n`` and ``presetn`` reach the flops
directly. ``scan_en`` alone switches every scan flop to its scan input and
forces every clock gate open.

The test-mode register is a kit flop with only an inverted output, so each
mode file sets its case value on that pin inverted, and ``make constraints``
checks the value that reaches the two bypasses. Up to release 1.2 the value
was set as if the pin carried test mode itself, which the release notes
discuss (Tirano-PRS releases, section Release 2.0).

Modes
-----

========================  ===============  ===============  ===============  ===============
pin or register           func             shift            capture          bist
========================  ===============  ===============  ===============  ===============
``clk``                   943 ps           10 ns            two pulses,      943 ps
                                                            943 ps apart
``pclk``                  5 ns             10 ns, same      two pulses,      5 ns
                                           edges as clk     5 ns apart
``tck``                   20 ns            stopped          stopped          20 ns
``scan_en``               0                1                0                0
``scan_in``               0                chain data       0                0
``scan_out``              unused           strobed          unused           unused
test mode                 0                1                1                0
BIST select               0                0                0                1
``rst_n``, ``presetn``    released         held at 1        held at 1        held at 1
``trst_n``                released         held at 1        held at 1        held at 1
other inputs              system           held steady      pattern data     system
========================  ===============  ===============  ===============  ===============

In capture either ``clk`` or ``pclk`` is pulsed, never both in one pattern
(see below). The other inputs are the ingress, result and APB ports. In
capture they carry the pattern's primary input values, applied within the
port budgets of the integration notes (section Port timing). ``tms`` and
``tdi`` do not matter while ``tck`` is stopped.

TAP
---

The controller follows the IEEE 1149.1 state diagram. ``tms`` and ``tdi`` are
sampled on the rising edge of ``tck`` and ``tdo`` changes on the falling
edge, so the tester drives ``tms`` and ``tdi`` on the falling edge and
strobes ``tdo`` on the rising edge. The constraints give each of them half a
``tck`` period. The controller differs from the standard in three points:

- Capture, shift and update all act on rising edges. An update takes effect
  on the rising edge that leaves Update-IR or Update-DR.
- ``tdo`` is 0 outside Shift-IR and Shift-DR. It has no output enable.
- There is no boundary-scan register (see the last section).

``trst_n`` clears the TAP without a clock. Test-Logic-Reset, reached by
``trst_n`` or by five rising edges with ``tms`` at 1, selects IDCODE and
clears test mode and BIST select.

Instruction register
~~~~~~~~~~~~~~~~~~~~

The instruction register has 4 bits and is shifted in least significant bit
first. Capture-IR loads 0001, so the first bits out on ``tdo`` are 1, 0, 0, 0.

===========  ======  =====  =========================================================
instruction  code    width  data register
===========  ======  =====  =========================================================
IDCODE       0001    32     device identification, captured in Capture-DR
BIST_CTRL    0010    1      BIST select, read and written
BIST_STATUS  0011    15     March result, read only
SCAN_MODE    0100    1      test mode, read and written
BYPASS       1111    1      captures 0, and every code not listed selects it too
===========  ======  =====  =========================================================

Data registers
~~~~~~~~~~~~~~

Every data register is shifted least significant bit first. The bit that
the tester reads on ``tdo`` at a rising edge is the captured bit of the same
index as the ``tdi`` bit taken at that edge.

=============  ======  ===========================================================
register       bits    meaning
=============  ======  ===========================================================
IDCODE         31:28   version, 0x1
IDCODE         27:12   part number, 0x0000
IDCODE         11:1    manufacturer, 0x000
IDCODE         0       1
BIST_CTRL      0       BIST select. Capture-DR reads the current value and
                       Update-DR loads the shifted bit.
BIST_STATUS    0       done
BIST_STATUS    1       any fail, the OR of bits 14:2
BIST_STATUS    14:2    fail bit of macros 12 to 0 (bit 2 + i for macro i)
SCAN_MODE      0       test mode. Capture-DR reads the current value and
                       Update-DR loads the shifted bit.
BYPASS         0       captures 0
=============  ======  ===========================================================

The hardened block answers 0x1000_0001, the RTL's default of its ``IDCODE``
parameter. BIST_STATUS captures all 15 bits as 0 until the done bit has
passed its synchronizer into ``tck``, and Update-DR does not change it.

Sequences
~~~~~~~~~

In the tables below ``tms`` and ``tdi`` are listed in the order of the
rising ``tck`` edges, first edge on the left, and x is a value that does not
matter. Each step starts and ends in Run-Test/Idle unless the table says
otherwise. Two steps recur:

- An instruction load is ``tms`` 1 1 0 0 0 0 0 1 1 0 with ``tdi`` x x x x
  c0 c1 c2 c3 x x, where c0 is the least significant bit of the code. It takes
  ten edges.
- A data scan of n bits is ``tms`` 1 0 0, then n - 1 zeros and a 1, then
  1 0, with ``tdi`` x x x d0 ... d(n-1) x x. It takes n + 5 edges, and
  ``tdo`` gives the captured bits at the edges that take d0 to d(n-1).

Enter scan mode, with ``rst_n`` and ``presetn`` released through their
synchronizers and ``scan_en`` at 0:

=====================  ===============================  ===============================  ================================
step                   ``tms``                          ``tdi``                          result
=====================  ===============================  ===============================  ================================
TAP reset              1 1 1 1 1 0                      x x x x x x                      Run-Test/Idle, IDCODE selected,
                                                                                         test mode 0, BIST select 0
load SCAN_MODE         1 1 0 0 0 0 0 1 1 0              x x x x 0 0 1 0 x x              SCAN_MODE selected
write test mode 1      1 0 0 1 1 0                      x x x 1 x x                      test mode 1 at the last edge
stop ``tck``           ..                               ..                               the TAP holds test mode
=====================  ===============================  ===============================  ================================

The tester then stops ``clk`` and ``pclk``, sets ``scan_en`` to 1 and starts
shifting at 10 ns.

Select BIST, from Run-Test/Idle with test mode 0:

=====================  ===============================  ===============================  ================================
step                   ``tms``                          ``tdi``                          result
=====================  ===============================  ===============================  ================================
load BIST_CTRL         1 1 0 0 0 0 0 1 1 0              x x x x 0 1 0 0 x x              BIST_CTRL selected
write select 1         1 0 0 1 1 0                      x x x 1 x x                      BIST select 1 at the last edge
=====================  ===============================  ===============================  ================================

Poll the status until the March is done, then read it:

=====================  ===============================  ===============================  ================================
step                   ``tms``                          ``tdi``                          result
=====================  ===============================  ===============================  ================================
load BIST_STATUS       1 1 0 0 0 0 0 1 1 0              x x x x 1 1 0 0 x x              BIST_STATUS selected
poll done              1 0 0 1 1 0                      x x x x x x                      ``tdo`` at the fourth edge is
                                                                                         done, repeated until it is 1
read status            1 0 0 0 0 0 0 0 0 0 0 0 0 0      x x x x x x x x x x x x x x      ``tdo`` at edges 4 to 18 gives
                       0 0 0 1 1 0                      x x x x x x                      bits 0 to 14
=====================  ===============================  ===============================  ================================

Leave BIST, from Run-Test/Idle:

=====================  ===============================  ===============================  ================================
step                   ``tms``                          ``tdi``                          result
=====================  ===============================  ===============================  ================================
load BIST_CTRL         1 1 0 0 0 0 0 1 1 0              x x x x 0 1 0 0 x x              BIST_CTRL selected
write select 0         1 0 0 1 1 0                      x x x 0 x x                      BIST select 0, the March ends
=====================  ===============================  ===============================  ================================

Leave scan mode, with ``scan_en`` at 0 and ``tck`` running again:

=====================  ===============================  ===============================  ================================
step                   ``tms``                          ``tdi``                          result
=====================  ===============================  ===============================  ================================
load SCAN_MODE         1 1 0 0 0 0 0 1 1 0              x x x x 0 0 1 0 x x              SCAN_MODE selected
write test mode 0      1 0 0 1 1 0                      x x x 0 x x                      test mode 0 at the last edge
=====================  ===============================  ===============================  ================================

The TAP reset of the first table also leaves both modes at once, and so does
``trst_n``.

Scan
----

Apart from the 86 flops listed at the end of this section, every flop is an
ASAP7 rising-edge scan flop (SDFH). The flops were stitched after global
placement in placement order, from north to south, into sixteen chains from
``scan_in[i]`` to ``scan_out[i]``.

Except where a release is named, the chain lengths, positions and lockup
latch given here are those of the stitching record of the release 2.0
layout, which was stitched afresh. The ECO of release 1.1
added the three EVENTS flags (``u_apb_regs.events[2:0]``) to chains 1, 2 and
3, which were one flop short at 1.0, each between two ``clk`` flops where it
adds the least wire:

=======================  =====  ========  ===============================
flag                     chain  position  wire added
=======================  =====  ========  ===============================
``events[0]`` (MISS)     2      265       0.0 um
``events[1]`` (LAYER)    1      521       5.6 um
``events[2]`` (WINDOW)   3      350       16.2 um, three delay buffers on
                                          its scan input for hold
=======================  =====  ========  ===============================

The metal-only ECO of release 1.2 joined its two spare flops to chains 4 and
5, which were one flop short at 1.1, in the same way. Each takes its scan
enable from the flop after it, and each got two spare buffers on its scan
input for hold:

===============  =======================  =====  ========  ==========
register         instance                 chain  position  wire added
===============  =======================  =====  ========  ==========
``started``      ``spare_24_sdfhx1_0``    4      105       6.5 um
``events[3]``    ``spare_25_sdfhx1_0``    5      179       31.4 um
===============  =======================  =====  ========  ==========

Release 2.4 adds the 284 registers of the third output place and the APB
crossing's reset watch, 18,567 scan flops in all. The stitching record of
the 2.4 layout (final DEF hash ``551ccaf8753b``) gives these chains:

=======  ======  ======================  =================================================
chain    length  ``scan_out`` against    clocks
                 ``scan_in``
=======  ======  ======================  =================================================
0 to 8   1160    same                    ``clk``
9 to 14  1161    inverted                ``clk``
15       1161    inverted                ``clk`` at positions 0 to 990, lockup latch,
                                         ``pclk`` at positions 991 to 1160
=======  ======  ======================  =================================================

Chain 15 still ends on ``u_apb_regs.trans_low[4]``. The tables below, the
lockup latch's neighbours and the positions given for 2.0 to 2.2 are those
of their releases, which 2.4 does not repeat position by position.

At 2.0 the chains hold 1142 or 1143 flops:

======  ======  ======================  =================================================
chain   length  ``scan_out`` against    clocks
                ``scan_in``
======  ======  ======================  =================================================
0       1142    same                    ``clk``
1       1142    same                    ``clk``
2       1142    same                    ``clk``
3       1142    same                    ``clk``
4       1142    same                    ``clk``
5       1142    same                    ``clk``
6       1142    same                    ``clk``
7       1142    same                    ``clk``
8       1142    same                    ``clk``
9       1142    same                    ``clk``
10      1143    inverted                ``clk``
11      1143    inverted                ``clk``
12      1143    inverted                ``clk``
13      1143    inverted                ``clk``
14      1143    inverted                ``clk``
15      1143    inverted                ``clk`` at positions 0 to 972, lockup latch,
                                        ``pclk`` at positions 973 to 1142
======  ======  ======================  =================================================

At 2.1 five more flops carry the still-parsing bits, and chains 0 to 4
hold 1142 flops and chains 5 to 15 hold 1143, so ``scan_out`` is inverted
against ``scan_in`` on chains 5 to 15. Chain 15 still has ``clk`` flops at
positions 0 to 972, the lockup latch, and the 170 ``pclk`` flops at 973 to
1142, ending at ``u_apb_regs.trans_low[4]``. From 2.3 the stitching ends
chain 15 on that register whatever the placement (``scan_tail`` in the flow
settings), since the sign-off configuration names it as the source of
``scan_out[15]``. Once the clock tree is built,
each run of 32 neighbouring ``clk`` flops in a chain is regrouped by clock
leaf, so the order follows the placement by band and the clock leaves
within a run. Chain ends and the flops around the lockup latch keep their
places. The stitching record of each layout gives the order, and the 2.2
layout's differs from 2.1's within the runs of 32. Its chain lengths, its
lockup latch and chain 15's last flop are those of 2.1.

Inversion
~~~~~~~~~

ASAP7's scan flop has only an inverted output (QN), and each flop's QN feeds
the scan input of the next. The bit held by the flop at position p, which is
the value of its RTL register, is therefore the bit applied at ``scan_in``
inverted when p is odd, and ``scan_out`` is inverted against ``scan_in``
when the chain length is odd.
The stitching record is written by the layout with one line per element
(chain, position, instance, inverted) and a last line per chain for
``scan_out``. ATPG must take each element's inversion from it.

Lockup latch
~~~~~~~~~~~~

The 170 ``pclk`` flops close chain 15. A lockup latch (DLLx1, transparent
while ``clk`` is low) sits between the last ``clk`` flop
(``u_ingress.beat_data[65]``, position 931) and the first ``pclk`` flop
(``u_apb_regs.u_status_sync.meta[0]``, position 932). It holds the bit of the
``clk`` flop through the high phase of ``clk``, so the ``pclk`` flop takes it
at the same shift edge without a hold race. The latch does not invert, adds
no shift cycle and has no line in the stitching record.

Shift
~~~~~

- Test mode is 1 and BIST select is 0 (first sequence above), ``tck`` is
  stopped, and ``rst_n``, ``presetn`` and ``trst_n`` are held at 1.
- ``scan_en`` is 1. ``clk`` and ``pclk`` run at 10 ns with the same edges.
- The tester changes ``scan_in`` at the falling edge of ``clk`` and strobes
  ``scan_out`` in the second half of the cycle, up to the next rising edge.
  The constraints give ``scan_in``, ``scan_en`` and ``scan_out`` half a shift
  period.
- A load or unload takes as many shift cycles as the longest chain holds
  flops: 1161 (11.61 us) in 2.4. ATPG pads each shorter chain with one bit
  at its head.

Launch-on-capture
~~~~~~~~~~~~~~~~~

- After the last shift edge, ``scan_en`` falls to 0. The first capture pulse
  comes at least one shift period later, because ``scan_en`` is timed only at
  the shift rate.
- ``clk`` is pulsed twice, 943 ps apart. The first pulse launches from the
  loaded state and the second captures at speed. ``pclk`` flops are tested
  the same way with two ``pclk`` pulses 5 ns apart.
- One pattern pulses either ``clk`` or ``pclk``. Paths between the two
  clocks are bounded only by a maximum delay in capture, and their hold is not
  checked, so a capture that pulses both is not safe.
- With ``scan_en`` at 0 the clock gates follow their functional enables, so
  ATPG needs a model of the gate (ICGx2 with its SE pin tied to ``scan_en``).
- ``scan_en`` returns to 1 at least one shift period after the last capture
  pulse, and the unload shifts out the captured state.

The macros are not scanned. In capture they are read and can be written by
whatever the loaded state drives onto their pins, BIST bus included, so their
contents are undefined after scan.

What is not scanned
~~~~~~~~~~~~~~~~~~~

86 flops stay out of the chains at 2.0:

- 49 TAP flops on ``tck``: the controller state, the instruction and data
  shift registers, the instruction, BIST select, test mode, ``tdo`` and the
  two-flop synchronizer of the done bit. They must hold test mode and the TAP
  state while the chains shift, and all but the synchronizer are cleared
  asynchronously by ``trst_n``.
- 4 flops of the two reset synchronizers. They assert asynchronously, which
  ASAP7's scan flops cannot, and test mode bypasses their outputs anyway.
- 33 spare flops (``spare_NN_sdfhx1_0``), one in each spare-cell cluster,
  placed by the flow at the clusters of release 1.1 (at 1.2, clusters 24 and
  25 had their flops in use). Their inputs and clock are tied low and their
  outputs are open, so they hold no function until a metal change connects
  them.

Scan does not test these flops. The TAP is tested through its own protocol
(IDCODE, BYPASS and the registers above), and the synchronizers by a
functional reset.

Resets
------

In func and bist, ``rst_n`` and ``presetn`` are released through their own
two-flop synchronizers. Their removal is not checked (a false path for
hold), because the synchronizers take the release. Their assertion must
reach the synchronizer within one period of the clock they reset. In shift
and capture, test mode bypasses the synchronizers and both resets reach
every flop. The constraints of these two modes hold ``rst_n``, ``presetn``
and ``trst_n`` at 1 by case analysis, with the written reason that the
tester holds them inactive while shifting and capturing and applies a reset
only with the clocks stopped. The tester drives them as follows:

========  ==================================================  ==================================================
mode      ``rst_n`` and ``presetn``                           ``trst_n``
========  ==================================================  ==================================================
func      asserted at any time with the clocks running and    asserted at power-up, or replaced by the TAP
          held as the bench does, 20 ``clk`` cycles           reset with ``tms``
          (``rst_n``) and 4 ``pclk`` cycles (``presetn``),
          which is more than the interface's minimum,
          released at any time
shift     held at 1, a reset only while ``clk`` and ``pclk``  held at 1, since it clears test mode
          are stopped
capture   as in shift                                         as in shift
bist      released as in func before BIST is selected, then   held at 1, since it clears BIST select and aborts
          held at 1 while the March runs                      the March
========  ==================================================  ==================================================

The clocks must run while a functional reset is asserted, because the
functional flops take it synchronously. Test mode is set and cleared only
with ``rst_n`` and ``presetn`` at 1 and released, so that the bypass switches
between two inactive levels. After scan the flops hold test data, so the
tester clears test mode and then applies a functional reset with the clocks
running before it runs the block again.

Memory BIST
-----------

The March runs on all 13 macros in parallel, one operation a cycle, with the
same address and data on every macro. A 0 or a 1 is written to or expected
from every bit of the word.

=======  =========  ==========  ==============
element  order      operations  ``clk`` cycles
=======  =========  ==========  ==============
0        up         w0          64
1        up         r0, w1      128
2        up         r1, w0      128
3        down       r0, w1      128
4        down       r1, w0      128
5        up         r0          64
=======  =========  ==========  ==============

The four 32-word state tables drop the operations on addresses 32 to 63 and
do not compare them. Each read is compared one cycle later in the macro's
wrapper, and a mismatch sets that macro's sticky fail bit.

Run time
~~~~~~~~

From the rising ``tck`` edge that sets BIST select, the RTL takes 647
``clk`` cycles to done on an idle core: 2 through the select synchronizer, 3
to start the engine and see the core drained, 640 for the March and 2 for the
last compare to reach the fail bits. Done then passes a two-flop synchronizer
on ``tck``. The bench measures 869 ``clk`` cycles from the selection to done,
as its TAP polling sees it, against the bound of 20,000. Packets in flight
add their own passes to the drain.

Failing macro
~~~~~~~~~~~~~

A failing macro is named by its index, the fail bit 2 + index of
BIST_STATUS:

=====  ==========  ============================================  ===============================================
index  status bit  macro                                         instance
=====  ==========  ============================================  ===============================================
0      2           header buffer, bank 0, bytes 0 to 31          ``u_header_buffer.g_macro[0].u_sram.u_macro``
1      3           header buffer, bank 0, bytes 32 to 63         ``u_header_buffer.g_macro[1].u_sram.u_macro``
2      4           header buffer, bank 1, bytes 0 to 31          ``u_header_buffer.g_macro[2].u_sram.u_macro``
3      5           header buffer, bank 1, bytes 32 to 63         ``u_header_buffer.g_macro[3].u_sram.u_macro``
4      6           result store, bits 63:0                       ``u_result_assembly.g_store[0].u_store.u_macro``
5      7           result store, bits 127:64                     ``u_result_assembly.g_store[1].u_store.u_macro``
6      8           result store, bits 191:128                    ``u_result_assembly.g_store[2].u_store.u_macro``
7      9           result store, bits 255:192                    ``u_result_assembly.g_store[3].u_store.u_macro``
8      10          context store                                 ``u_context_store.u_rf.u_macro``
9      11          state table of step 1                         ``g_step[0].u_step.u_state_table.u_macro``
10     12          state table of step 2                         ``g_step[1].u_step.u_state_table.u_macro``
11     13          state table of step 3                         ``g_step[2].u_step.u_state_table.u_macro``
12     14          state table of step 4                         ``g_step[3].u_step.u_state_table.u_macro``
=====  ==========  ============================================  ===============================================

Macros 0 to 3 are fakeram7_64x256, 4 to 8 fakeregfile_64x64 and 9 to 12
fakeregfile_32x46.

State after the March
~~~~~~~~~~~~~~~~~~~~~

- Every word of every macro is 0, since the last write of the March is w0 and
  its last element only reads.
- The core is stopped. The March set the stop bit when it started.
- Done is 1 and the fail bits hold their values. They stay readable after
  BIST select is cleared, until BIST is selected again or ``rst_n`` clears
  them.
- Until BIST select is cleared, new packets are refused. State-table
  accesses from APB end with ``pslverr`` only while the March runs, and
  software sees the drain and the March in STATUS bits 3 (BIST_DRAIN) and 4
  (BIST_ACTIVE).
- The transition table is held in flops and is not touched.

Software must load both tables and clear CONTROL.STOP before traffic flows
again. A March cut short, by clearing BIST select or by ``trst_n``, leaves
the macros partly written, done at 0 and the core stopped.

What the block does not provide
-------------------------------

- No ATPG patterns, fault list or scan coverage figure are produced here.
  Scan is checked only by shifting a random stream through every chain of the
  final netlist.
- No test compression and no on-chip clock control. The tester supplies the
  at-speed pulses on ``clk`` and ``pclk`` itself.
- No boundary-scan register, so there is no EXTEST, SAMPLE or PRELOAD, and
  the block alone is not a compliant IEEE 1149.1 device. The IDCODE carries no
  JEDEC manufacturer code.
- No ATPG model of the macros beyond their simulation models and
  typical-only timing views.
- The March reports one pass or fail bit per macro. It gives no failing
  address or bit, has no repair, and uses only the solid data backgrounds of
  the table above.
