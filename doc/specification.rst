Tirano-PRS specification
========================

Tirano-PRS is the deep header parser of one 400G port. It sits between the
port's packet buffer (west) and its match-action stage (east), takes the
first 256 bytes of each packet, walks a programmable parse graph and sends
one 256-bit parse result per packet. The block is one flat hardened level,
``tirano_prs``, in ASAP7, with 13 SRAM macros. One layout is signed off at
two grades of ``clk``: 833 ps (1.2 GHz) by ``signoff/tirano_prs_1200.toml``
and the requirements' 943 ps (1.06 GHz) by ``signoff/tirano_prs.toml``.
This note describes release 2.4, a new layout of the mended RTL. The release
notes (Tirano-PRS releases) give what each release changed.

Parsing follows the parse-graph model of the P4FPGA Expedition slides
(section "Parser": each state extracts a header and selects the next state
on one field of it). Parsing is done in passes. A pass realigns a 64-byte
window at the packet's current offset and runs ``STEPS`` parse steps over it.
A packet whose header stack does not fit in one window saves its state and
offset and re-enters. The block grants one pass per clock.

``STEPS`` is 4. It was planned at 4 with 3 accepted, and the first synthesis
kept 4 (r01).

Parse graph
-----------

The graph is held in two tables that software writes over APB.

State table
~~~~~~~~~~~

32 entries of 46 bits, indexed by state number. State 0 is the start state of
every packet. Each parse step has its own copy of the table in its own macro,
so a write goes to every copy in the same core cycle.

=========  =================  =================================================
bits       field              meaning
=========  =================  =================================================
6:0        ``hdr_type``       header type written into the layer record
14:7       ``fixed_len``      fixed part of the header length, in bytes
20:15      ``len_off``        byte of the header that holds the length field
22:21      ``len_mode``       0 fixed length, 1 low nibble, 2 high nibble,
                              3 whole byte at ``len_off``
24:23      ``len_shift``      the length field is shifted left by this
30:25      ``sel_off``        first byte of the 16-bit select field
                              (big-endian, bytes ``sel_off`` and ``sel_off+1``)
35:31      ``default_next``   next state when no transition matches
36         ``default_valid``  ``default_next`` is used on a miss
37         ``accept``         accepting state: parsing ends after this header
41:38      ``flag_set``       class flags set in the result by this header
45:42      reserved           stored and read back, no effect
=========  =================  =================================================

The header length is ``fixed_len + (field << len_shift)``, where ``field`` is
the selected nibble or byte (0 when ``len_mode`` is 0). For example IPv4 is
``fixed_len`` 0, ``len_off`` 0, ``len_mode`` 1, ``len_shift`` 2, and an IPv6
extension header is ``fixed_len`` 8, ``len_off`` 1, ``len_mode`` 3,
``len_shift`` 3.

Transition table
~~~~~~~~~~~~~~~~

32 ternary entries of 48 bits, held in flops and shared by all steps.

=========  ===============  ===================================================
bits       field            meaning
=========  ===============  ===================================================
15:0       ``field``        select-field value
31:16      ``field_mask``   1 = the bit is compared
36:32      ``state``        current state
41:37      ``state_mask``   1 = the bit is compared
46:42      ``next``         next state on a match
47         ``valid``        entry takes part in lookups
=========  ===============  ===================================================

A lookup with state ``s`` and select field ``f`` hits entry ``i`` when
``valid`` is 1, ``((s ^ state) & state_mask) == 0`` and
``((f ^ field) & field_mask) == 0``. The lowest hitting index wins. A core
reset clears every ``valid`` bit.

Parse rules
~~~~~~~~~~~

A packet has ``L`` received bytes (1 to 256). It starts in state 0 at offset
0 with no layers. Each parse step takes the entry of the current state ``s``
and the header at offset ``o``. The step needs byte ``o``, byte
``o + len_off`` when ``len_mode`` is not 0, and bytes ``o + sel_off`` and
``o + sel_off + 1`` when ``accept`` is 0. ``last`` is the highest of these.
The window of the current pass covers bytes ``base`` to ``base + 63``.

The step then does exactly one of the following, in this order:

#. ``last > base + 63``: in the first step of a pass, parsing ends with reason
   WINDOW_ERROR, because the header can never fit in a window. In a later
   step the pass ends and the packet re-enters at ``s`` and ``o``.
#. ``last >= L``: parsing ends with reason DATA_END. No record is written.

The window check comes first so that the outcome depends only on the packet.
Every byte of a window below its end is received before the pass is granted,
unless the packet is complete, so the second check never needs a byte that
is still on its way.

#. Otherwise the header is parsed. A layer record ``{hdr_type, o[7:0]}`` is
   written at index ``n``, ``n`` is incremented and ``flag_set`` is ORed into
   the class flags. Then:

   - ``accept`` is 1: parsing ends with reason ACCEPT.
   - The transition table is searched with ``s`` and the select field. On a
     hit the next state is the entry's ``next``. On a miss it is
     ``default_next`` if ``default_valid`` is 1, and otherwise parsing ends
     with reason MISS.
   - ``o`` advances by the header length and saturates at 511.
   - ``n`` has reached 16: parsing ends with reason LAYER_LIMIT.

A pass that runs all its steps without an end re-enters at the state and
offset that its last step left. Such a pass can be followed by a pass that
parses nothing and ends with DATA_END. A header of length 0 is allowed,
because the layer limit bounds the loop. A packet takes at most 16 passes.

End reasons: 1 ACCEPT, 2 MISS, 3 DATA_END, 4 LAYER_LIMIT, 5 WINDOW_ERROR.

Parse result
~~~~~~~~~~~~

=============  =================================================================
bits           field
=============  =================================================================
15i+14:15i     layer record ``i`` (i = 0 to 15): ``hdr_type`` in 15i+14:15i+8,
               header offset in 15i+7:15i. Records at and above the layer count
               are 0.
243:240        class flags, the OR of ``flag_set`` over all parsed headers
247:244        number of passes minus 1
252:248        layer count, 0 to 16
255:253        end reason
=============  =================================================================

The result leaves with the packet's ``in_tag`` on ``res_tag``. Results can
leave out of arrival order, since a packet with a deeper stack takes more
passes.

Ports
-----

All ports are listed in the interface description, with their timing. The
ingress stream enters on the west edge, the result leaves on the east edge,
and APB, TAP and scan ports are on the south edge. ``clk`` enters mid-west.

Units and pipeline
------------------

==========================  ====================================================
unit (module)               job
==========================  ====================================================
``prs_ingress``             takes beats, claims a slot at ``in_sop``, keeps each
                            slot's tag, received length and complete bit
``prs_pass_arbiter``        slot free list, re-entry pending set, one grant per
                            cycle, in_ready, APB read bubbles
``prs_header_buffer``       four single-port macros, a write queue per
                            macro
``prs_context_store``       state, offset, pass count, layer count and class
                            flags of each slot
``prs_realign``             128 bytes to one 64-byte window, two stages
``prs_parse_step``          one per step: own state-table macro, field
                            extraction, header length, next state, one record
``prs_transition_table``    32 ternary entries in flops, one compare bank per
                            step
``prs_result_assembly``     masked record writes into the result store, done
                            queue, output buffer
``prs_apb_regs``            APB registers, table writes and reads across to
                            ``clk``, stop bit, status, EVENTS bits
``prs_mbist``               March C- on all 13 macros
``prs_tap``                 IEEE 1149.1 controller
==========================  ====================================================

Wrappers: ``prs_sram_64x256``, ``prs_rf_64x64``, ``prs_rf_32x46`` (each with
its BIST mux and compare), ``prs_clock_gate``, ``prs_sync`` and
``prs_reset_sync``.

Cycle plan
~~~~~~~~~~

A window enters at its grant G. For a new packet that is the cycle in which
its first beat is accepted, unless a re-entry, an APB read bubble or STOP
takes that cycle. The first beat is then held, and G is the next cycle
without a re-entry. For STEPS = 4:

=========  =====================================================================
cycle      stage
=========  =====================================================================
G          grant; context read issued (re-entry) or first beat accepted
G+1        context data; line addresses to the macros that hold the window; a
           new packet's line 0 is written into both macros of its bank
G+2        macro data (or the first beat) registered, rotator stage 1
G+3        rotator stage 2; step 1 reads its state table (A cycle)
G+3k..     step k: A cycle ``G+3k`` (state-table read), B cycle ``G+3k+1``
G+3k+2     (field extraction), C cycle ``G+3k+2`` (compare, next state, record)
G+15       exit: records written under mask into the result store, context
           written, slot pending for re-entry or queued as done
G+16       re-entry grant at the earliest; done queue read of the result store
G+17       result store data into the output buffer
G+18       ``res_valid``
=========  =====================================================================

A re-entry is granted at E+1 after its exit at E and reaches step 1's A
cycle at E+4, against the bound of 6. A result leaves 18 cycles after its
grant, against the bound of 20. For STEPS = 3 the exit is at G+12 and the
result at G+15.

The result of a final pass is not sent from the pipeline. Every exit writes
its records into the slot's word of the result store, and a final exit queues
the slot. The output reads the word when the match-action stage can take it.
A result therefore never needs room in the pipeline, ``res_ready`` stalls
nothing but the output, and a slot is freed only when its result has left.
The slots then throttle ingress through ``in_ready``. The output holds three
results (head, skid and third place) behind the store's read of one cycle. A
read is issued only when its data will find room even if nothing is taken
meanwhile, which keeps ``res_ready`` off the read path, and with three places
a result still leaves in every cycle while ``res_ready`` is 1.

Slots and grants
~~~~~~~~~~~~~~~~

- A packet holds one of 32 slots from its first beat until its result is
  accepted on the east port.
- One pass is granted per cycle. A pending re-entry goes first, then a held
  first pass (in order of acceptance), then a new packet. Among pending
  re-entries the arbiter rotates its priority.
- Up to two first beats are held, each in a 512-bit register with its slot,
  byte count and end flag. Holding them is what lets a continuation beat of
  one packet share its cycle with the grant of another packet's pass, so the
  block keeps one pass per cycle on multi-beat traffic.
- A re-entry with window base ``b`` is eligible when every half-line of its
  window is written into the header buffer, or lies past the end of a
  complete packet. A waiting re-entry does not block others. Eligibility is
  decided one cycle ahead from registered state.
- A slot is free again once its result has been taken and every received
  half-line of its packet has been written. A packet can end (ACCEPT) before
  its last beats arrive, and their writes must not land in the slot's next
  packet.
- ``in_ready`` is registered. Between packets it is 1 only when a slot is
  free, a holding register will be free, the core is not stopped and BIST is
  not selected. Inside a packet it is 1 when the write queues of the beat's
  bank have room and the core is not stopped, or is stopped while BIST is
  selected, so that the open packet finishes before the March.
- A state-table read from APB needs the state-table read port of step 1. The
  arbiter leaves one grant empty for it, in the cycle after the request rises,
  and the read uses that cycle's A slot. While the core is stopped every slot
  is empty, so reads are served then too.
- STOP and BIST drain reach ``in_ready`` one cycle after they are set. A
  first beat taken in the cycle STOP is set is held and parsed once STOP is
  cleared, or at once while BIST is selected. One taken in the cycle BIST
  drain starts is still parsed. The March starts only when
  all slots are free, the output is empty and ``in_ready`` is 0.

Header buffer
~~~~~~~~~~~~~

A slot's 256 bytes are four lines of 64 bytes. Line ``k`` of slot ``s`` is in
bank ``(k + s) mod 2`` at address ``2s + k/2``. A bank is two macros side by
side: bytes 0 to 31 of the line in the first, 32 to 63 in the second. A
window at offset ``b`` covers at most three 32-byte half-lines, which always
lie in three different macros, so one read of each suffices.

Each macro is scheduled on its own. In a cycle it serves the read of the
window granted in the previous cycle, or the line 0 write of the new packet
granted in the previous cycle (from the beat register or the held copy; that
cycle never has a read, so line 0 never queues), or else the oldest write in
its own queue of four half-lines. A half-line of a later beat is written at once when its macro
and queue are free. Inside a packet ``in_ready`` is 1 when both queues of the
next beat's bank will have room; consecutive beats go to different banks, so
the check is exact. Because a re-entry waits until its half-lines are
written, no read ever needs data from a queue.

The window base is held in the arbiter, so the macro addresses at G+1 come
from flops and not from the context macro. Rotator stage 1 (G+2) places the
three half-lines, and stage 2 (G+3) rotates by the low five bits of the
base.

Interleaving by slot spreads line 0 of 64-byte packets over both banks. With
64-byte packets at 595 Mpps and 465 M re-entries per second, each bank carries
about 760 M accesses per second of its 1,060 M.

Context and result store
~~~~~~~~~~~~~~~~~~~~~~~~

The context word of a slot (one 64x64 macro, one word a slot) holds state
(4:0), offset (13:5), layer count (18:14), pass count minus 1 (22:19) and
class flags (26:23). Bits 63:27 are written as 0. It is written at a
re-entering exit and read at the slot's next grant, never in the same cycle.

The result store is four 64x64 macros. Macro ``j`` holds bits
``64j+63:64j`` of a slot's result word. A packet's first exit writes the whole
word, so records above this pass's are cleared and a slot's previous packet
leaves nothing behind. Later exits write their records and the flags under
mask. The upper 32 words of every 64x64 macro are spare.

Table updates
~~~~~~~~~~~~~

- An entry wider than 32 bits is staged on the ``pclk`` side. Writing its high
  word sends the whole entry to ``clk`` in one handshake, and the core writes
  it in one cycle. A lookup therefore sees the old entry or the new one as a
  whole, never a mix.
- A state-table write goes to every step's copy in the same cycle. A step
  that reads the same word in that cycle gets the new value.
- The order between a table write and packets already in flight is free: a
  packet in flight may see the old or the new entry at each of its steps.

Clocks, resets and modes
------------------------

=========  ===========  ============================  =========================
clock      period       source                        registers
=========  ===========  ============================  =========================
``clk``    833 ps or    core, 1.2 GHz grade or the    datapath, BIST, APB core
           943 ps       requirements' 1.06 GHz        side
``pclk``   5 ns         APB                           APB bus side
``tck``    20 ns        TAP                           TAP controller
=========  ===========  ============================  =========================

The three clocks are asynchronous to each other.

Crossings
~~~~~~~~~

- ``pclk`` to ``clk`` and back: a four-phase request and acknowledge, each
  through a two-flop synchronizer, with the entry, index and read data held
  stable while the request is up.
- core reset into ``pclk``: a two-flop synchronizer, used for ``pslverr``.
- BIST select from ``tck`` into ``clk``: a two-flop synchronizer.
- BIST status into ``tck``: the done bit through a two-flop synchronizer; the
  fail bits are captured only when the synchronized done bit is 1, and they
  are stable then.
- Test mode from the TAP is static while it is used.

Resets
~~~~~~

All three resets are active low and asynchronous to their clocks.

=============  ==============================================================
reset          effect
=============  ==============================================================
``rst_n``      Clears the core: slots free, queues empty, pipeline empty,
               every transition entry invalid, output empty, BIST idle, and
               the stop bit set. A BIST that is still selected runs a new
               March once the release is through. ``in_ready`` and ``res_valid`` fall at once,
               through one gate each from the ``rst_n`` pin (from release
               2.0), so no beat or result is transferred on the edge where
               the reset asserts. After release
               the ingress drops beats until the next ``in_sop``. Tables must
               be loaded and the stop bit cleared before traffic flows. An
               APB transfer to a table, to CONTROL or to EVENTS whose setup
               phase is sampled while ``rst_n`` is low ends with ``pslverr``
               and has no effect. The EVENTS bits are cleared.
``presetn``    Clears the APB side: staged words, a pending handshake and the
               bus outputs. The core goes on parsing and keeps the EVENTS
               bits. A table write whose handshake was cut by the reset may or
               may not have reached the core, and an EVENTS read so cut may
               have cleared the bits. ``pready`` is 0 during the reset.
``trst_n``     Clears the TAP directly (no clock needed): Test-Logic-Reset,
               IDCODE selected, BIST select 0, test mode 0. A BIST run that
               was selected is aborted.
=============  ==============================================================

``rst_n`` and ``presetn`` are released through their own two-flop
synchronizers. Functional flops take the synchronized reset synchronously,
because ASAP7 scan flops have no asynchronous reset. In test mode the
synchronizers are bypassed, so the tester drives the resets. Where a clock
gate's group holds flops with a reset, its enable includes the reset.

The core's flops clear on ``clk`` edges, so ``clk`` must run while ``rst_n``
is low, as the interface description asks (section Ports). The first edge can
come too soon after the asynchronous assertion, and the second clears every
core flop.
With ``clk`` stopped through the reset, ``in_ready`` and ``res_valid`` show
their registers from the rise of ``rst_n`` until the first edge, and these
hold their power-up values. The four-state check releases ``rst_n`` with
``clk`` stopped after two edges in reset (``make four-state``). It fails with
none.

Stop bit
~~~~~~~~

The stop bit holds the core stopped: no grants and ``in_ready`` 0. While
BIST is selected it holds only new packets. The packets in flight finish with
the stop bit set, their results leave, and the March then starts. The bit is
set by a core reset and when a BIST March starts, and cleared by software
through CONTROL. So after every core reset and after every March (completed or cut
short) the core stays stopped until software has loaded both tables and
cleared the bit.

End-reason events
~~~~~~~~~~~~~~~~~

The read-only register EVENTS (0x00C, from release 1.1) lets the line
card's health monitor learn whether any packet ended in error since
software last read, without taking every result. It holds a sticky bit for
each of the end reasons MISS, LAYER_LIMIT and WINDOW_ERROR, set in the core
cycle in which a result with that reason is taken at the result port. A read
goes through the CONTROL handshake and is served by the core in the cycle in
which it takes the request. In that cycle the bits are returned and cleared,
and a result taken in the same cycle sets its bit again for the next read, so
no error is missed between two reads. The bits and the access rules are in the
interface description.

Bit 3, BACKPRESSURE (from release 1.2), tells the health monitor that the
line card has offered beats faster than the block could take them. It is set
in a core cycle in which ``in_valid`` is 1 and ``in_ready`` is 0, and only
when ``in_ready`` was decided with the core started and BIST not selected.
``in_ready`` is registered, so that is the state of the cycle before, held in
a register of its own (``started``). A refusal while stopped, in core reset,
with BIST selected, or in the cycle after STOP is cleared therefore sets
nothing. A beat is refused for want of a slot, a holding register or line
room. Between packets both holding registers can be full near one pass a
cycle, because a pending re-entry is granted first, and such a refusal of a
first beat sets the bit too. The bit is read and cleared exactly as bits 0
to 2.

Modes
~~~~~

=============  ============  ==================  ============================
mode           ``clk``       ``pclk``            held
=============  ============  ==================  ============================
``func``       833, 943 ps   5 ns                ``scan_en`` 0, test mode 0
``shift``      10 ns         10 ns, in phase     ``scan_en`` 1, test mode 1,
                                                 ``tck`` stopped
``capture``    833, 943 ps   5 ns                ``scan_en`` 0, test mode 1,
                                                 ``tck`` stopped
``bist``       833, 943 ps   5 ns                BIST selected
=============  ============  ==================  ============================

Test mode is a TAP register bit and is static while it is used.

BIST
~~~~

- Selecting BIST through the TAP makes the core refuse new packets. Beats of
  an open packet are still taken, and re-entries are still granted, so every
  packet in flight finishes and its result leaves.
- When all 32 slots are free the March starts. The stop bit is set, BIST owns
  all 13 macros, and state-table accesses from APB end with ``pslverr``.
- The March is March C- on all macros in parallel:
  up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0).
  Every operation takes one cycle, so 64 words take 640 cycles. The 32-word
  state tables skip the upper half of the addresses.
- Each macro has a sticky fail bit. Done is set at the end of the March.
- Clearing BIST select ends BIST. The core stays stopped, since the March
  leaves the macros at zero. A new selection clears done and the fail bits.

Macro index, for fail bits: 0 to 3 header buffer (bank 0 low, bank 0 high,
bank 1 low, bank 1 high), 4 to 7 result store, 8 context store, 9 to 12 state
tables of steps 1 to 4.

TAP
~~~

IEEE 1149.1 controller with a 4-bit instruction register. TDO changes on the
falling edge of ``tck``. Test-Logic-Reset selects IDCODE.

===========  ======  ==========================================================
instruction  code    data register
===========  ======  ==========================================================
IDCODE       0001    32 bits, parameter ``IDCODE``, default 0x1000_0001
BIST_CTRL    0010    1 bit: BIST select
BIST_STATUS  0011    15 bits: 0 done, 1 any fail, 14:2 fail bit of macros 0-12
SCAN_MODE    0100    1 bit: test mode
BYPASS       1111    1 bit; every other code selects BYPASS too
===========  ======  ==========================================================

BIST_STATUS captures in Capture-DR. Its fail bits are captured only while the
synchronized done bit is 1 and read as 0 otherwise. Test-Logic-Reset, reached
by ``trst_n`` or by ``tms``, clears BIST select and test mode. TDO is 0
outside the Shift states.

A transfer cut by ``presetn`` is finished on the ``clk`` side but not
acknowledged, and the ``pclk`` side starts no new request until the old
acknowledge has fallen. A transfer whose setup phase was sampled before
``rst_n`` rose ends with ``pslverr``, or with its correct data where the
acknowledge was already seen, and it is never carried out after the reset.
The ``clk`` side takes a request only once it has seen it low since the
reset. A request still up 31 cycles after the release comes from a reset too
short for the ``pclk`` side's synchronizer, and it is answered with an error.
A request raised in the first two ``clk`` cycles after ``rst_n`` rises, while
the core's synchronized reset is still low, cannot be told from a later one,
and it may be carried out. The ``pclk`` side sees the reset two ``pclk``
cycles late, so it may answer such a transfer, or one sampled up to a
``pclk`` cycle later, with ``pslverr``. A table write
that ends with ``pslverr`` may still have been made. The state entry then
reads as written, and so do a transition entry's fields, with its ``valid``
bit cleared by the reset.

Test
----

- Sixteen scan chains, stitched after global placement in placement order,
  lengths within one flop. A chain crosses from ``clk`` flops to ``pclk``
  flops only through a lockup latch. TAP flops and reset synchronizer flops
  are not scanned.
- Clock gates take ``scan_en`` as their test enable.
- Scan ports are in the RTL from the start. ``scan_out`` is tied low until
  the chains are stitched.

Budgets
-------

Area and outline
~~~~~~~~~~~~~~~~

=================================  ==========  ============================
item                               area (um2)  basis
=================================  ==========  ============================
4 x fakeram7_64x256                6,224       33.25 x 46.80 um each
5 x fakeregfile_64x64              1,170       8.36 x 28.00 um each
4 x fakeregfile_32x46              409         6.08 x 16.80 um each
standard cells at synthesis        9,286       60,947 cells (r02)
=================================  ==========  ============================

The plan started from an estimate of 52,000 logic cells and 9,000 um2. The
first synthesis gave 55,087 cells with ``STEPS`` = 4 and 47,916 with 3 (r01),
and we kept 4 (see RTL freeze below). The held first beats and the
four-entry write queues, which one pass per cycle on multi-beat traffic
needs, added about 2,660 registers and their multiplexers, so synthesis at
freeze gave 60,947 cells and 9,286 um2 of standard cells (r02). Registers
are about 29% of the cells. Scan swap, the clock tree, hold buffers and
repair brought the placed and routed count of release 1.0 to 84,497 cells
without fill, about 14,600 of them hold buffers (r10).

At a starting utilization of 54% the core would be (9,286 + 7,803) / 0.54 =
31,650 um2. The outline was fixed at freeze from the placed cell and macro
area at that utilization, 33,775 um2 of die with the 2.16 um core margin. The
die is a 3:2 rectangle, tall side west and east, on whole placement sites
(0.054 um) and rows (0.27 um): 150.120 um by 225.180 um, 33,804 um2, with a
core of 145.800 um by 220.860 um. The four header buffer macros stand 193.7 um
tall in one column with their gaps, which fits the core height.

The macros need 50 ps of hold at their inputs (55 ps with the 10% derate of a
typical-only view). About 2,200 macro inputs may each need up to five delay
buffers, so up to 11,000 cells and about 650 um2 are held back for them next
to the macro pins.

Stage timing
~~~~~~~~~~~~

At the slow corner a cycle of 943 ps loses 28 ps to setup uncertainty, about
50 ps to a flop's clock to output and 25 ps to setup. The 5% late derate on
data and the early/late derate on the part of the clock tree that two flops do
not share (about 15 ps at 300 ps of insertion) leave about 700 ps for logic
and wire. A path that starts at a macro output loses the read access of 218 ps
plus its 10% derate instead of a flop's clock to output, and one that ends at
a macro input pays the macro's setup, so about 560 ps is left there.

At 833 ps a stage has about 595 ps for logic and wire, and about 455 ps
after a macro read or into a macro behind its hold buffers. A west input has
about 360 ps from its port to its first register and an east output about
428 ps from the launching clock's mean arrival.

Latency and slots
~~~~~~~~~~~~~~~~~

- A one-pass result leaves at G+18 and each further pass adds 16 cycles (exit
  at G+15, re-entry grant at E+1). The bound of 20 cycles from entry holds for
  every pass, since each pass's entry is its grant.
- Re-entry reaches step 1 at E+4, against the bound of 6.
- At 595 Mpps with 1.78 passes a packet, 0.56 packets enter per cycle and each
  holds its slot for about 18 + 0.78 x 16 + 1 = 31.5 cycles, so about 18 of
  the 32 slots are in use. The rest cover bursts of deep stacks and
  ``res_ready`` stalls.

Bank load
~~~~~~~~~

A 64-byte packet costs one bank cycle for its line-0 write and one for each
re-entry read, both in the bank of its slot. At 595 Mpps and 1.78 passes that
is 1,060 M bank cycles a second over two banks, or half of each bank's cycles.
For 128-byte packets at 400G (338 Mpps, three passes of the Ethernet, MPLS,
inner Ethernet, IPv4 and TCP stack) the four macros see about 3.0 G of their
4.2 G accesses a second. With four entries a queue drains at the 256-byte
line rate too. With two, some random 256-byte streams backed up (r02 gives
the sweep).

Power and IR drop
~~~~~~~~~~~~~~~~~

The macros count 4 mW per 64x256, 1.5 mW per 64x64 and 0.8 mW per 32x46 at
943 ps, 26.7 mW together, and 4.53, 1.70 and 0.91 mW at 833 ps (scaled by
1.2/1.06). With about 20 mW of clock and 30 mW of logic the block was
planned at about 75 mW at 943 ps, near 2.4 W/mm2. The requirement of 3%
static drop per rail at 1.25 times the workload's power is 2.4% at the
workload's power, which is the limit that sign-off applies.

Sign-off counts each macro as its view's own power at the workload plus the
figure above, so a grid that meets 2.4% under its count also meets the
requirement with room. We size the grid for that count and aim at 2.2% per
rail at 833 ps, a goal of the 1.2 GHz configuration, to leave room for later
changes. Power and drop are computed at SS, 0.63 V and 100 C, where the
targets are stated.

The workload run is reset, the TAP reset, 64 table writes over APB and then
saturated traffic, and only the traffic is the full-rate workload of the
requirements. Power is therefore averaged over the window of the bench's
throughput figure, from the accept of packet 200 to that of packet 1200
(``FIGURE power_from_ns`` and ``power_to_ns``). The window holds 1,000
packets and 1,780 passes in 1,780 cycles, 3,439.874 to 4,922.614 ns at
833 ps and 3,478.256 to 5,156.796 ns at 943 ps (r22). The locked limits
name these figures, so every configuration measures in the window, and the
drop limit and the aim apply to the windowed power. The workload's mix of
1.78 passes a packet draws more than two passes for every packet (128.5
against 124.6 mW on the 2.1 layout at 833 ps, r22), so it is the power
workload of both grades.

Power grid
~~~~~~~~~~

VDD bumps lie on a 50 um grid from (25 um, 25 um) of the die, and VSS bumps on
the same grid moved 25 um in x and y, each with a 16 um pad. Only pads that
lie wholly on the die feed the block, so VDD has three bump columns on the
die and VSS two, at x = 50 and 100 um. The result store at the east edge is
then 44 um from the nearest VSS bump column (r15), and the horizontal layers
carry most of its drop.

====================  ==========  =============  =====================================
layer                 width (um)  pitch (um)     role
====================  ==========  =============  =====================================
M1                    0.018       rows           cell rails
M2                    0.018       rows           cell rails, joined to M5
M5                    0.12        2.16           vertical, 0.216 um over the macros
M5 over result store  0.408       1.08           vertical, twice the straps for the
                                                 descent into the macros
M6                    0.416 VDD,  2.16           horizontal spreading
                      0.64 VSS
M7                    0.544       4.32           vertical, from M8 to M6
M8                    2.0         3.125 a strap  horizontal spreading under the bumps,
                                                 nets in periods of VDD, VSS, VSS
M9                    2.0         6.25           vertical, under the bumps
====================  ==========  =============  =====================================

Pitches are per net, with VDD and VSS straps alternating at half the pitch.
M8 is the exception, with a strap every 3.125 um in periods of VDD, VSS and
VSS, since VSS has the fewer bump columns. M8 is at its widest, and its
spacing of 1.125 um meets the 1.0 um rule for wide metal. Eight M9 pitches
make one bump pitch, so a whole strap of each net lies under every pad.
Global routing of the placed cells left M6 at 24% and M7 at 25% of their
signal capacity (r08), which is why the spreading was put there. M8 carries
no signals, so its share to VSS costs no routing.

At full rate the result store draws 33 mW, each of its four register files
6.6 mW in Liberty power, with its clock running in every cycle of the
window, and 1.70 mW stated (r22). About two thirds of its VSS drop is the
sideways spread on M8 and M6, and one third the descent into the macros.
The VSS straps on M6 are therefore 0.64 um wide, the widest that the deck
allows (rule M6.W.2), while VDD's stay at 0.416 um, and M5 over the result
store has twice the straps at 0.408 um, the widest with a V4 cut class. M6
and M7 carry about half and a quarter supply metal. Run records r08, r15
and r22 give the drop of each grid design that was tried.

Macro enables and gated clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A macro is enabled only for the accesses of the cycle plan, and a gated
clock runs only in a cycle in which its registers load. Neither shows at the
ports. A pass still parses in a step while it is valid with reason 0 and
``pass_end`` 0, as taken from the registers of the stage it is in. Every pass
still parses in step 1. A pass that has ended only carries its context and
records to the exit. Outside BIST a macro's enables are 1 in these cycles and
in no other:

=====================  =========================================================
macro                  enabled
=====================  =========================================================
header buffer          chip enable when the macro reads a half-line of the
                       window of the re-entry granted in the previous cycle
                       (only a half-line that holds received bytes), writes
                       line 0 of the packet whose first pass was granted in the
                       previous cycle (both macros of its bank), or writes a
                       half-line of the second to fourth beat, from its queue or
                       at once; write enable with the writes alone
context store          read enable at a re-entry grant; write enable at an exit
                       that re-enters
result store           write enable at every exit, in all four macros under
                       mask; read enable when the done queue sends a slot's word
                       to the output buffer
state table of a step  read enable in the step's A cycle of a pass that still
                       parses, and in step 1's A cycle of an APB state-table
                       read; write enable in the cycle of a state-table write,
                       in every copy
=====================  =========================================================

While BIST owns the macros, each macro is enabled for the March's operations
alone, and a state-table macro not for those on words 32 to 63.

With ``scan_en`` 0 each clock gate is open in these cycles and in no other,
so its registers take a clock edge at the end of those cycles alone:

=================================  =============================================
registers                          gate open in the cycle in which
=================================  =============================================
beat register                      a beat is taken
first-beat copy                    the first beat taken in the previous cycle is
                                   copied into it
write queue entry                  a half-line is queued into it
rotator stage 1, realigned window  a pass is at G+2, at G+3
a step's B, C and output stages    a pass is in the step's A, B, C cycle
a step's parse registers           a pass that still parses is in the step's B
                                   cycle
window copies of steps 1 to 3      a pass that still parses is in the step's B
                                   or C cycle, or in the cycle after its C cycle
a step's transition bank           a pass that still parses is in the step's B
                                   cycle, or the core is in reset
a step's forwarded table word      a state-table write is made
step 1's table read return         an APB state-table read is in its B cycle
output head, skid and third place  a result is loaded into it
transition entry                   the entry is written, or the core is in reset
APB payload and answer (``clk``)   a request is taken or its answer is loaded,
                                   or the core is in reset
BIST engine                        BIST is selected or its March has not yet
                                   gone idle, or the core is in reset
a macro's clock pins               the macro is enabled (any of its enables
                                   after the BIST mux is 1)
=================================  =============================================

With ``scan_en`` 1 every gate runs.

A step's parse registers are ``entry_c``, ``length_byte_c``, ``ended_c``,
``end_near_c``, ``end_distance_c``, ``relative_c`` and ``outside_c``. Its
transition bank is the eight field copies (``field``) and the state hits
(``state_hit``) of its compare bank in the transition table. In step 1 the
parse registers and the first two window copies stay on the C and output
gates, since the still-parsing bits there are the valid bits.

Each macro's views put 1.345 pJ on every edge of each clock pin, whether
the macro is enabled or not, and 0.013 pJ on an enable. Each macro wrapper
therefore has a clock gate of its own (``u_gate``), enabled by the macro's
own enables after the BIST mux, with ``scan_en`` as its test enable, so the
clock runs only in the cycles of an access. A register file's ``wclk`` and
``rclk`` stay on one gated net, because its read-during-write model and the
macro's own timing take them as one clock. The flow hangs each macro's gate,
not the macro, on the register tree (see Clock tree).

An ended pass finds the parse registers, the state table's read data and the
transition bank as an earlier pass left them, or unknown after reset. Its
outcome is taken from its reason and ``pass_end`` alone, and its record is
loaded with ``record_valid`` 0, which the result store ignores.

BIST time
~~~~~~~~~

The March takes 10 operations per word on 64 words, 640 cycles plus a few of
pipeline, against the bound of 20,000 core cycles. Draining the traffic
before it takes at most one packet's passes (16 x 16 cycles).

Layout
------

Floorplan
~~~~~~~~~

Die, core, macro places, halos and hold strips are those of the 1.x layouts.
Every pin takes its place from the 1.2 layout (``flow/pin_places_1_2.tcl``,
generated from its final DEF), since the placer's own pin placement follows
the netlist, so the chip's floorplan takes either grade. The flow is timed at
833 ps, and the func, capture and bist constraints take the core period
from ``CORE_PERIOD``.

Clock tree
~~~~~~~~~~

The macros' clock pins come off before the tree is built. Each macro's clock
gate hangs on the register tree three levels above its nearest leaf, and the
gates are fed so that the macros' clocks stand as at 2.0. A header macro
comes at most 30 ps before the latest register, and no macro group is
clocked earlier than at 2.0. The tree's leaves aim at a slew a third above
the libraries' pace (``-load_ratio 0.8``), so each leaf drives more
registers. The tree keeps its 40 ps build target, and the port registers'
branches are built as at 2.0, within sign-off's port skew of 41.7 ps at
833 ps. The limits are 350 ps of insertion and 80 ps of skew, macro clock
pins counted, since the root is shared with the neighbours.

The tree is built on estimated wires. On one trial layout two header
write-queue subtrees, each a clock gate's long net to small buffers, came
out of routing 84 ps after the earliest clock pin (r22). The ECO stage on
the routed layout therefore gives BUFx12 to a leaf whose registers arrive
later than 72 ps after the earliest clock pin, 8 ps inside the skew limit,
and to the buffer that drives it. Hold is then repaired again in the
functional mode to 9 ps, only after a leaf was upsized. That second repair
buffers only the ends under its margin. By default the layout tool's routed
repair also pads ends that meet its margin narrowly, which took 1,204
buffers for one end under 9 ps on the 2.2 layout, and one buffer with the
padding off (r24). ``make eco-hold-forced`` runs it on the current layout
whatever the ECO did, in a folder of its own, and judges the result by the
cell counts and sign-off timing.

The routing stage's own repair keeps the default padding. It adds about
1,600 buffers where some two dozen ends miss its 5 ps margin, and that
padding is what sign-off reads as hold above the margin (+8.05 ps at FF).

Hold plan
~~~~~~~~~

A chain of hold cells is whole cells, and most ends need one, so the count
falls only where the need goes away:

- After the tree, each run of 32 neighbouring ``clk`` flops in a scan chain
  is regrouped by clock leaf (``flow/scan_order.tcl``), groups in order of
  falling clock arrival. A link within one leaf keeps the whole of its
  19 ps of hold slack, since the derate of a shared clock path cancels.
  Chain ends, the flops around the lockup latch and the ``pclk`` flops keep
  their places, and the chains stay ordered by place at the scale of a band.
- Hold repair on the tree uses the kit's delay cell HB4xp67 (37.8 ps at FF,
  72.3 ps at SS, the area of a BUFx4) and keeps the setup margin. The header
  macros' write data, the worst setup path, are padded with buffers in a
  second pass, as are the shift sessions, which cannot see the functional
  setup of what they pad, and the routed repair. Run record r19 gives the
  trial of the delay cells.
- The margins follow the gap between the flow's final report and sign-off.
  Sign-off read hold about 1 ps below the report, so the routed hold margin
  is 5 ps. The setup gap varied from 5 to 19 ps between layouts (r20), so
  the setup margins stay at 25 and 12 ps.

SLVT
~~~~

Timing repair may take SLVT cells wherever a path needs them, within 5,597
cells. After setup repair on the tree, slack beyond the margin goes back to
power, so cells leave SLVT and shrink. ``flow/slvt_leakage.py`` gives the
leakage of the SLVT cells over LVT.

Spare cells
-----------

Spare-cell clusters lie on a 27 um grid that starts 13.5 um from the die's
lower left corner. A grid point gets a cluster where a free site lies within
4 um of it, which leaves out the macros and their halos. The flow places the
33 clusters of release 1.1 after global placement, at 1.1's grid points and
with 1.1's contents and names. The three grid points by the macro pin faces
where 1.1 found no free site stay empty. Each cluster has 23 cells, 759 in
all:

========  =====  ====================================================
cell      count  use
========  =====  ====================================================
INVx2     3      inversion, small buffering
BUFx2     3      buffering, delay for hold
NAND2x1   3      two-input logic
NOR2x1    3      two-input logic
AOI21x1   2      and-or with inversion
OAI21x1   2      or-and with inversion
XOR2x1    2      parity, compare
AO22x1    2      two-input select (the library has no 2-to-1 mux)
SDFHx1    1      one register bit, scan type
TIELOx1   2      the ties of the cluster's inputs, 24 pins at most each
========  =====  ====================================================

Inputs are tied low, outputs are open, and the flop's clock is tied low, so
the spares draw only leakage. They count in power, IR drop and the SLVT
share, and they are in the hand-off netlist. The spare flops are off the
scan chains.

A metal-only change
~~~~~~~~~~~~~~~~~~~

A later change that fits the spares is made in vias V1 and up and in metal M2
to M7, the block's signal layers, with every cell in place. The cell layers,
M1 inside the cells and the M8 and M9 grid stay. At a 27 um grid no point of
the standard-cell area lies more than about 20 um from a cluster (half the
grid's diagonal), so a spare adds at most about 40 um of wire to a path. The
tie wire of each input that is used is cut, and the new connections are
routed like any net.

A spare flop that is used joins ``clk`` on the ungated leaf nearest to it,
never on a leaf behind a clock gate, since a gated leaf takes no edge in the
cycles in which the gate is closed. Its clock arrival is then that of the
leaf's registers. If it reads or drives a port, that leaf must be one whose
registers already lie in the port window. The flop stays off the chains
unless the change also rewires a chain gap to it.

RTL freeze
----------

The RTL was frozen at commit ``0ccebe4``, after the held first beats that
multi-beat traffic needed, and the reports of the first whole layout asked
for no further RTL change. Since freeze an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

The outline joins the limits at freeze as a goal on the die area, 33,700 to
33,850 um2. At 54% starting utilization the placed cell and macro area gave
33,775 um2 of die. The first layouts gave the 3:2 shape to the core and added
the margin around it, which left the die at 1.487 to 1 (150.714 um by
224.100 um). The die itself is now 3:2 at that area, 150.120 um by
225.180 um (33,804 um2), and the floorplan settings carry it as numbers.

``STEPS`` was set from the first synthesis (Area and outline) against the
plan's 52,000 cells. The held beats and deeper write queues
added about 5,800 cells later, so 3 would now lie nearer the plan. We keep 4,
since a step fewer would put a quarter fewer headers in each pass and raise
the re-entry rate that the throughput goal rests on.
