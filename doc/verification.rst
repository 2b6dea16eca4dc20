Verification
============

The block is verified at its ports by one self-checking testbench, written
from the specification and the interface description, with a reference model
of the parse graph. Every result is matched by its tag to the packet that
caused it and compared bit for bit with the model. The sign-off command runs
the bench on the RTL and on the netlists, measures coverage, and draws
mutants. A second build of the same bench adds a checker inside the design
for the rule on macro enables and gated clocks, which nothing at the ports
shows. A few checks of our own cover what the sign-off command does not.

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

============================================================  ===================================================================
run                                                           what it shows
============================================================  ===================================================================
``test=workload``                                             64-byte packets back to back, 1.78 passes a packet; one pass per
                                                              cycle (``passes_per_kcycle``, ``packet_mpps``); power workload
``test=latency,result_rate``                                  one, two and three passes without contention
                                                              (``result_latency_cycles``, ``reentry_latency_cycles``)
``test=bist``                                                 IDCODE, BYPASS, scan-mode register, March on all 13 macros through
                                                              the TAP (``bist_cycles``), state words zero afterwards, reload
``test=bist_fault,bist_reselect +fault_fakeregfile_32x46``    a stuck bit planted through the macro model; fail bits 9 to 12 only
``test=stacks128``, ``test=stacks256``                        MPLS, inner Ethernet, IPv6 extension and SRv6 stacks at 400G with
                                                              stalls inside packets; the offered rate must be kept
``test=random +seed=1``, ``+seed=2``                          lengths 1 to 256 and beats past the fourth, loops, misses,
                                                              truncation, the layer limit, WINDOW_ERROR, random ``res_ready``,
                                                              a long result stall with all slots full, stalls longer than a pass;
                                                              from release 1.1 EVENTS read at random gaps under load and in the
                                                              long stall, and 36 bursts released across a read's clear cycle
``test=tables``                                               read-back while stopped, reads of both tables under full load,
                                                              same-value rewrites forwarded into live steps, entries switched
                                                              in mid-traffic, unlisted addresses (0x0F4 among them); eleven
                                                              transfers back to back (``psel`` kept at 1), errors next to core
                                                              and local transfers; from 1.1 EVENTS written and read while stopped
``test=resets,reset_cut``                                     each reset alone in mid-traffic and an access in the first cycle
                                                              after it; STOP set and transition entries invalid after ``rst_n``;
                                                              from 1.1 EVENTS accessed in core reset, cleared by ``rst_n``, kept
                                                              by ``presetn``, and a read cut by ``presetn``
``test=bist_traffic,bist_stopped``                            BIST selected with packets half received; drain, ``pslverr``
                                                              during the March, reload and resume; from 1.1 an EVENTS read during
                                                              the March
``test=slot_reuse``                                           a 16-layer packet and then a 2-layer one in every slot; 32 deep
                                                              packets that stall after their first beat; three rounds of 32
                                                              WIDE chains, each ending at the first select field in beat 1, 2
                                                              or 3, that beat held back until after the pass that needs it;
                                                              select field at byte 63 for lengths 1 to 256
============================================================  ===================================================================

A run may name several tests, separated by commas. Each test starts from its
own power-on and ends with the EVENTS check. From release 2.4 four tests
follow an existing one in its run, so the list stays at the twelve runs that
the sign-off allows:

- ``result_rate`` (after ``latency``): state 0 accepts, and a one-beat packet
  is offered in every cycle with ``res_ready`` 1. After 100 packets, 1,000
  packets must take 1,000 cycles with ``in_ready`` high and BACKPRESSURE
  clear. Then 32 results wait with ``res_ready`` 0 and must leave in 32
  consecutive cycles.
- ``bist_reselect`` (after ``bist_fault``, with its planted fault): a March
  runs to done with fail bits set, traffic resumes with ``res_ready``
  stalling, and BIST is selected again. A BIST_STATUS poll captured before
  the new March can have ended must read 0.
- ``reset_cut`` (after ``resets``): ``rst_n`` cuts a CONTROL write, a
  TRANS_HI write and an EVENTS read 0 to 6 ``clk`` periods after the setup
  phase, for 2 to 16 edges (216 cuts). CONTROL must then read STOP, the
  written entry must be invalid, ``in_ready`` must stay 0, and a cut read
  that ends without ``pslverr`` must return the pending bits.
- ``bist_stopped`` (after ``bist_traffic``): packets of 16 passes are in
  flight when STOP is written, and BIST is selected 50 cycles later. They
  must finish and match the model, no new packet may be taken, and done must
  come within 20,000 cycles. A second round keeps packets arriving through
  the STOP write.

EVENTS
------

Release 1.1 adds EVENTS. Its bench checks come with the patch of the
release, so they run on the patched sources only. The core clears the bits
in the cycle in which it takes a read, which the ports do not show. The
model therefore keeps every clear cycle that fits the reads so far and the
results taken since, bounded by the ``clk`` cycles in which ``psel`` rose and
``pready`` came, and each read must fit at least one of them. A read that
pins its clear to one cycle, in which a result was taken whose bit the read
did not return, is a hit of the same-cycle set, and the next read must
return that bit. The random runs hold back a MISS, a WINDOW_ERROR and a
LAYER_LIMIT result and release them during a read, one cycle later in each
of 36 rounds, so that the release sweeps the span in which the clear lands.
A run fails if it has no hit. The sign-off build hit the same-cycle set 7
times with seed 1 and 6 with seed 2, and the simulator 9 times each.

Three copies of the RTL were seen to fail:

- a read that loses a set in its own cycle fails both random runs ("EVENTS
  reads 00000006 (after a burst), which fits no clear");
- a clear one cycle late fails the same two runs;
- a write that clears the bits fails ``test=tables``.

Background reads alone do not catch the lost set, since later results of
the same reason hide it, so that check rests on the bursts. The sweep of 4 to
9 cycles after ``psel`` rises follows the handshake's timing and must move
with it. A read cut by ``presetn`` cleared the bits in every case that the
runs made, so the other outcome is accepted by the model but never seen.
EVENTS is not among the back-to-back transfers. Release 1.2 adds both cases.

BACKPRESSURE
~~~~~~~~~~~~

Release 1.2 adds EVENTS bit 3. Its checks come with the release's second
patch and run on the twice-patched sources. The bench sees each refusal at
the ports (``in_valid`` 1, ``in_ready`` 0) but not the core's state, so the
model judges every refusal from the bench's own view of the cycle before and
of its own cycle. A refusal counts when the bench knows the core started with
BIST deselected and no CONTROL write in progress. It sets nothing while
``rst_n`` is low, while the bench holds the core stopped, during a BIST
selection past the 12 cycles that the select scan takes to reach the core,
and during a start from idle before ``in_ready`` rises. Refusals during a
stop write, the select scan or a change of the bench's view may set the bit
or not. Each read must fit a clear cycle in which it returns every bit that
surely counts and no bit that could not have been set, and every run ends
with an EVENTS read.

Single refusals are made by offering a beat without ``in_sop`` for one cycle
while all 32 slots hold a result and the result port is closed. The block
would drop such a beat between packets, so it cannot upset the traffic.

===  ========================  ======================================================  ====================
no.  run                       check                                                   hits (simulator /
                                                                                       sign-off build)
===  ========================  ======================================================  ====================
1    ``random`` (both seeds),  the result port stays closed until all 32 slots fill    34 and 36 / 38 and
     ``latency``               and a beat is refused, and the bit must read back;      36 reads; no refusal
                               the latency run refuses nothing and reads 0             in ``latency``
2    ``bist_traffic``,         a packet waits with ``in_valid`` 1 through the March,   15 and 30 refusals
     ``resets``                the reload and the start, and the read after the        while starting
                               start returns bit 3 at 0
3    ``latency``               a 1-pass packet 8 to 40 cycles after a 2-pass and a     3 held first beats
                               3-pass one meets a re-entry grant (one more cycle of
                               latency); nothing is refused and EVENTS reads 0
4    ``random`` (both seeds)   in 40 rounds a result and an orphan beat are released   8 and 9 / 7 and 6
                               during a read, 3 to 10 cycles after ``psel`` rises; a
                               read that returns MISS without BACKPRESSURE pins the
                               refusal to its clear cycle, and the next read returns
                               it
5    ``bist_traffic``          the waiting packet is refused while BIST drains the     25 / 41 refusals
                               core, and the read during the March returns bit 3 at 0
6    ``resets``                beats refused when ``rst_n`` pulses read back 0; one    one of each, with
                               refused before ``presetn`` reads back 1                 bit 3 pending
7    ``resets``                with bit 3 pending, a read cut one ``pclk`` cycle       3 lost, 3 kept
                               before ``pready`` loses the bits, and one cut 1 ns
                               after ``psel`` rises keeps them
8    ``tables``                nine back-to-back transfers: CONTROL read and write,    3 EVENTS reads, one
                               an EVENTS write, an error, a state-table read and       returning bit 3
                               three EVENTS reads, each checked against the model
===  ========================  ======================================================  ====================

Each check fails its run when its count is 0. The same-cycle set of results
was hit 9 times with each seed in the simulator and 7 and 8 times in the
sign-off build.

Eleven copies of the RTL were each seen to fail, every one on all twelve runs
in the simulator:

=============================================  ======================  =================================================
wrong copy                                     failing runs            first failure
=============================================  ======================  =================================================
refusal gated by this cycle's STOP and BIST    ``bist_traffic``        EVENTS reads 00000008 (after the start)
drain, not the cycle before's
started term dropped                           ``bist_traffic``,       EVENTS reads 0000000a (March running)
                                               ``resets``
BIST drain left out of the started state       ``bist_traffic``        EVENTS reads 0000000a (March running)
first beat held for a re-entry sets bit 3      ``latency``, both       EVENTS reads 00000008 (after the re-entry
                                               ``random``,             sweep)
                                               ``bist_traffic``
refusal in the read's clear cycle lost         both ``random``         EVENTS reads 00000000 (after a refusal)
``presetn`` clears bit 3                       ``resets``              EVENTS reads 00000007 (after presetn)
a read cut after service gives the bits back   ``resets``              EVENTS reads 00000008 (after a read cut once
                                                                       served)
any CONTROL read clears the bits               ``tables``, ``bist``    back-to-back EVENTS read (step 4) gave 00000000
bit 3 returned as 0                            9 of 12 runs            EVENTS reads 00000003 (result port closed)
core reset leaves bit 3                        ``resets``, and 5 more  EVENTS reads 00000008 (after core reset)
                                               on an X at power-up
a read does not clear bit 3                    both ``random``,        EVENTS reads 00000008 (to time a read)
                                               ``resets``, ``tables``
=============================================  ======================  =================================================

Weak points of these checks:

- A wrong started term that shows only during a stop write, a select scan
  or a change of the bench's view would pass, since refusals there may set
  the bit or not.
- A start with packets in flight is accepted either way. The rule that a
  start from idle sets nothing rests on ``in_ready`` rising one cycle after
  STOP clears when nothing is in flight.
- The late cut of check 7 is timed from the read before it. A longer
  handshake would move it before the core takes the read, which shows as a
  false failure, not as a missed fault.
- Check 3 sees the held first beat only as one more cycle of latency, and
  only 3 rounds hit it.
- The orphan beats of checks 4, 6, 7 and 8 are legal at the interface but
  rare upstream.
- The sweep of check 4 (3 to 10 cycles after ``psel``) follows the
  handshake's timing, like the 1.1 bursts.
- The RTL takes "BIST selected" from the drain state. During the March the
  core is stopped anyway, so only refusals during the drain tell the two
  apart.

In every run the bench also holds ``pslverr`` to 0 in each ``pclk`` cycle in
which ``pready`` is 0, except while ``presetn`` is low and in the cycle after
its release. The interface description reads ``pslverr`` only with ``pready``;
the block keeps it at 0 outside the last cycle of a transfer, as APB
recommends, and the bench tests that it does. The check was seen to fail on
a copy of the APB registers whose error flag alone waits for ``psel`` to fall
(``test=tables``: ``pslverr`` stays 1 for a cycle after every transfer that
ends with an error).

All twelve runs pass on the RTL in the simulator and in the sign-off
command's build. The figures of the workload and latency runs are the
limits' goals: 1000.0 passes per kcycle, 595.5 Mpps, 18 and 4 cycles, and the
March takes 869 core cycles from selection to done as the bench measures it
through TAP polling.

Enable checker
--------------

The specification's section "Macro enables and gated clocks" gives the cycles
in which each macro is enabled and each clock gate is open. None of it shows
at the ports, and the sign-off command fails a main bench that reaches inside
the design (design check, item ``bench/inside``). So the rule is checked by
an extra bench, the main bench with a checker bound to the macro models and
to the clock-gate cells. The sign-off configuration lists it under
``[[extra_bench]]`` with the same twelve runs.

We check the part of the rule that the bench can decide from its own view.
While the block is quiet, every macro enable and every clock gate's enable
and test enable must be 0. The bench counts the block as quiet
(``block_idle``) after 8 core cycles in a row in which all of these hold:

- no packet is in flight (from the cycle in which its first beat is taken to
  the cycle in which its result is taken), and ``in_valid`` is 0
- ``psel`` is 0
- BIST is deselected, counted from the start of the TAP scan that selects it
  to the end of the scan that deselects it, or to ``trst_n``
- ``rst_n``, ``presetn`` and ``trst_n`` are high and ``scan_en`` is 0

The 8 cycles cover the core reset synchronizer. By the rule, the gates of
the transition entries, the APB payload and the BIST engine are open while
the core is in reset, which lasts about two cycles past the rise of
``rst_n``. With a quiet time of 2 cycles the checker fails there in every
run, and from 4 cycles on it passes.

=====================  =========  ======================
bound to               instances  pins checked
=====================  =========  ======================
``fakeram7_64x256``    4          ``ce_in``, ``we_in``
``fakeregfile_64x64``  5          ``wen_in``, ``ren_in``
``fakeregfile_32x46``  4          ``wen_in``, ``ren_in``
``ICGx2_ASAP7_75t_L``  77         ``ENA``, ``SE``
=====================  =========  ======================

The clock-gate checker sits on the cell inside ``prs_clock_gate`` and not on
the module, because the mutant check simulates the design flattened, with
only the cells and the macros left as instances.

Every run has two quiet stretches. The first is the TAP reset at the end of
power-on, with the core stopped and the tables not yet loaded. The second is
the end of the run, which waits 58 cycles after the drain, so that 50
quiet cycles are checked with the core running (stopped in
``test=bist_fault``). The latency, BIST and BIST fault runs have more. In the
simulator a run checks 182 quiet cycles, or 596, 2,057 and 965 in those three. At the end of
each run the checker prints the quiet cycles, the instances watched and the
instance-cycles with an enable at 1. The run fails on a violation, and also
when any of those counts is 0, so a binding that matched nothing cannot
pass.

The checker does not cover the busy part of the rule (that an enable is 1
only in the listed cycles while packets, APB transfers or the March are
under way), the March's own operations, or ``scan_en`` at 1.

The extra bench counts for the sign-off command's coverage and mutant checks
but not at a release, so the release's mutant figure is the main bench's
alone. Its runs without a mutant are made in the mutant check too and must
pass there; the sign-off ``bench`` check runs the main bench alone. All
twelve runs pass with the checker, on the RTL in the simulator and in the
mutant check's flattened build.

Coverage and mutants
--------------------

Over all runs the RTL's lines are 98.4% covered and its branches 94.6%
(sign-off ``coverage``, run full1). What is not reached is listed by the sign-off run;
most of it is TAP states that the bench never enters (Pause-IR, Exit2-IR,
Exit2-DR), the saturation of the pass count, and APB error branches that need a reset in the middle of a
particular transfer phase.

Of 30 mutants drawn over all modules, the main bench catches 27 (90%), and
19 of 20 in control logic (95%) (sign-off ``mutants``). The late beats of
``test=slot_reuse`` and the back-to-back transfers of ``test=tables`` added
one each, as run full1, without them, caught 26 and 18. The enable checker
catches the three that the main bench leaves in the draw over all modules.
Only the main bench's figures count at a release. On the patched sources of
release 1.1 (run eco1) coverage is 98.4% of lines and 94.7% of branches, and
the draw gives the same figures: 30 of 30 with the enable checker, 27 of 30
and 19 of 20 by the main bench, with the same survivor.

==============================  ===============  ==================
bench                           all              control logic
==============================  ===============  ==================
main bench                      27 of 30 (90%)   19 of 20 (95%)
main bench and enable checker   30 of 30 (100%)  19 of 20 (95%)
==============================  ===============  ==================

The late beats and back-to-back transfers catch:

- One bit of the written-half-line set in ``prs_ingress`` stuck at 1. When
  header macro 2 (bank 1, bytes 0 to 31 of a line) writes a half-line of a
  slot, half-line 2 of that slot (bytes 64 to 95) counts as written too. Line
  0 of an odd slot is in bank 1, so from its line 0 write on, the re-entry of
  a WIDE chain at base 14 is granted before beat 1 is in. It reads other
  bytes where bytes 76 and 77 hold WIDE_END, and parses on. The first round
  of late beats in ``test=slot_reuse`` fails on it, for all 16 packets in odd
  slots. The stalled deep packets before them did not: their first re-entry
  has half-line 2 in its window but parses no byte of it. The second and
  third rounds were seen to fail on copies of ``prs_ingress`` in which
  half-line 4, or 6, of a slot counts as written with every write to the
  slot.
- ``penable`` stuck at 0 in ``!psel || penable``, the condition on which the
  APB side leaves the done state. Its ready flag, error flag and state share
  the condition, so with ``psel`` kept at 1 the block stays done and the next
  transfer ends in its first access cycle with the previous transfer's
  ``pslverr``. The back-to-back transfers of ``test=tables`` fail on it.
  Every other run drops ``psel`` after each transfer, which hides it.

Three mutants survive the main bench and are caught by the enable checker
alone, so at a release they still count as survivors:

- ``prs_clock_gate`` test enable stuck at 1 at step 4's output stage, the
  context macro's read enable stuck at 1, and header macro 2's chip enable
  stuck at 1, each outside BIST. Each breaks the rule of the specification's
  section "Macro enables and gated clocks", and nothing at the ports shows
  it. The extra edges load step 4's exit bundle in cycles in which it is not
  valid, and every use of the bundle (result store, context write, re-entry
  base, done queue) is qualified by its valid bit. An extra context read
  lands in a cycle in which no re-entry is at G+1; the realign takes the word
  then but no pass uses it (a first pass starts from zero), and a
  re-entry's own read at its grant is unchanged. An extra header read
  changes macro 2's output only in cycles in which it serves no read; a pass
  then takes from it only a half-line that its window does not read (past
  the received bytes, or past the window's end), whose bytes the parse rules
  never use. The main bench cannot see this, as it may reach the design at
  its ports alone. The mutant check sets such mutants aside (reads that no
  output uses, a clock gate's test pin) where its analysis finishes, which
  it does not on this design. The enable checker fails on each in the first
  quiet cycle of the run, during the TAP reset after power-on (``SE`` of
  the gate, ``ren_in`` of the context macro, ``ce_in`` of header macro 2 at
  1 in cycle 48 of ``test=latency``).

The survivor of both benches:

- The core reset of the written-half-line bits. It changes nothing at the
  ports, because no rule reads a written bit before it is loaded afresh:

  #. The written bits reach one place, the term ``present`` of the arbiter's
     window coverage, which sets free slots and re-entry eligibility. There a
     half-line also counts as present when it lies past the end of a
     complete packet.
  #. A core reset sets every slot's received length to 0 and its complete
     bit to 1 (those resets stay). With length 0 and the packet complete,
     every half-line lies past the end, so ``present`` is all ones whatever
     the written bits hold.
  #. A slot's length and complete bit change first at the edge that ends the
     cycle after its next first beat is taken (``beat_open``). At that same
     edge its written bits are loaded with the half-lines written in that
     cycle alone, not ORed into the old ones. Nothing else changes a free
     slot's length or complete bit, since continuation beats only reach the
     open packet's slot.

  So an old written bit is replaced before ``present`` can depend on it,
  after a reset in mid-traffic as well as from any power-up state. The
  sign-off command's proof did not finish within its time, so it stays a
  survivor.

Release 2.0
-----------

The bench and its reference model are those of release 1.2 and stay locked
while the design is pushed to the 1.2 GHz grade, so every speed change is
judged by the same runs. On the 2.0 RTL:

- All twelve runs pass with the figures of 1.2 (18 and 4 cycles of latency,
  1,000 passes per kcycle, 869 BIST cycles), the latency run among them
  with no added cycle.
- Coverage is 98.5% of lines and 95.0% of branches. Mutants give 27 of 30
  and 19 of 20 in control logic by the main bench, and the one survivor is
  the core reset of the written-half-line bits, as at 1.0 (now at line 231
  of ``prs_ingress``). No new survivor needed a bench change.
- ``make equivalence`` proves the synthesized netlist equal to the RTL, and
  sign-off's ``equiv`` and ``rtl`` judge the final netlist.
- The parse-step changes were also run against the 1.2 RTL on 400,000
  random cycles with table writes during traffic, with no mismatch, in a
  bench that was not kept, and four deliberate faults failed it.

Weak points of 2.0 that these checks leave:

- With ``clk`` stopped while ``rst_n`` is low, ``in_ready`` and
  ``res_valid`` show their registers again as soon as ``rst_n`` rises,
  until the first ``clk`` edge clears them, since the port gates take the
  pin and the registers have a synchronous reset. The bench keeps ``clk``
  running through every reset, and the interface does not say whether it
  runs.
- The transition table's field copies and state hits (about 640 flops) run
  on the ungated ``clk``. The enable checker judges only the gates that
  exist, so it cannot show that these could be gated.
- Up to 1.2 the mode files set test mode's case value inverted, and no check
  compared it with the mode. ``make constraints`` now does (checks of our
  own below).

Release 2.1
-----------

The bench, its reference model and the enable checker stay locked as at
2.0, and judge the gating of 2.1 unchanged. On the 2.1 RTL:

- All twelve runs pass with the figures of 2.0 (18 and 4 cycles, 1,000
  passes per kcycle, 869 BIST cycles). The enable checker watches 13 macros
  and 99 clock gates (77 at 2.0) and finds no enable high while the block
  is idle.
- Coverage is 98.5% of lines and 95.1% of branches, none of the uncovered
  lines in the new code. Mutants give 30 of 30 with the enable checker and
  90% (85% in control logic) by the main bench, which binds at a release
  (run ``tirano_prs_1200`` of r21). The main bench's survivors: three that
  hold an enable on (a clock gate's test enable, the context store's read
  enable, a header macro's chip enable) and step 4's still-parsing bit held
  at 1, which change only power and which the enable checker catches, the
  written-half-line reset as at 2.0, and step 3's ``out_pass_end`` held at
  0 (below).
- ``make equivalence`` proves the synthesized netlist equal to the RTL.
- An ended pass finds the parse registers, the table's read data and the
  compare bank as an earlier pass left them, or unknown after reset. A run
  of every bench test with the result and context stores' masked write data
  and the ``res_*`` outputs watched for unknowns found none, in a bench that
  was not kept.

Weak points of 2.1 that these checks leave:

- A second mutant survives the main bench: step 3's ``out_pass_end`` held
  at 0. Step 4 then repeats the same window miss and ends the pass the same
  way. Only a state-table write that lands between that pass's step 3 and
  step 4 reads would tell, and no test drives one. The mutant was not drawn
  on the 2.0 RTL, where it also survives. The locked bench cannot take a
  new test, and none of our own covers it yet.
- The still-parsing bit of step 1 is its valid bit, since the realign hands
  every pass to step 1 with reason 0 and ``pass_end`` 0 (tied at the top).

Release 2.2
-----------

Only the bench file left the lock for 2.2, and only for three changes. The
model, the graph package, the enable checker and ``tb/pending`` stayed
locked. Run record r22 gives the command that prints the bench's whole diff.

- The workload run prints ``FIGURE power_from_ns`` and ``FIGURE
  power_to_ns``, the times of the accepts of packets 200 and 1200, which
  bound its throughput window. Both grades' limits take the power window
  from these figures. At 833 ps the window is 3,439.874 to 4,922.614 ns and
  at 943 ps 3,478.256 to 5,156.796 ns, 1,780 cycles each.
- ``+mix=two_pass`` gives every workload packet two passes, with the same
  checks and window lines. Without it the workload is unchanged: a hash of
  every port in every cycle matched the old bench at both periods, as it
  did in the ten other unchanged runs.
- A state-write sweep inside ``+test=tables`` (twelve runs as before). In
  each of 24 rounds, 15 one-beat probes are accepted one a cycle while a
  state entry is rewritten from one whose select field misses the first
  window in step 3 to one that fits. Every outcome bounds the cycle of the
  write, from the rules that a write reaches every step's copy in one cycle
  and that step k of a pass granted in cycle g reads in g + 3k, and the
  probes of a round must agree on one cycle. Which entry an in-flight
  packet sees is not assumed. The run fails if fewer than 3 rounds place
  the write 1 to 3 cycles after a step 3 read (13 or 14 of 24 do).

Step 3's ``out_pass_end`` held at 0, the mutant that survived 2.1, now
fails ``+test=tables``: on a copy of the RTL with that one change (not
kept) the run stops with 15 errors at 943 ps and 13 at 833 ps, such as::

    ERROR cycle 17668: sweep round 1: probes put the state write after cycle 17625 and at or before cycle 17625

The other eleven runs pass on that copy, and the old bench's ``tables``
run passed on it. On the RTL every run passes. The sweep's outcomes on the
RTL are 186 new, 45 mixed, 109 in three passes and 20 old.

Weak points of the sweep:

- It rests on the cycle plan (first passes granted in their accept cycle,
  steps read 3 cycles apart) and on the APB handshake's length. A change
  of either fails it, and does not pass it silently.
- It covers step 3 alone. The probes never miss the window in step 2, so
  step 2's own ``out_pass_end`` held at 0 would survive it.
- One expected outcome, the three-pass result, is the mixed result with its
  pass count raised, since the model cannot change an entry inside a
  packet.
- The two-pass mix meets the 1,000 passes per kcycle check only through the
  first beats waiting at the ends of the window (2,000 passes in 1,992
  cycles, or 998 per kcycle from result to result). It is a power workload,
  not a throughput one.
- The bench's ``packet_mpps`` figure uses the 1.06 GHz clock whatever the
  run's period, so at 833 ps it reads 595.5 where the rate is 674 Mpps.

Release 2.3
-----------

The bench file stayed out of the lock for 2.3 and changed in two places.
The model, the graph package, the enable checker and ``tb/pending`` stayed
locked, and the bench keeps its twelve runs. ``git diff e6f8b7d 876c6b6 --
tb/tb_tirano_prs.sv`` prints the whole diff.

- ``FIGURE packet_mpps`` counts at the run's own clock, rounded to 10 MHz
  so that the grades read as 1.06 and 1.20 GHz. The workload reads 674.2
  Mpps at 833 ps and 595.5 at 943 ps (674.4 and 595.8 without the
  rounding).
- The state-write sweep of ``+test=tables`` gets 24 more rounds, aimed at
  a pass that ends in step 2. Two kinds of probe alternate, one a cycle. A
  near probe meets the swept state entry first in step 2, and a VLAN probe
  (a VLAN header first) meets it in step 3. The old entry's select field
  misses the first window at bytes 14 and 18, and the new entry fits. The
  rules and bounds are those of the step 3 sweep. For these rounds the
  bench sets ``T_SWEPT_IN`` again and uses transition entry 26 (VLAN and
  0x9100 to the swept state), and clears both afterwards. The run fails if
  fewer than 3 rounds place the write between a near probe's step 2 and
  step 3 reads (12 of 24 do at 943 ps, 13 at 833 ps).

Under step 2's ``out_pass_end`` held at 0 a near probe whose step 2 read
missed parses in step 3 instead, which alone looks like a write 3 cycles
earlier. The VLAN probes' own step 3 reads contradict that cycle, and the
round fails. On a copy of the RTL with that one change (in ``g_step[1]``
alone, not kept) ``+test=tables`` stops with 14 errors at 943 ps and 15 at
833 ps, such as::

    ERROR cycle 20907: step 2 sweep round 2: probes put the state write after cycle 20862 and at or before cycle 20860

The step 3 rounds pass on that copy. On the RTL, ``tables`` and
``workload`` pass at both periods in the simulator, and the sign-off
``bench`` check passes in its own build.

The written-half-line reset in ``prs_ingress`` still survives, and no test
at the ports can catch it. The argument under "The survivor of both
benches" holds, with one correction: the written bits also reach
``drained_next`` in ``prs_ingress``, and through it the arbiter's free
list. With a slot's length at 0 and its complete bit at 1 that term needs
no half-line written, so the same masking covers it. A test of a core reset
with a deep packet half received, followed by four stalled deep packets
that take the freed slots at once, passed on the RTL and on a copy with
the mutant. It was not kept, since it would have been a thirteenth run and
told the mutant apart no better than the others. Sign-off's own proof of
the mutant (a miter of the design and the mutant from a start of zeros)
gives up after 20 s of CPU. A run of the mutant check with ``patience``
raised from 3 to 20 left that limit as it was, and the mutant stayed a
survivor (r25).

Weak points of the new rounds:

- They rest on the same cycle plan and APB handshake as the step 3 sweep.
- About half of them place the write (12 and 13 of 24), against a floor
  of 3.
- The extra probes shift the random stream of the rest of the ``tables``
  run. It passes at both periods.
- The sign-off build of the bench (Verilator) ran the new rounds once, in
  the ``bench`` check. The other nine runs and the two-pass mix were not
  rerun in the simulator, since their code is unchanged.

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
clock in reset            the four-state check again, ``rst_n`` released with   no edge in reset
                          ``clk`` stopped after exactly two edges in reset      (``RESET_EDGES=0``)
                          (part of ``make four-state``)
macro duty                cycles in which each macro is enabled on the power    a counter bound to 9 of the 13
                          workload, every macro counted (``make macro-duty``)   macros
gate duty                 cycles in which each of the 99 clock gates is         a run that prints no window
                          enabled between the workload's window figures, on     (``DUTY_TEST=+test=latency``)
                          the RTL (``make gate-duty``)
========================  ====================================================  ===============================

The flow adds checks of its own on the placed and the final layout:

========================  ====================================================  ===============================
check                     what it does                                          seen to fail on
========================  ====================================================  ===============================
floorplan and scan        die 3:2 within a row, utilization, keep-outs, pin     the floorplan database, before
targets                   sides and layers, macro orientation, signal layers    scan swap and stitching; a 1.4
                          M2 to M7, SLVT share, chain lengths within one        aspect for the die (release
                          flop, steps of 50 um or less (``make targets``,       layout)
                          ``make targets-final``)
clock insertion and skew  clk in func and capture at SS and FF, every register  a 1 ps limit
                          and macro clock pin, against 350 ps and 80 ps
                          (``make clocks-final``)
constraints               every mode's SDC read strictly, nothing unmatched,    a port name that matches nothing
                          ``check_setup`` empty, test mode at both reset        (``scan_enable``); the 1.2 func
                          bypasses equal to the mode's (``make constraints``)   constraints (test mode 1 at
                                                                                both bypasses)
spare clusters            33 clusters of 1.1's contents, gates and ties held,   the first 2.0 placement, with
                          flops free and off the chains, inputs tied (part of   36 clusters
                          ``make targets``)
cell counts of 2.1        hold cells, SLVT cells and placed cells without       limits of 9,000 hold and 4,000
                          fill, taps and macros against 9,957, 5,597 and        SLVT cells on the 2.1 layout
                          76,000 (part of ``make targets-final``)
scan output ECO           after the ECO stage, each ``scan_out``'s shift hold   a spare of -60 ps (six cells
                          at FF over the routed margin (``make eco``)           out, -46.4 ps)
scan tail                 the last chain's tail in the stitching record         a stale name in the entry
                          against the crossing entry of ``scan_out`` in the     (``trans_low[10]``)
                          sign-off configuration (``make scan-tail``)
layout breakdown          power by group and unit, cells by kind, hold chains   a DEF cut short
                          by class (``flow/breakdown.py``)
pin places                the 1.2 DEF's pins written as the floorplan's         a pin placed other than N
                          commands (``flow/pin_places.py``)
========================  ====================================================  ===============================

From release 2.0 ``make signoff`` builds the 1.2 layout from its commit
(``make release-1.2-def``, which fails unless the three final DEF hashes
equal the release record's, seen to fail on a changed expected hash), then
the 2.0 layout, and runs the whole sign-off at both grades and every own
check. Up to 1.2 it ran them first for release 1.0 and then for the ECO of release
1.1, whose own checks run on the patched sources and the ECO netlist
(``make eco-four-state``, ``eco-scan-shift``, ``eco-clocks-final``,
``eco-targets-final``, ``eco-signoff-checkerboard``). It was seen to fail on
the layout of run out1, whose sign-off run failed crossings and electrical.
The IR reports of the hand-off fail on a missing run folder, figure, voltage
file or rail, when the run read another DEF than the final one, and when it
computed power at another corner than SS. From 2.2 they also fail when
the run's power check gives no window of the workload run (seen on a copy
of a windowed run without it). The hand-off's timing comparison
(``flow/timing_check.py``) was seen to fail on a doctored slack (2 ps off
for no listed reason), on an unreadable number, on a missing check row and
on a missing sign-off figure.

The design is one flat level, so the sign-off timing on the flat layout is
the flat timing; no separate flat run is needed.
