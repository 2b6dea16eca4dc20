Design review
=============

The plan was reviewed twice by readers who had only the requirements and the
plan. Each row is a failing case that they showed, the fix that went into the
specification, and the bench run or sign-off step that covers it. Bench runs
are named by their plusargs (``test=...``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A 128-byte packet's second beat waits while re-entries hold the banks;
       its own re-entry then reads line 1 before it is written.
     - blocks function
     - A re-entry is granted only when its window's bytes are in the header
       buffer or past the end of a complete packet. A waiting re-entry does
       not block others.
     - ``test=stacks128``, ``test=stacks256`` (upstream stalls mid-packet,
       saturated re-entries)
   * - O2
     - A slot that held a 9-record packet is reused by a 3-record packet,
       whose result carries 6 stale records.
     - blocks function
     - A packet's first exit writes the whole result word, unused records
       cleared.
     - ``test=slot_reuse``
   * - O3
     - A new packet's line-0 write falls in the bank cycle of the next
       grant's re-entry, so about one cycle in four is lost.
     - blocks throughput
     - Line 0 is written in its own grant's bank cycle (G+1), which no read
       can take.
     - ``test=workload`` (passes_per_kcycle)
   * - O4
     - Each second beat of a 128-byte packet takes a whole bank cycle, so
       the port tops out near 265 Mpps.
     - blocks throughput
     - Macros are scheduled one by one; half-lines wait in per-macro write
       queues and drain into cycles that reads leave free.
     - ``test=stacks128``, ``test=stacks256``
   * - O5
     - An APB state-table read never finds the read port free under full
       load.
     - costs margin
     - The arbiter leaves one grant empty for a pending table read.
     - ``test=tables``
   * - L1
     - A 48-bit transition entry written as two APB words is seen half
       written; a state word written while a step reads it gives an
       undefined read.
     - blocks function
     - Entries are staged on the ``pclk`` side and committed whole in one
       core cycle; a state word written in the cycle of a read is forwarded.
     - ``test=tables``; the macro model returns the inverse of the old word
       on a read during a write, so a missing forward shows
   * - L2
     - BIST selected under traffic overwrites context and result words of
       slots in flight.
     - blocks function
     - The March waits for all slots free; afterwards the core stays stopped
       until software reloads the tables and clears STOP.
     - ``test=bist_traffic``
   * - L3
     - At power-up ``trst_n`` is low with ``tck`` stopped, so synchronously
       reset TAP flops come up random and test mode may be 1.
     - blocks test
     - TAP flops are cleared directly by ``trst_n`` and not scanned; test
       mode is 0 while ``trst_n`` is low.
     - four-state simulation with ``tck`` idle; ``test=resets``
   * - L4
     - Transition-entry valid bits behind write-enabled clock gates never see
       the synchronous reset.
     - blocks function
     - A gate's enable includes the reset wherever its group holds reset
       flops.
     - four-state simulation; ``test=resets`` (no table write before
       traffic after a reset)
   * - L5
     - ``rst_n`` falls mid-packet while ``in_ready`` is 1; an APB table
       write during core reset waits for ever.
     - blocks a requirement
     - ``in_ready`` is forced low by the asynchronous side of the reset; the
       ingress drops beats until ``in_sop``; APB ends such transfers with
       ``pslverr``.
     - ``test=resets``
   * - B1
     - With line k in bank k mod 2, every line 0 goes to bank 0 (100% busy
       for 64-byte packets).
     - blocks throughput
     - Line k of slot s is in bank (k + s) mod 2.
     - ``test=workload``, ``test=stacks128``
   * - B2
     - VDD and VSS on one 50 um checkerboard with one source point a bump
       drop 5% or more against 2.4%.
     - blocks IR
     - Bumps read per rail on a 50 um grid, VSS offset by 25 um, 16 um pads
       fed at the M9 straps under them; the checkerboard reading is reported
       too.
     - sign-off ``ir`` with those sources, and a second run with the
       checkerboard
   * - B3
     - TDO launched on the falling edge against a rising-edge output delay
       has negative slack.
     - blocks timing
     - TDO's output delay counts from the falling edge of ``tck``, with a
       written reason.
     - sign-off timing in every mode
   * - B4
     - The stage budget left out clock to output, and the macros' hold needs
       about 11,000 buffers.
     - costs margin
     - Budgets of 700 ps a stage and 560 ps next to a macro; hold buffers
       counted in area.
     - placed timing of the trial netlist; cell and area report at freeze
   * - B5
     - The first cycle plan put a re-entered final result at exactly 20
       cycles.
     - costs margin
     - Entry is the grant; step 1 reads its table during rotator stage 2;
       re-entry at E+1.
     - ``test=latency`` (result_latency_cycles, reentry_latency_cycles)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - BIST selected while a packet needs a second pass: the arbiter stops
       granting, the packet never finishes, its slot is never freed and the
       March never starts.
     - blocks test
     - BIST refuses only new packets. Beats of the open packet and
       re-entries go on until every slot is free, then the March starts.
     - ``test=bist_traffic``
   * - R2
     - Sixteen one-pass results meet ``res_ready`` low; the single output
       register has no room and no stall rule.
     - blocks function
     - A result waits in the result store, not in the pipeline. Every exit
       writes its records there, a final exit queues the slot, and the
       output reads the word when it can send it. A slot is freed only when
       its result has left, so the slots throttle ingress. The result leaves
       at G+18 instead of G+16, within the bound of 20.
     - ``test=random`` (long ``res_ready`` stall with 16 and more packets in
       flight), ``test=latency``
   * - R3
     - After a core reset packets are parsed against state tables that hold
       random data.
     - blocks function
     - The stop bit is set by every core reset, so the core stays stopped
       until software has loaded the tables and cleared STOP.
     - ``test=resets``
   * - R4
     - A select field at byte 63 of a header never fits in a window; the
       packet re-enters for ever and sixteen such packets take every grant.
     - blocks function
     - A header that does not fit in the window in the first step of a pass
       ends parsing with reason WINDOW_ERROR.
     - ``test=random`` (select field at byte 63)
   * - R5
     - A state-table read while the core is stopped waits for a grant that
       never comes, and a write during the March is lost without an error.
     - blocks function
     - While stopped every grant slot is empty, so the read is served.
       State-table accesses while the March owns the macros end with
       ``pslverr``.
     - ``test=tables`` (read-back before STOP is cleared),
       ``test=bist_traffic`` (access during the March)

Review of the release 1.1 change
--------------------------------

The change of release 1.1 (EVENTS by ECO, spare cells, and the findings on
1.0) was reviewed the same way before it was made.

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Editing the 1.0 RTL and sign-off configuration in place, and building
       the ECO's start from an old work tree, leaves a checkout that can no
       longer rebuild or sign off 1.0.
     - blocks the release
     - The 1.0 sources, scripts and configuration stay. The RTL and test
       change is a patch in ``eco/`` applied to a copy in the build folder.
       The ECO script runs on the 1.0 database that make rebuilds, under its
       own configuration ``tirano_prs_eco`` with limits equal to the block's.
     - ``make signoff`` from a clean checkout: 1.0 (run out3) and the ECO
       (run eco1) both SIGNOFF PASS
   * - E2
     - An EVENTS flop on the nearest leaf at the east output sits behind the
       output head's clock gate. A result taken while the head does not load
       gives it no edge, so its bit is never set.
     - blocks function
     - The flags hang on the ungated leaf of the output valid flop, which is
       open in every cycle and whose registers already lie in the port
       window, since they read ``res_ready``.
     - patched bench EVENTS checks; ``equiv`` and ``rtl`` on the ECO
       netlist; sign-off ``clocks`` (port skew) in run eco1
   * - E3
     - Three new flops joined to the one nearest chain make it 1104 or 1105
       long against 1101, and a ``clk`` flop among chain 15's ``pclk`` flops
       makes crossings without a lockup latch.
     - blocks test
     - The flags sit by the result port on the northern chains. Each joins a
       different chain among those one flop short, between two ``clk``
       flops, with no step over 50 um. Chain 15's ``pclk`` segment is
       untouched.
     - ``make eco-scan-shift`` on the ECO netlist; ``make eco-targets-final``;
       sign-off ``crossings`` in run eco1
   * - E4
     - With write-1-to-clear, a MISS taken between software's read and its
       clear is wiped by the clear, and the next poll reads 0 although a
       packet failed after the last look.
     - blocks the stated purpose
     - A read returns the bits and clears them in one core cycle. A set in
       that cycle stays set, and writes are ignored.
     - ``test=random`` (results released across a read's clear cycle, the
       same-cycle set hit and counted), ``test=tables`` (ignored write)
   * - E5
     - Asking the ECO to bring the drop at SS from 2.30% to 2.1% needs new
       straps on M5 to M7, which cut routed signal wires, so the frozen rule
       and the 2 ps margin rule both break.
     - contradictory requirement
     - The ECO leaves the grid. The drop at SS is recorded against the 2.1%
       aim, and the stronger grid goes into the next full layout. A grid
       change is allowed only if 2.4% is missed, listed under ``except``
       with its reason.
     - sign-off ``power`` and ``ir`` at SS for 1.0 (out3) and 1.1 (eco1),
       both bump readings
   * - E6
     - Recording the release run with ``--record`` is refused by the
       sign-off command. Without a new record the release's record check
       fails, because power and IR move under the SS corner and the ECO.
     - blocks the release
     - ``make signoff SIGNOFF_FLAGS=--record``, commit ``runs/signoff.csv``,
       then the release run without ``--record``.
     - the record check of the release run rel11
   * - M1
     - The draft set BACKPRESSURE on ``in_valid`` and not ``in_ready`` while
       STOP is 0. ``in_ready`` is registered and rises one cycle after STOP
       is cleared, so with a beat waiting the bit would set at every start.
       Whether arbitration refuses first beats was also asked: the interface
       takes and holds a first beat that meets a re-entry grant, but nothing
       tested that for the new bit.
     - wrong function
     - The bit counts only refusals decided with the core started and BIST
       not selected in the cycle before, held by a second spare flop
       (``started``).
     - ``test=bist_traffic`` and ``test=resets`` (a beat waiting across a
       STOP clear), ``test=latency`` (a first beat meeting a re-entry grant),
       ``test=random`` (saturated workload); sign-off ``equiv`` and ``rtl`` on
       the 1.2 netlist in run eco2
   * - M2
     - An APB reset during an EVENTS read can come after the core has
       cleared the bits and before the answer returns, so a BACKPRESSURE set
       is lost unread. Bits 0 to 2 behave the same since 1.1.
     - low
     - The interface states the loss for bit 3 as for bits 0 to 2. A
       lossless clear needs new RTL and waits for a full release.
     - ``test=resets``: a read cut after the core took it (bits lost) and one
       cut before (bits kept)

Review of release 2.0
---------------------

The plan of the 1.2 GHz grade and its draft limits were reviewed the same
way before the work began. The reader found the stage and port budgets,
port skew, power, bank load and the crossings sound.

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A draft allowed latency up to 20 and 6 cycles. The interface promises
       20 cycles plus 16 for each further pass, so one added stage on the
       window path makes a 3-pass packet take 53 cycles against 52.
     - blocks function
     - The pass loop gets no added cycle, and at most two cycles in all go
       before the first grant or after the final exit. 2.0 adds none.
     - locked bench ``test=latency`` on the RTL (18 and 4 cycles) and on the
       synthesized and final netlists (sign-off ``gatesim``)
   * - G2
     - ``in_ready`` and ``res_valid`` were forced low from the synchronizer's
       asynchronous side through the reset tree, and ``rst_n`` to
       ``in_ready`` would miss by about 28 ps at 833 ps. A plain register on
       ``res_valid`` would hold 1 after ``rst_n`` falls.
     - blocks timing and function
     - Both forces are one AND gate of the ``rst_n`` pin and the register.
     - sign-off ``slack`` on the ``rst_n`` arcs of both grades; locked bench
       ``test=resets``
   * - G3
     - The bench takes its clock from the design file (943 ps), and sign-off
       refuses a power workload clock slower than the constraints', so the
       grade's power and drop would not be measured.
     - blocks sign-off
     - The grade's configuration runs the workload with the bench's period
       plusarg at 0.833 ns.
     - sign-off ``power`` and ``ir`` in ``tirano_prs_1200``
   * - G4
     - Clocking the header macros earlier to save hold buffers on the
       ``zero_entry_q`` path takes about as much from that path's setup.
     - blocks timing
     - The write-data selects have one register copy per macro at its pin
       face. Macro clock offsets stay a hold measure only.
     - placed timing at 833 ps (run record r14); sign-off ``slack`` at SS
   * - G5
     - With only the bench locked, an RTL and model change together (a
       registered refusal, say) would pass while EVENTS bit 3 differs from
       1.2.
     - costs margin
     - The reference model of 1.2 is locked too, and the refusal stays a
       same-cycle set.
     - sign-off ``lock``
   * - G6
     - A goal of 1.2 times the passes per kcycle restated the passes goal.
     - low
     - Dropped. The grade's rate follows from one pass per cycle at 833 ps.
     - locked bench workload, ``bench_passes_per_kcycle`` = 1,000
   * - G7
     - A script of the project's own to compare pin places with 1.2 would
       repeat sign-off's ``frozen`` check.
     - low
     - The grade's configuration holds ports, pins, pin order and outline
       to the 1.2 DEF with ``[frozen]``.
     - sign-off ``frozen`` in ``tirano_prs_1200``
   * - G8
     - The locked limits files began with a title comment that the
       project's copies had to repeat.
     - low
     - Both files begin with their first key.
     - sign-off ``lock``

Review of release 2.1
---------------------

The plan of the power and area revision was reviewed before the change,
against the requirements and the 2.0 figures. The reader also proposed
tying write masks high where every write fills the word. The header macros
have no mask pin and the context and state-table masks are already
constants, so only the result store's masks could gain, and no hold chain
ends on them (r18). The proposal was not taken.

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A goal of 2.0's SLVT share (6.9%) would let the count grow as hold
       cells leave, and leakage follows the count.
     - blocks a target
     - The goal is a count, at most 2.0's 5,597 SLVT cells. The
       requirements' 35% share stands.
     - ``flow/slvt_leakage.py`` on the 2.1 layout (r20, r21)
   * - P2
     - Delay cells were expected to halve every hold chain. Chains are
       whole cells, most ends take one, and a delay cell on the header write
       data slows the worst path at SS.
     - blocks two targets
     - Hold cells at most 60% of 2.0's and placed cells at most 76,000. The
       count per class was worked out in whole cells with each cell's SS and
       FF delay, and the header write data keep buffers.
     - breakdown (r18), trial (r19), cell counts and sign-off slack (r20,
       r21)
   * - P3
     - The workload grants a pass every cycle of its traffic, so a gate
       opened by a valid bit stays open, and moving flops behind it saves
       little.
     - blocks a target
     - A still-parsing bit gates the window copies, parse registers,
       compare banks and state-table reads of a step. The budget (r18) then
       showed the macros' energy on their clock pins, so each macro got a
       clock gate of its own, enabled with the macro.
     - sign-off ``power`` in ``tirano_prs_1200``; locked bench, enable
       checker and equivalence
   * - P4
     - A macro clock offset judged on the write side alone would miss the
       context store's read address, issued in the grant cycle, and the
       BIST paths from the south.
     - lesser
     - An offset stands only on the worst slack over all of the group's
       input pins in every mode. No group is clocked earlier than at 2.0.
       The header macros are held within 30 ps of the latest register,
       which can only delay them, for their write data's setup.
     - sign-off ``slack`` in every mode
   * - P5
     - A run killed mid-stage and restarted in the same clone can take a
       partial output as done, and the 2.1 DEF has no earlier hash.
     - lesser
     - A restart empties the build folder first.
     - release record (r21)
   * - P6
     - A tree trimmed towards the 80 ps skew cap would break sign-off's
       41.7 ps port skew at 833 ps.
     - lesser
     - The tree keeps its 40 ps build target and the port registers'
       branches as at 2.0. Its acceptance names both bounds.
     - sign-off ``clocks`` (port skew); ``make clocks-final``

Review of release 2.2
---------------------

The plan to measure power and drop at the full-rate workload, in a window
of the workload run, was reviewed before any run, against the requirements
and the recorded figures of every release.

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The draft put the window keys in the grade configurations, which
       nothing locks. A configuration that includes the limits without
       them, such as an ECO's own, would read 2.1's whole-run 70.4 mW and
       1.09% drop and pass the lock and the drop check.
     - blocks a target
     - ``from_ns`` and ``to_ns`` stand in both locked limits files, so every
       configuration that includes them measures in the window.
     - lock check; ``power`` and ``ir`` of both grades (r22, r23)
   * - W2
     - The draft re-signed 2.1 unchanged at any windowed drop up to 2.4%
       but kept the 2.2% goal. 2.1's VSS drop at about 130 mW would fall
       between the two, and only a relaxed target would pass.
     - blocks a target
     - The verdict uses 2.2% per rail at 833 ps. A drop between 2.2% and
       2.4% goes to a new layout with the grid fixed at its cause.
     - ``ir`` goal of ``tirano_prs_1200``; 2.1 read 2.21% and went to a new
       layout (r22)
   * - W3
     - Only 1.2 was to be measured again. 1.0 and 1.1 share its grid and
       its power within 0.1 mW, so the README would still call them signed
       off at a drop that 1.2 fails, and ``make release-1.2`` and ``make
       release-2.0`` print SIGNOFF PASS from their trees' whole-run figures.
     - misleads the chip
     - 1.0, 1.1 and 1.2 are all measured in the window at 943 ps. The release
       notes say that those targets judge the drop over the whole run, and
       the windowed table replaces the old IR reports for supply planning.
     - windowed ``power,ir`` runs of every released layout (r22)
   * - W4
     - The draft also unlocked the graph package. Since 2.1 a step whose
       pass has ended stops working, so a stack whose first pass ends one
       step early keeps every check green while steps 2 to 4 idle on about
       22% of passes, and the windowed power falls.
     - weakens a check
     - Only the bench file leaves the lock. The graph package, model,
       enable checker and ``tb/pending`` stay locked, and the run record
       gives the command that prints the bench's whole diff.
     - lock check; r22
   * - W5
     - At 833 ps the workload's mix of 1.78 passes a packet gives 674 Mpps
       and 526 M re-entries a second, while the grade's maximum re-entry
       load, two passes a packet at about 600 Mpps, is not measured.
     - lesser
     - A power run of each mix at 833 ps, and the higher is the grade's
       power workload.
     - r22: 128.5 mW with the workload's mix, 124.6 mW with two passes
   * - W6
     - The draft scaled 2.1's whole figure by 2.8. Its 30.26 mW of stated
       macro power is added whatever the activity, so that predicts about
       197 mW against a bound near 137 mW.
     - lesser
     - Only the activity-driven part scales, and the estimate is stated
       that way.
     - none needed; r22 measured 128.5 mW
   * - W7
     - The hand-off reads drop from the 1.2 GHz runs alone, so it cannot give
       the full-rate drop at both grades.
     - lesser
     - ``make signoff`` also takes the checkerboard reading at 943 ps, and
       the hand-off reads both grades.
     - ``make signoff-checkerboard``, ``make handoff`` (r23)
