r14: RTL restructure for 833 ps
===============================

Each class that the trial (r13) showed was fixed at its cause in the RTL,
with no cycle added to the pass loop and none before the first grant or
after the final exit. The locked bench gives the same figures as release
1.2: result latency 18 cycles, re-entry latency 4, 1,000 passes per kcycle
and 869 BIST cycles.

Changes
-------

- **Header write data.** The March's ``active`` and ``bist_data`` and the
  line 0 selects (write flag, held-copy select, entry select) each fanned out
  from one register to the write data of all four header macros. Each header
  macro now has its own copy of every one of them
  (``u_mbist.active_header[m]``, ``u_mbist.bist_data_header[m]``,
  ``u_header_buffer.g_macro[m].zero``, ``zero_held``, ``zero_entry``), so a
  copy drives 256 data bits and is placed at its macro's pin face. The
  macros' clocks are not moved.
- **Pass loop, C cycle.** The transition table takes the key in the step's B
  cycle, matches the state part there and registers the result
  (``state_hit``). The select field is registered in eight copies of four
  entries each beside the compare, the priority tree is an AND-OR of its
  children, and the hit is the last select of the next state.
- **Pass loop, B cycle.** The field byte position is decoded as a row and a
  column of eight, rotated by the early relative offset, in place of a
  64-wide rotator behind the state-table read. The distance to the last
  received byte is registered from the B cycle, so the C cycle has no adder.
- **Ingress.** ``ready_q`` loads one of two values made from registers, and
  ``in_valid`` selects between them (one AO32 after the input buffer).
  BACKPRESSURE has its own register, loaded the same way, so ``in_valid``
  meets one gate on the way to EVENTS bit 3 and the bit is still set in the
  cycle of the refusal. Each slot's drained bit is decided a cycle ahead and
  registered, which takes the 32 length compares off ``ready_q`` and BIST's
  idle condition. Window and context reads take their slot from the re-entry
  pick alone.
- **Port forces.** ``in_ready`` and ``res_valid`` are each one AND gate of
  the ``rst_n`` pin and a register. The registers behind them are clear until
  the synchronized release, because STOP is set. Every ``res_*`` output was
  already a register, and EVENTS now reads a copy of the end reason, so no
  ``res_*`` net has a load inside the block.

Synthesis went from 61,000 cells (17,680 registers) to 59,407 cells (18,331
registers, 17,094 um2). The table's field copies and state hits (about 640
flops) run on the ungated ``clk``.

Placed timing
-------------

Placement at 833 ps (SS, OCV, ideal clocks) of the trial (``049c61c``) and
of the restructured sources with the 2.0 grid and spare clusters
(``befaa52``), from ``flow/path_list.tcl`` with endpoints up to 20 ps:

==================================================  ========  =======  ========  =======
class                                               trial     failing  2.0       failing
==================================================  ========  =======  ========  =======
header write data                                   -32.8     10       > +20     0
parse step next state (C cycle)                     -27.7     9        -12.0     3
state table read to select and length (B cycle)     -12.7     6        +11.6     0
ingress ready and slots                             -11.0     1        > +20     0
ingress into BIST and arbiter                       -6.5      1        > +20     0
context store, arbiter                              +3.3      0        > +20     0
==================================================  ========  =======  ========  =======

Listed endpoints fell from 151 to 23 and failing ones from 27 to 3. The
three left are the C cycle of step 2, from one entry flop of the table
through the priority tree to ``out_state``. They are left to timing repair
and SLVT cells after the clock tree, which the plan allows for a path inside
the loop.

Port paths at placement (ideal clocks), before and after:

==============================  =======  =======
path                            trial    2.0
==============================  =======  =======
``in_valid`` to ``ready_q``     +7.4     +198.8
``in_valid`` to EVENTS bit 3    +139.2   +188.0
``rst_n`` to ``in_ready``       +80.8    +147.5
``rst_n`` to ``res_valid``      +73.9    +155.4
==============================  =======  =======

(The port rows were read on each branch's own placement before the merge.)

Checks
------

- Locked bench (``--only lock,design,bench``): 17 of 17 runs pass, the
  latency and resets runs among them.
- ``make equivalence``: equivalent. ``make four-state``: passed.
- Coverage and mutants on each branch passed, lines 98.5% and branches 95.0%,
  mutants 27 of 30 and 19 of 20 in control logic. The one survivor is the
  known core reset of the written half-line bits in the ingress.

Weak points
-----------

- With ``clk`` stopped while ``rst_n`` is low, ``in_ready`` and
  ``res_valid`` show their registers again as soon as ``rst_n`` rises,
  until the first ``clk`` edge clears them. The bench keeps ``clk``
  running during reset, so this case is not tested, and the interface does
  not say whether ``clk`` runs during reset.
- ``in_valid`` still reaches ``next_line``, ``open_slot``, ``busy`` and
  ``held_valid`` of the ingress through the shared accept logic (worst
  +34.3 ps placed on its branch).
