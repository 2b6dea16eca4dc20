r04: first whole sign-off run (full1)
=====================================

The layout of r03 (RTL 0ccebe4, flow 216f9d0) under the whole sign-off run,
every mode, at SS, TT and FF. Verdict: 27 checks pass, IR drop fails, and
the record check has no ``runs/signoff.csv`` yet.

.. code-block:: text

   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        84 of 84 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        5 of 5 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.6401 % (at most 2.4), 25.5 mV at u_result_assembly.g_store[1].u_store.u_macro (144.374, 96.912)
           fail drop/VSS: 4.5697 % (at most 2.4), 32 mV at u_result_assembly.g_store[1].u_store.u_macro (144.374, 96.912)
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       44 of 44 items passed
   PASS  sdc          40 of 40 items passed
   PASS  goals        5 of 5 items passed
   ERROR record       0 of 1 items passed

=====================================  ============
figure                                 value
=====================================  ============
setup slack, SS (func, bist)           +5.2 ps
setup slack, SS (capture)              +5.3 ps
hold slack, FF (every mode)            +6.2 ps
clk latency, SS (sign-off's mean)      257 ps
clk skew                               52.7 ps
port skew                              26.9 ps
clock slew                             33.2 ps
die                                    150.714 x 224.100 um
cell area                              12,792 um2
utilization                            64.4%
placed cells                           82,706
registers                              17,675
wire length                            724,860 um
power (workload)                       111.7 mW
macro power in that figure             91.4 mW
DRC markers outside stock rules        0
=====================================  ============

IR drop
-------

The worst points are the four result-store macros at the east edge and the
state-table macros in the middle; standard cells see 7 to 15 mV (VDD) and up
to 22 mV (VSS) there, against 16.8 mV allowed.

Part of the cause is the macro power. The limits count 4 mW per 64x256,
1.5 mW per 64x64 and 0.8 mW per 32x46 macro (26.7 mW), as the requirements
ask for IR analysis. The sign-off command adds these figures to each macro's
own Liberty power, and the kit's placeholder views already give 3.0 mW per
64x256 and 5.8 mW per register file, so the run counts 91.4 mW of macro
power, 64.7 mW more than the requirements. The rest is the grid below the
bump straps, which we are reworking.

Not checked in this run: the checkerboard bump reading (run separately), and
the DRC deck on the die's other windows (it ran on 74 of 368).

The same layout ran again as ``full2`` with ``--record`` (configuration of
commit 8dd97ff), which wrote ``runs/signoff.csv``. Its figures equal those
above; ``ir`` is open under its ``tool:`` rows, and its only failure was the
pending row for the record that it wrote.
