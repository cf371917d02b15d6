.. ==========================================================================
.. interface.rst  Ports, stream formats and register map
.. ==========================================================================

=====================================
masirah_bpd Interface Specification
=====================================

1 Overview
==========

masirah_bpd decodes one syndrome window of one logical-qubit patch every 2,000
cycles of the core clock ``clk`` and returns the window's correction on the
correction stream. Eight instances are abutted in a row. Both streams enter
every instance on the west edge and leave it on the east edge two cycles later,
so each instance's east pins meet the west pins of its neighbour. Software
configures the decoder and loads its tables and memories over an AXI4-Lite
slave on the south edge, clocked by ``axi_clk``.

This document gives all that is visible at the ports and registers. The
arithmetic of the decoder and its memory layouts are given in the design plan
(sections 2 and 3), and the reference model follows both.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The following table lists the clock, reset and test ports. All are on the
south edge.

=============  =====  =====  ===================================================
Port           Dir    Width  Description
=============  =====  =====  ===================================================
``clk``        in     1      Core clock, 1.0 GHz
``rst_n``      in     1      Core reset, active low, asynchronous
``axi_clk``    in     1      AXI clock, 500 MHz, ``clk`` divided by two outside
``axi_rst_n``  in     1      AXI reset, active low, asynchronous
``scan_en``    in     1      Scan shift enable, 0 in functional mode
``test_mode``  in     1      Test mode, 0 in functional mode
``scan_in``    in     8      Scan chain inputs, chain 7 on ``axi_clk``
``scan_out``   out    8      Scan chain outputs, 0 in functional mode
=============  =====  =====  ===================================================

``axi_clk`` has a fixed phase to ``clk``: every rising edge of ``axi_clk``
coincides with a rising edge of ``clk``.

The 1.2 GHz grade (release 2.0, level ``masirah_bpd_1200mhz``) has the same
ports, pins and behaviour as release 1.2, and ID reads 0x4250_4403 as in 1.2.
Only its clocks are faster: ``clk`` runs at 1.2 GHz (833 ps), half a
2.4 GS/s DAC clock, and ``axi_clk`` at 600 MHz (1,666 ps), ``clk`` divided
by two outside, with the same fixed phase. Scan shift stays at 200 MHz on
both clock pins, and the time budgets outside the ports stay 350 ps for the
streams and 1.1 ns for AXI (*masirah_bpd Design Specification*, sections
9.2 and 13.2), since the neighbour's and the fabric's delays don't scale
with the clock. Counts in cycles, such as the window latency, are those of 1.2.

Release 1.3 (level ``masirah_bpd_1_3``), a lower-power implementation of
1.2 at 1.0 GHz, has 1.2's ports, pins, clocks, budgets and behaviour at
every port cycle for cycle, and ID reads 0x4250_4403 as in 1.2, so software
can't tell the two apart (*masirah_bpd Design Specification*, section 14).

2.2 Streams
-----------

The following table lists the stream ports. Inputs are on the west edge and
outputs on the east edge, at identical offsets and layers.

====================  =====  =====  ============================================
Port                  Dir    Width  Description
====================  =====  =====  ============================================
``west_syn_valid``    in     1      Syndrome beat valid
``west_syn_tag``      in     8      Syndrome beat tag
``west_syn_data``     in     72     Syndrome beat data
``east_syn_valid``    out    1      Syndrome beat valid, two cycles later
``east_syn_tag``      out    8      Syndrome beat tag, two cycles later
``east_syn_data``     out    72     Syndrome beat data, two cycles later
``west_cor_valid``    in     1      Correction beat valid
``west_cor_data``     in     40     Correction beat data
``east_cor_valid``    out    1      Correction beat valid
``east_cor_data``     out    40     Correction beat data
====================  =====  =====  ============================================

2.3 AXI4-Lite slave
-------------------

The slave has a 16-bit byte address and 32-bit data. ``AWPROT`` and ``ARPROT``
are not implemented.

===================  =====  =====  ==============================================
Port                 Dir    Width  Description
===================  =====  =====  ==============================================
``s_axi_awvalid``    in     1      Write address valid
``s_axi_awready``    out    1      Write address ready
``s_axi_awaddr``     in     16     Write byte address
``s_axi_wvalid``     in     1      Write data valid
``s_axi_wready``     out    1      Write data ready
``s_axi_wdata``      in     32     Write data
``s_axi_wstrb``      in     4      Write byte strobes
``s_axi_bvalid``     out    1      Write response valid
``s_axi_bready``     in     1      Write response ready
``s_axi_bresp``      out    2      Write response
``s_axi_arvalid``    in     1      Read address valid
``s_axi_arready``    out    1      Read address ready
``s_axi_araddr``     in     16     Read byte address
``s_axi_rvalid``     out    1      Read data valid
``s_axi_rready``     in     1      Read data ready
``s_axi_rdata``      out    32     Read data
``s_axi_rresp``      out    2      Read response
===================  =====  =====  ==============================================

3 Streams
=========

3.1 Pass-through
----------------

Every beat at the west pins is registered at the west edge and again at the
east edge, so it leaves the east pins exactly two cycles after it arrived, with
valid, tag and data unchanged. This holds for both streams, in every cycle,
whether the instance is enabled, disabled or in reset. The pass-through
registers are not reset. After power-up they hold unknown values until two
clock edges have passed.

3.2 Syndrome beat
-----------------

A window is eight beats of 72 bits. Detector ``72*b + x`` of the window is
bit ``x`` of beat ``b``. Detector ``96*i + r`` is check row ``r`` of layer
``i`` of the check graph. The tag has three fields, given in the following
table.

========  ==========  ===========================================
Bits      Field       Description
========  ==========  ===========================================
7:5       patch       Patch number, selects the instance
4:3       sequence    Window sequence number, modulo 4
2:0       beat        Beat number ``b`` within the window
========  ==========  ===========================================

Beats may arrive in any order and with any gaps. Beats of other patches may lie
between them.

3.3 Syndrome capture
--------------------

While CONTROL.ENABLE is 1, the instance copies every valid beat whose patch
field equals PATCH.NUMBER into a syndrome buffer. There are two buffers. One
is filled while the other is decoded. The rules are as follows, taken in
order for each captured beat:

1. If no buffer is free to fill (one is being decoded or waits and the other
   holds a complete window that waits), the beat is dropped and
   ERRORS.OVERRUN is set. A decoded buffer is freed in the cycle in which its
   correction beat is queued or dropped for a full queue, and a beat in the
   west register in that cycle is still dropped. If the queue is empty and
   the next slot is free, a beat at the west pins three cycles before that
   correction beat is at the east pins is dropped, and one two cycles before
   is captured.
2. If the filling buffer holds beats of another sequence number, those beats
   are discarded, ERRORS.INCOMPLETE is set, and the beat starts a new window.
3. If the filling buffer already holds a beat with the same beat number, the
   new beat replaces it and ERRORS.DUPLICATE is set.
4. Otherwise the beat is stored.

CONTROL.ENABLE and PATCH.NUMBER are sampled when the beat is in the west
register, one cycle after the pins. A beat of an already complete window
starts a new window, which is later discarded as incomplete.

A window is complete when all eight beat numbers have been stored. Complete
windows are decoded in the order in which they completed, each as soon as the
decoder is free and the posteriors are initialized (section 5.3). The buffer being decoded is never written.
Clearing ENABLE discards a partly filled or waiting window and sets no
ERRORS flag. A reset of ``rst_n`` empties both buffers.

3.4 Correction beat
-------------------

Each decoded window produces one correction beat. Its fields are given in the
following table.

========  ===============  =================================================
Bits      Field            Description
========  ===============  =================================================
2:0       patch            PATCH.NUMBER at the time of capture
4:3       sequence         Sequence number of the window
5         converged        1 if the reported decision satisfies the syndrome
8:6       iterations       Iterations run, 1 to 6
18:9      unsatisfied      Checks not satisfied by the reported decision
29:19     weight           Number of mechanisms in the reported decision
33:30     flips            Observable flips, bit ``o`` for observable ``o``
39:34     reserved         0
========  ===============  =================================================

The reported decision is the one defined in the design plan (section 2): with
CONTROL.EARLY_STOP set, the hard decision of the first iteration ``n`` whose
decision satisfies the syndrome, reported as ``n + 1`` iterations, and
otherwise the decision after iteration 5, reported as 6 iterations.

3.5 Correction insertion
------------------------

A finished correction beat enters a two-entry queue. The head of the queue
is loaded into the east correction register in a cycle in which no valid
correction beat is moving from the west register to the east register.
Passing beats therefore always win, and a local beat waits for a free slot.
If both entries are held when a window finishes, its beat is dropped and
ERRORS.QUEUE_FULL is set, even if the head leaves in that cycle. A local beat
spends at least one cycle in the queue. A reset of ``rst_n`` empties the queue.

The decode latency of a window is counted from the cycle in which its last
syndrome beat is at the west pins to the cycle in which its correction beat is
at the east pins. It is at most 1,600 cycles while windows arrive no more
often than one every 2,000 cycles and the correction stream has free slots.

4 AXI4-Lite slave
=================

4.1 Transfers
-------------

The slave accepts one access at a time. A write waits when both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high, and a read waits when
``s_axi_arvalid`` is high. ``s_axi_awvalid`` alone does not hold off a read.
When a write and a read are both waiting, the write is taken first. The ready
outputs are registered, so ``s_axi_awready`` and ``s_axi_wready`` (or
``s_axi_arready``) rise together at the ``axi_clk`` edge that first samples
the valid inputs high, and the handshake is made at the next edge, where they
fall. The response follows after the access has been carried out in the
``clk`` domain, and the next access is accepted after the response has been
taken. For a valid that waited while another access was open, the ready
outputs rise at the ``axi_clk`` edge after the one at which that response is
taken.

The responses are OKAY (0) and SLVERR (2). SLVERR is given, and a write has no
effect, in the following cases:

* ``s_axi_wstrb`` is not 4'b1111.
* The address is not word aligned or lies outside the map of section 4.2.
* A table or memory window is accessed while CONTROL.ENABLE is 1 or
  STATUS.BUSY is 1.
* A graph table entry is written with a shift of 96 or more.

The table and memory lock applies to reads and to writes of staged parts too.
A refused write leaves the staging register unchanged.

An access is in flight from its address handshake to the ``axi_clk`` edge at
which ``s_axi_bvalid`` or ``s_axi_rvalid`` is set. An access that ``rst_n`` cuts
off in that time answers SLVERR. Registers and the graph table are cleared by
the reset, but a memory write cut off so may already have landed, and a staged
part may already be held.

A read with SLVERR returns zero data. Writes to read-only registers and
reserved bits are ignored with OKAY, and reserved bits read as zero. An error
event in the same cycle as the write that clears its flag leaves the flag set.

4.2 Address map
---------------

Release 1.1 adds the register FAILURES at 0x0028 and reads its own ID, so
that software can tell the releases apart. In release 1.0 the address 0x0028
lies outside the map. Release 1.2 keeps the map of release 1.1; its FAILURES
saturates and clears when read (section 4.3), and its ID is the metal
revision 0x4250_4403. The addresses 0x002C to 0x003C lie outside the map in
every release, and the releases are equal in all else. The following table
gives the address map.

===============  ====================  ==========================================
Address          Name                  Description
===============  ====================  ==========================================
0x0000           ID                    Read-only, identifies the release
0x0004           CONTROL               Enable and early stop
0x0008           STATUS                Read-only decoder state
0x000C           PATCH                 Patch number of this instance
0x0010           DAMPING               Damping factor d(n) of each iteration
0x0014           STATE_FACTOR          State factor b(n) of each iteration
0x0018           ERRORS                Stream error flags, write 1 to clear
0x001C           WINDOWS               Read-only, windows decoded, modulo 2^16
0x0020           LAST_CORRECTION       Read-only, bits 31:0 of the last beat
0x0024           LAST_CORRECTION_HI    Read-only, bits 39:32 of the last beat
0x0028           FAILURES              Read-only, windows not converged, modulo
                                       2^16 in release 1.1; saturating and
                                       cleared by a read in release 1.2
0x1000–0x109C    GRAPH                 Graph table, 40 entries
0x2000–0x2FFC    POSTERIOR             Posterior and state memory
0x4000–0x4FFC    WEIGHT0               Weight and prior RAM 0
0x5000–0x5FFC    WEIGHT1               Weight and prior RAM 1
0x6000–0x6FFC    WEIGHT2               Weight and prior RAM 2
===============  ====================  ==========================================

4.3 Registers
-------------

All registers other than ID reset to zero with ``rst_n``, and ``axi_rst_n``
leaves them unchanged. The fields are given in the following table.

==================  ======  =====  ===============================================
Register            Bits    Type   Description
==================  ======  =====  ===============================================
ID                  31:0    RO     0x4250_4401 in release 1.0, 0x4250_4402 in
                                   release 1.1, 0x4250_4403 in releases 1.2,
                                   1.3 and 2.0
CONTROL             0       RW     ENABLE, 1 to capture and decode windows
CONTROL             1       RW     EARLY_STOP, 1 to stop at the first iteration
                                   whose decision satisfies the syndrome
STATUS              0       RO     BUSY, a complete window is being decoded or
                                   waits, or the posteriors are being
                                   initialized
STATUS              1       RO     INITIALIZED, the posteriors hold the priors
                                   for the next window
STATUS              2       RO     QUEUE, a correction beat waits for a slot
PATCH               2:0     RW     NUMBER, the patch field that is captured
DAMPING             17:0    RW     d(n) in bits 3n+2:3n, n = 0 to 5
STATE_FACTOR        17:0    RW     b(n) in bits 3n+2:3n, n = 0 to 5
ERRORS              0       W1C    INCOMPLETE, a partial window was discarded
ERRORS              1       W1C    DUPLICATE, a beat replaced a stored one
ERRORS              2       W1C    OVERRUN, a beat was dropped, no free buffer
ERRORS              3       W1C    QUEUE_FULL, a correction beat was dropped
WINDOWS             15:0    RO     COUNT, incremented as each beat is queued,
                                   not for a beat dropped for a full queue
LAST_CORRECTION     31:0    RO     Bits 31:0 of the last queued beat
LAST_CORRECTION_HI  7:0     RO     Bits 39:32 of the last queued beat
FAILURES            15:0    RO     COUNT, incremented in the cycle in which
                                   WINDOWS counts a queued beat whose CONVERGED
                                   bit (bit 5) is 0, release 1.1 only
FAILURES            15:0    RC     COUNT, release 1.2 only: counted as in
                                   release 1.1, held at 0xFFFF, and cleared by
                                   a read (see below)
==================  ======  =====  ===============================================

In release 1.2, FAILURES counts as in release 1.1 up to 0xFFFF and holds
there: a queued beat with CONVERGED 0 that finds COUNT at 0xFFFF leaves it at
0xFFFF. A read of FAILURES returns COUNT and leaves it at zero. The read takes
effect in the ``clk`` cycle in which it is carried out, the cycle that forms
its reply. A beat with CONVERGED 0 counted in that same cycle is the first of
the new count, so COUNT is then 1 and no beat is lost. ``rst_n`` clears
COUNT, and ``axi_rst_n`` leaves it unchanged. A read that ``axi_rst_n`` or
``rst_n`` cuts off before it is carried out in the ``clk`` domain leaves COUNT
as it is; one carried out before ``axi_rst_n`` drops its response has cleared
COUNT. WINDOWS is unchanged: it counts modulo 2^16, in the same cycle as
FAILURES, and neither counts a beat dropped for a full queue.

The controller polls FAILURES to flag a patch whose decoder fails too often.
A wrapped count would read as few failures after many, and a count that only
saturated would read 0xFFFF for good once it got there, since a window
arrives every 2 us. With the clear, COUNT is the number of unconverged
windows since the last read, and 0xFFFF means 65,535 or more.

A register write takes effect in the ``clk`` domain before its response is
given. Changing DAMPING, STATE_FACTOR or CONTROL.EARLY_STOP while a window is
being decoded gives a result for that window that uses the new value from one
cycle on, which can fall within an iteration. The order is free. PATCH must be
changed only while CONTROL.ENABLE is 0.

4.4 Graph table
---------------

Entry ``e`` (0 to 39) lies at 0x1000 + 4e. The entries are processed in
order, and a layer ends at an entry with LAST set. Entry 39 ends the last layer
whatever its LAST bit. Reserved bit 11 is written as 0. The fields are given in the following table.

========  ======  =================================================
Bits      Field   Description
========  ======  =================================================
3:0       COLUMN  Column block ``j``, 0 to 15
10:4      SHIFT   Circulant shift ``s``, 0 to 95
14:12     LAYER   Layer ``i`` of the check graph, 0 to 5
15        LAST    Last circulant of its layer
========  ======  =================================================

Circulant ``(i, j, s)`` joins check row ``r`` of layer ``i`` to mechanism
``(r + s) mod 96`` of column block ``j``. A layer must not name one column block
twice, and every LAYER value from 0 to 5 must appear in exactly one layer.
Other tables decode to an undefined result, but the decoder still finishes
every window.

4.5 Memory windows
------------------

The posterior and state memory holds 128 words of 256 bits. Word ``w`` lies at
0x2000 + 32w, and its 32-bit part ``p`` (bits 32p+31:32p) at 0x2000 + 32w + 4p.
Each weight and prior RAM holds 256 words of 128 bits. Word ``w`` of RAM ``k``
lies at 0x4000 + 0x1000k + 16w, and part ``p`` at offset 4p within it.

Writes to parts other than the highest (part 7 of a posterior word, part 3 of
a weight word) are held in a staging register. A write to the highest part
writes the whole word, with the other parts taken from the staging register.
The staging register is not reset and is shared by both windows, so software
writes all parts of a word in ascending order. Reads return the part from the
memory itself.

The memory contents are given in the design plan (section 3). Words 0 to 47 of
the posterior memory hold the posteriors P of the last window, 48 to 95 its
states S, and 96 to 119 the observable masks, which software loads. Weight
RAM ``n div 2`` holds the weights of iteration ``n`` at words ``120 (n mod 2)``
to ``120 (n mod 2) + 119`` and prior words 16k to 16k+15 at words 240 to 255.

5 Decoding and control
======================

5.1 Normal operation
--------------------

Software loads the graph table, the weight and prior RAMs and the observable
masks while CONTROL.ENABLE is 0, writes DAMPING, STATE_FACTOR and PATCH, and
then sets CONTROL.ENABLE. Windows are then captured and decoded, and each one
returns its correction beat.

5.2 Disable
-----------

Clearing CONTROL.ENABLE lets a window that is being decoded finish and queue
its correction beat, and starts no other. STATUS.BUSY falls once that beat is
queued. Software must wait for STATUS.BUSY to be 0 before it accesses a table
or memory window.

5.3 Posterior initialization
----------------------------

Posteriors start every window at four times the prior. The decoder writes all
48 posterior words from the prior words after each rising edge of
CONTROL.ENABLE, and after each window that finishes while CONTROL.ENABLE is 1,
once every posterior write of that window has landed. These writes take 48
cycles, and STATUS.BUSY is 1 while they run. STATUS.INITIALIZED is 1 from the
end of these writes until the next window starts. A window waits for them, so
a reload of the priors between runs always takes effect for the next window.

A window that finishes while CONTROL.ENABLE is 0 leaves its memories as they
are, so software can read them back. After a window that ran all six
iterations, with or without early stop, posterior words 0 to 47 hold P after
iteration 5, and words 48 to 95 hold the state S after iteration 4, since the
state of the last iteration is formed and reported but not written. After a
window that stopped early (fewer than six iterations reported), words 48 to 95
hold the state of the reported iteration, and the contents of words 0 to 47
are not specified.

6 Resets
========

Each reset pin may fall and rise at any time, independently of the clocks.
It is sampled by a two-flop synchronizer in its own clock domain, so the
synchronized reset is asserted at the second or third rising edge of that
clock after the pin falls, and the registers behind it are cleared at the
next edge. The release follows likewise after the pin rises. ``rst_n`` must
be held low for at least two periods of ``clk``, and ``axi_rst_n`` for at
least four periods of ``axi_clk``, while that clock runs, so a reset given
while the clocks are stopped must be held until they have started. The AXI
slave drops a pending BVALID or RVALID at the fourth ``axi_clk`` edge after
the pin falls at the latest, so a master that is reset by the same pin sees
no response once it has left its reset. With ``test_mode`` at 1 and ``scan_en``
at 0 the synchronizers are bypassed, so each reset pin acts directly and its
release is seen at the next edge of its clock. In test mode each reset pin is
held low across at least one rising edge of its own clock. All else then
works as in functional mode, except that ``scan_out`` is not specified. The
following table gives what each reset does when it is asserted alone.

================  ============================================================
Reset             Effect
================  ============================================================
``rst_n``         Clears the decoder, the registers, the syndrome buffers and
                  the correction queue. An AXI access in flight answers
                  SLVERR and is not carried out after the reset. Stream
                  beats keep passing from west to east.
``axi_rst_n``     Drops the AXI channel state. An access in flight gets no
                  response, and may or may not have taken effect. Decoding,
                  registers and memories are unchanged.
================  ============================================================

A reset of ``rst_n`` stops a window at once. Each state word (posterior
memory words 48 to 95) then holds its value from before the window or the
state ``S`` of one of the window's iterations, also after several pulses in
quick succession.

No port accepts a transfer while the logic behind it is in reset.
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low from the first
``axi_clk`` edge at which either synchronized reset is asserted. A valid that
waits through a reset is answered with ready in the first ``axi_clk`` cycle that
starts after both synchronized resets are released. The one exception is a
table or memory access that ``axi_rst_n`` cut off: it still finishes in the
``clk`` domain, and the next access is accepted once it has finished. No syndrome beat is captured while ``rst_n`` is asserted.
An access made in the first cycle after a reset ends is carried out normally.
