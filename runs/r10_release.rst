r10: release 1.0, from a clean checkout
=======================================

A fresh clone of commit ``f12396a`` with an empty build folder, built and
signed off by ``make signoff SIGNOFF_FLAGS=--record`` (run ``out2``), then
run again with ``signoff run signoff/tirano_prs.toml --release`` (run
``rel1``, its own output folder). The clean rebuild gave the same final DEF,
netlist and scan chain file as the working layout lay6, byte for byte apart
from the date lines. RTL is ``0ccebe4``.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   25 of 25 items passed
   PASS  mutants      2 of 2 items passed
   PASS  corners      17 of 17 items passed
   PASS  slack        78 of 78 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  constrained  33 of 33 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       44 of 44 items passed
   PASS  sdc          40 of 40 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS tirano_prs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of ``make signoff`` that followed: four-state passed, scan
shift through all 16 chains of the final netlist passed, clocks on the final
layout met (clk insertion 302.1 ps and skew 66.6 ps at SS, 207.3 ps and
63.9 ps at FF, limits 350 and 80), floorplan and scan targets met (longest
scan step 23.7 um, SLVT 6.3% of cells), and the checkerboard reading of IR
drop passed (VDD 1.38%, 9.66 mV; VSS 1.84%, 12.9 mV, at the same
111.8 mW). ``make signoff`` ended with every check passed.

========================================  ==============================
figure                                    out2
========================================  ==============================
setup slack, SS (func, capture, bist)     +16.7 ps
setup slack, SS (shift)                   +4287 ps
hold slack, FF (every mode)               +6.5 ps
clk latency, SS (sign-off's figure)       235 ps
clk skew (sign-off's figure)              60.3 ps
port skew                                 26.0 ps
clock slew                                49.2 ps
IR drop, VDD                              1.02% (7.17 mV)
IR drop, VSS                              1.88% (13.1 mV)
power at the workload                     111.8 mW (91.4 mW of it macros)
die                                       150.120 x 225.180 um, 33,804 um2
cells after synthesis                     60,934
placed cells                              84,497
cell area                                 12,963 um2
wire length                               740,183 um
DRC, router violations                    0, 0
coverage                                  98.4% lines, 94.6% branches
mutants                                   30 of 30; 19 of 20 in control
========================================  ==============================

IR drop
-------

From the hand-off's IR reports (``make handoff`` on the same build); the maps
of both rails are ``ir_vdd.png`` and ``ir_vss.png``.

.. code-block:: text

   IR drop, per-rail bump reading

   Sign-off run build/signoff/tirano_prs, layout build/flow/final.def (sha256 b85d5270eabe)
   Power 111.8 mW, of which macros 91.4 mW, bench run test=workload, mode func, corner TT, supply 0.700 V

   rail   worst drop   share  limit  sign-off  worst point
   VDD       7.17 mV   1.02%   2.4%  pass      g_step[0].u_step.u_state_table.u_macro (53.570, 143.808)
   VSS      13.14 mV   1.88%   2.4%  pass      u_result_assembly.g_store[1].u_store.u_macro (143.780, 97.440)


.. code-block:: text

   IR drop, checkerboard bump reading

   Sign-off run build/signoff/checkerboard, layout build/flow/final.def (sha256 b85d5270eabe)
   Power 111.8 mW, of which macros 91.4 mW, bench run test=workload, mode func, corner TT, supply 0.700 V

   rail   worst drop   share  limit  sign-off  worst point
   VDD       9.66 mV   1.38%   2.4%  pass      g_step[2].u_step.u_state_table.u_macro (73.650, 143.808)
   VSS      12.87 mV   1.84%   2.4%  pass      u_result_assembly.g_store[2].u_store.u_macro (143.780, 127.632)


Worst paths
-----------

======================  ======  =======================================  ======================================  ======
check                   slack   start                                    end                                     stages
======================  ======  =======================================  ======================================  ======
setup, SS, func         +16.7   ``u_header_buffer.zero_entry_q``         header macro 1, ``wd_in[104]``          18
setup, SS, capture      +16.7   the same                                 the same                                18
setup, SS, bist         +16.7   the same                                 the same                                18
setup, SS, shift        +4287   ``paddr[11]``                            ``u_apb_regs.read_word[9]``             22
hold, FF, every mode    +6.5    ``pwdata[21]``                           ``u_apb_regs.state_low[21]``            7
======================  ======  =======================================  ======================================  ======

Slack in ps; stages are the cells of the data path, from sign-off's path
reports. The setup path binds in func, capture and bist alike.
``zero_entry_q`` selects which of the two held first beats is written as
line 0, so it drives the select of a 512-bit multiplexer in front of the
write data of all four header macros. Of its 18 stages, 8 are the buffer tree
of that fanout, 5 are logic, and the last 5 are hold buffers that the macro's
50 ps input hold asks for, so the margin is taken by the macro's hold window
and the 10% derate of its typical-only view. The port path from ``rst_n`` to
``in_ready`` keeps +89 ps. Hold binds on an APB input with a minimum input
delay of 0 and one buffer before its flop.

For more setup margin we would next clock the header macros a little earlier
than their registers, so that their write data needs fewer hold buffers, and
let timing repair copy ``zero_entry_q`` once per macro pair, which the
sign-off RTL check would then have to be told of.

Not run or not checked here: the release run (below) adds only the release
bars; the extra bench does not count at a release, so its mutant figure is
the main bench's (27 of 30). DRC ran the kit's deck as the sign-off command
configures it.

Release run
-----------

``signoff run signoff/tirano_prs.toml --release --out build/signoff/release``
on the same build, after ``out2`` had written the record (a release run may
not record). Every figure equals ``out2``'s.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
           note: survivor 11 (all): rtl/prs_clock_gate.v:9: ... stuck at 1 at pin SE of g_step[3].u_step.u_gate_o.u_icg
           note: survivor 12 (all): rtl/prs_rf_64x64.v:26: u_context_store.u_rf.ren stuck at 1 ...
           note: survivor 14 (all): rtl/prs_sram_64x256.v:20: u_header_buffer.g_macro[2].u_sram.ce stuck at 1 ...
           note: survivor 108 (control): rtl/prs_ingress.v:173: ... stuck at 1 in 'written[s] <= 8'd0' ...
   PASS  record       20 of 20 items passed
   SIGNOFF PASS tirano_prs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the mutants count by the main bench alone, 27 of 30 (90%) and
19 of 20 in control (95%); the three enable mutants are caught only by the
extra bench. The hand-off's own timing reports (flow extraction, one corner a
session) read setup +5.3 ps at SS and hold +6.7 ps at FF in func, against
sign-off's +16.7 and +6.5 ps.

CI (``bash .ci/run``) passed from a fresh clone of ``f12396a`` with an empty
HOME, 4 passed and 0 failed, in about 24 minutes while the release run shared
the machine, and again from a fresh clone of ``eacc018`` on an idle machine
in about 16 minutes.
