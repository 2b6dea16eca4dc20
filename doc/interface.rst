Tirano-PRS interface
====================

This note gives what is seen at the ports and registers of ``tirano_prs``,
enough to verify the block from. Behaviour inside the block is in the
specification.

Ports
-----

==============  =====  =====  =======  ==================================================
port            dir    width  clock    meaning
==============  =====  =====  =======  ==================================================
``clk``         in     1      ..       core clock, 943 ps
``rst_n``       in     1      async    core reset, active low
``in_valid``    in     1      clk      beat valid
``in_ready``    out    1      clk      beat taken when ``in_valid`` and ``in_ready`` are 1
``in_data``     in     512    clk      byte i of the beat in bits 8i+7:8i
``in_sop``      in     1      clk      first beat of a packet
``in_eop``      in     1      clk      last beat of the packet's first 256 bytes
``in_bytes``    in     7      clk      valid bytes of the beat, 1 to 64, read on
                                       the ``in_eop`` beat only
``in_tag``      in     16     clk      packet tag, read on the ``in_sop`` beat
``res_valid``   out    1      clk      result valid
``res_ready``   in     1      clk      result taken when ``res_valid`` and ``res_ready``
``res_data``    out    256    clk      parse result
``res_tag``     out    16     clk      the packet's ``in_tag``
``pclk``        in     1      ..       APB clock, 5 ns
``presetn``     in     1      async    APB reset, active low
``paddr``       in     12     pclk     byte address
``psel``        in     1      pclk
``penable``     in     1      pclk
``pwrite``      in     1      pclk
``pwdata``      in     32     pclk
``prdata``      out    32     pclk     valid when ``pready`` is 1 in a read
``pready``      out    1      pclk
``pslverr``     out    1      pclk     valid with ``pready``
``tck``         in     1      ..       TAP clock, 20 ns
``trst_n``      in     1      async    TAP reset, active low
``tms``         in     1      tck      sampled on the rising edge
``tdi``         in     1      tck      sampled on the rising edge
``tdo``         out    1      tck      changes on the falling edge
``scan_en``     in     1      clk      scan shift enable
``scan_in``     in     16     clk      chain inputs
``scan_out``    out    16     clk      chain outputs, 0 until the chains are stitched
==============  =====  =====  =======  ==================================================

The core's registers clear on edges of ``clk``, so ``clk`` must run while
``rst_n`` is low, for at least two rising edges. With ``clk`` stopped
through the reset, ``in_ready`` and ``res_valid`` would show uncleared
registers from the rise of ``rst_n`` until the first edge.

Ingress stream
--------------

- A packet is one or more beats, the first with ``in_sop``, the last with
  ``in_eop``. Every beat but the last carries 64 bytes. On the last beat
  ``in_bytes`` gives the count; 0 and values above 64 are read as 64.
- The upstream sends at most the first 256 bytes, so at most four beats.
  Beats past the fourth are taken and dropped, and their ``in_eop`` still ends
  the packet.
- ``in_sop`` is read only between packets. Inside a packet every beat is a
  continuation until ``in_eop``.
- Between packets a beat without ``in_sop`` is taken and dropped. This is how
  the ingress finds the next packet after a core reset.
- A sop beat that also has ``in_eop`` is a packet of ``in_bytes`` bytes.
- ``in_valid`` may fall without a transfer.
- Tags need not differ between packets in flight, since each result carries
  its own packet's ``in_tag``.

Result stream
-------------

- One result per packet, in any order, each with its packet's tag. The bench
  must match results by tag and must not expect arrival order.
- ``res_valid`` stays 1 and ``res_data`` and ``res_tag`` stay stable until the
  result is taken.
- Without contention a packet's result leaves within 20 cycles of the cycle in
  which its first beat was taken, plus 16 cycles for each further pass.

APB registers
-------------

APB3, 32-bit words. ``paddr[1:0]`` are ignored. An address that is not listed
ends with ``pslverr`` and reads 0.

===========  ===================  ======  ===========  ==========================================
address      name                 access  reset        meaning
===========  ===================  ======  ===========  ==========================================
0x000        ID                   RO      0x5052_5301  block identifier
0x004        CONTROL              RW      0x0000_0001  bit 0 STOP; write 0 to start the core
0x008        STATUS               RO      see below    core state, synchronized to ``pclk``
0x00C        EVENTS               RO      0x0000_0000  end reasons seen since the last read
0x100+8i     TRANS_LO[i]          RW      ..           transition entry i, bits 31:0
0x104+8i     TRANS_HI[i]          RW      ..           transition entry i, bits 47:32 in 15:0
                                                       (bits 31:16 read 0, ignored on a write)
0x200+8i     STATE_LO[i]          RW      ..           state entry i, bits 31:0
0x204+8i     STATE_HI[i]          RW      ..           state entry i, bits 45:32 in 13:0
                                                       (bits 31:14 read 0, ignored on a write)
===========  ===================  ======  ===========  ==========================================

STATUS:

===  ===============  ==============================================================
bit  name             meaning
===  ===============  ==============================================================
0    CORE_RESET       the core is in reset
1    STOPPED          the stop bit is set
2    IDLE             no slot is in use
3    BIST_DRAIN       BIST is selected, so new packets are refused
4    BIST_ACTIVE      the March owns the macros
===  ===============  ==============================================================

EVENTS, added in release 1.1 (bits 2:0) and release 1.2 (bit 3):

=====  ===============  ============================================================
bit    name             meaning
=====  ===============  ============================================================
0      MISS             a result with end reason 2 was taken
1      LAYER_LIMIT      a result with end reason 4 was taken
2      WINDOW_ERROR     a result with end reason 5 was taken
3      BACKPRESSURE     the ingress refused an offered beat for want of a slot, a
                        holding register or line room (release 1.2)
31:4   ..               read 0
=====  ===============  ============================================================

- ID and STATUS are served on the ``pclk`` side and never end with an error.
- CONTROL, EVENTS and the tables are served by the core. Each transfer waits
  for a handshake with ``clk`` (``pready`` low for about 3 to 8 ``pclk``
  cycles, longer for a state-table read under load). CONTROL and EVENTS are
  served while the core is stopped and during BIST.
- A write of a LO word stages it on the ``pclk`` side, one staging register
  per table, and ends at once. A write of a HI word sends the HI word with the
  staged LO word to entry i. So an entry is always written LO first, then HI.
- A read of either word reads the whole entry from the core and returns the
  addressed word. Reserved bits read 0 in the transition table; the state
  table's bits 45:42 read back as written.
- CONTROL reads the stop bit. Writing bit 0 as 1 sets it, as 0 clears it.
- EVENTS lets software learn whether any packet ended in error since its
  last read, without taking every result. A bit is set in the core cycle in
  which a result with its end reason is taken (``res_valid`` and
  ``res_ready`` both 1). ACCEPT and DATA_END set no bit.
- A read of EVENTS returns the bits and clears them in the core cycle in
  which the core takes the request. A result taken in any earlier cycle is
  returned by this read. One taken in that same cycle sets its bit for the
  next read.
- A write to EVENTS is ignored, as a write to STATUS is. It goes through the
  handshake like a CONTROL write and ends with ``pslverr`` 0 and ``prdata``
  0.
- BACKPRESSURE (bit 3) is set in a core cycle in which the ingress refuses
  an offered beat for want of a slot, a holding register or line room:
  ``in_valid`` is 1 and ``in_ready`` is 0, and ``in_ready`` was decided
  while the core was started (out of core reset, STOP 0) and BIST was not
  selected. ``in_ready`` is registered, so the state that counts is the one
  of the cycle before.
- ``in_ready`` rises one cycle after STOP is cleared. A refusal in that cycle
  sets nothing, and neither does a refusal while the core is stopped, in
  reset or with BIST selected.
- Between packets a first beat is also refused while both holding registers
  are full, which re-entries can cause near one pass a cycle because a
  pending re-entry is granted first. Such a refusal sets BACKPRESSURE.
- BACKPRESSURE is read and cleared like bits 0 to 2: a read returns it and
  clears it in the core cycle in which the core takes the request, and a
  refusal in that same cycle sets it again for the next read.
- A core reset clears the EVENTS bits. ``presetn`` alone does not.
- The transition table's ``valid`` bits are 0 after a core reset. The state
  table has no reset: its contents are undefined after power-up and zero
  after a completed BIST run, and must be loaded before traffic.

Errors (``pslverr`` with ``pready``):

==============================================================================  ===============================
case                                                                            outcome
==============================================================================  ===============================
unlisted address                                                                error, write ignored, read 0
CONTROL, EVENTS or a table whose setup phase is sampled while ``rst_n`` is low  error, no effect
state table while BIST owns the macros                                          error, write ignored, read 0
==============================================================================  ===============================

``pslverr`` is 0 whenever ``pready`` is 0, except while ``presetn`` is low and
in the first ``pclk`` cycle after its release.

Requests that meet
------------------

========================================================  ==================================================
case                                                      outcome
========================================================  ==================================================
ingress write and re-entry read on one header macro       the read goes first and the write waits in its
                                                          queue; a re-entry waits until its bytes are
                                                          written, so every pass sees its own bytes
APB state-table write while a step reads the same word    the step gets the new word
APB state-table read under full load                      takes one grant; never hangs the bus
APB table write against packets in flight                 order free: each step of a packet in flight sees
                                                          the old or the new entry, never a mix of the two
new packet meeting a re-entry grant                       the first beat is taken and held; its first pass is
                                                          granted in the next cycle without a re-entry, and
                                                          BACKPRESSURE is not set
results of packets with different depth                   leave out of arrival order, each with its tag
``res_ready`` low                                         results wait in the result store; when all 32
                                                          slots hold a packet, ``in_ready`` falls, and
                                                          each beat then refused sets BACKPRESSURE
state-table read or write while the core is stopped       served, without a grant
BIST selected under traffic                               new packets refused; open packet and re-entries
                                                          finish, with STOP set too; March starts when all
                                                          slots are free
state-table access while BIST owns the macros             ``pslverr``
EVENTS read and a result taken in the read's clear cycle  the read does not return the result's bit, which
                                                          stays set for the next read
EVENTS read and a refused beat in the read's clear cycle  the read does not return BACKPRESSURE, which
                                                          stays set for the next read
EVENTS read cut short by ``presetn``                      the core may already have cleared the bits,
                                                          BACKPRESSURE included, and then they are lost.
                                                          A read cut before the core took the request
                                                          leaves them for the next read
EVENTS bits set when a reset comes                        ``rst_n`` clears them, ``presetn`` alone keeps
                                                          them
beat waiting while STOP is cleared                        ``in_ready`` rises one cycle later; the refusal
                                                          in between sets no BACKPRESSURE
new packet refused while BIST is selected                 sets no BACKPRESSURE
access in the first ``clk`` cycle after ``rst_n`` rises   ``in_ready`` is 0; ingress and APB see the core
                                                          stopped until software clears STOP. A transfer to
                                                          CONTROL, EVENTS or a table whose setup phase is
                                                          sampled up to 2 ``clk`` and 2 ``pclk`` cycles
                                                          (12 ns at 943 ps) after the release may still end
                                                          with ``pslverr``. Up to 2 ``clk`` and 1 ``pclk``
                                                          cycles (7 ns) after the release it may be carried
                                                          out although it ends with ``pslverr``, even where
                                                          ``psel`` rose while ``rst_n`` was low. For one
                                                          whose setup phase was sampled before the release,
                                                          ``pready`` rises at the latest 34 ``clk`` and 3
                                                          ``pclk`` cycles (47 ns at 943 ps) after the
                                                          release, and the transfer completes on the next
                                                          ``pclk`` edge
APB access in the first ``pclk`` cycle after ``presetn``  served normally; the synchronizer holds
                                                          ``pready`` low for its two cycles first
TAP access in the first ``tck`` cycle after ``trst_n``    the TAP is in Test-Logic-Reset and moves by ``tms``
``rst_n`` alone in mid-traffic                            packets in flight are lost; no result of a packet
                                                          accepted before the reset leaves after it
``presetn`` alone in mid-traffic                          the core parses on; results are unchanged
``trst_n`` alone in mid-traffic                           parsing unchanged; a selected BIST is aborted and
                                                          leaves the core stopped if its March had started
========================================================  ==================================================
