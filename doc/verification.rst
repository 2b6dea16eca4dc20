Verification
============

The block is verified at its ports by one self-checking testbench, written
from the specification and the interface description, with a reference model
of the parse graph. Every result is matched by its tag to the packet that
caused it and compared bit for bit with the model. The sign-off command runs
the bench on the RTL and on the netlists, measures coverage, and draws
mutants. A few checks of our own cover what it does not.

Reference model
---------------

The model parses a packet pass by pass with the specification's rules: the
window check ahead of DATA_END, WINDOW_ERROR only in a pass's first step, the
offset saturating at 511, the 16-layer limit, and the pass count in the
result. It was checked on its own against twenty hand-worked packets
(Ethernet with IPv4 and TCP, four MPLS labels with a control word and an
inner Ethernet, IPv6 with hop-by-hop, routing and destination options, a
select field at byte 63, a zero-length loop, misses with and without a
default, truncation).

Bench runs
----------

=========================================  ===================================================================
run                                        what it shows
=========================================  ===================================================================
``test=workload``                          64-byte packets back to back, 1.78 passes a packet; one pass per
                                           cycle (``passes_per_kcycle``, ``packet_mpps``); power workload
``test=latency``                           one, two and three passes without contention
                                           (``result_latency_cycles``, ``reentry_latency_cycles``)
``test=bist``                              IDCODE, BYPASS, scan-mode register, March on all 13 macros through
                                           the TAP (``bist_cycles``), state words zero afterwards, reload
``test=bist_fault +fault_fakeregfile_32x46``  a stuck bit planted through the macro model; fail bits 9 to 12 only
``test=stacks128``, ``test=stacks256``     MPLS, inner Ethernet, IPv6 extension and SRv6 stacks at 400G with
                                           stalls inside packets; the offered rate must be kept
``test=random +seed=1``, ``+seed=2``       lengths 1 to 256 and beats past the fourth, loops, misses,
                                           truncation, the layer limit, WINDOW_ERROR, random ``res_ready``,
                                           a long result stall with all slots full, stalls longer than a pass
``test=tables``                            read-back while stopped, reads of both tables under full load,
                                           same-value rewrites forwarded into live steps, entries switched
                                           in mid-traffic, unlisted addresses
``test=resets``                            each reset alone in mid-traffic and an access in the first cycle
                                           after it; STOP set and transition entries invalid after ``rst_n``
``test=bist_traffic``                      BIST selected with packets half received; drain, ``pslverr``
                                           during the March, reload and resume
``test=slot_reuse``                        a 16-layer packet and then a 2-layer one in every slot; 32 deep
                                           packets that stall after their first beat; select field at byte
                                           63 for lengths 1 to 256
=========================================  ===================================================================

All twelve runs pass on the RTL in the simulator and in the sign-off
command's build. The figures of the workload and latency runs are the
limits' goals: 1000.0 passes per kcycle, 595.5 Mpps, 18 and 4 cycles, and the
March takes 869 core cycles from selection to done as the bench measures it
through TAP polling.

Coverage and mutants
--------------------

Over all runs the RTL's lines are 98.4% covered and its branches 94.6%
(sign-off ``coverage``, run full1). What is not reached is listed by the sign-off run;
most of it is TAP states that the bench never enters (Pause-IR, Exit2-IR,
Exit2-DR), the saturation of the pass count, and APB error branches that need a reset in the middle of a
particular transfer phase.

Of 30 mutants drawn over all modules, 26 are caught (86.7%), and 18 of 20 in
control logic (90%). The survivors:

- ``prs_clock_gate`` test enable stuck at 1 in a step's output stage, the
  context macro's read enable stuck at 1, and a header macro's chip enable
  stuck at 1. Each only adds clock pulses or reads whose data nothing uses,
  so we believe no port can show them. The sign-off command did not prove
  that, so they stay survivors.
- One bit of the written-half-line set in ``prs_ingress`` stuck at 1. The
  stalled deep packets of ``test=slot_reuse`` did not catch it. It is a
  weakness of the bench that is still open.
- The core reset of the written-half-line bits. The bits are also cleared
  when a slot is claimed, so we believe the reset is redundant there.
- ``penable`` stuck at 0 in the APB error flag's update condition. Not
  analysed yet.

Checks of our own
-----------------

========================  ====================================================  ===============================
check                     what it does                                          seen to fail on
========================  ====================================================  ===============================
four-state reset          the RTL in the simulator's four-state mode from X,    the core reset withheld
                          resets applied with ``tck`` idle; no control output   (``+skip_core_reset``)
                          (``in_ready``, ``res_valid``, ``pready``,
                          ``pslverr``, ``tdo``) unknown afterwards
scan shift                a random stream through all 16 chains of the final    a wrong chain length
                          netlist with ``scan_en`` 1, each chain's length and   (``+wrong_length``)
                          inversion taken from the stitching record
========================  ====================================================  ===============================

The flow adds three checks of its own on the placed and the final layout:

========================  ====================================================  ===============================
check                     what it does                                          seen to fail on
========================  ====================================================  ===============================
floorplan and scan        utilization, keep-outs, pin sides and layers, macro   the floorplan database, before
targets                   orientation, signal layers M2 to M7, SLVT share,      scan swap and stitching
                          chain lengths within one flop, steps of 50 um or
                          less (``make targets``, ``make targets-final``)
clock insertion and skew  clk in func and capture at SS and FF, every register  a 1 ps limit
                          and macro clock pin, against 350 ps and 80 ps
                          (``make clocks-final``)
constraints               every mode's SDC read strictly, nothing unmatched,    a port name that matches nothing
                          ``check_setup`` empty (``make constraints``)          (``scan_enable``)
========================  ====================================================  ===============================

The design is one flat level, so the sign-off timing on the flat layout is
the flat timing; no separate flat run is needed.
