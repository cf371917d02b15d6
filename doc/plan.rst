.. ==========================================================================
.. plan.rst  Design specification of the decoder macro
.. ==========================================================================

==================================
masirah_bpd Design Specification
==================================

1 Design
========

masirah_bpd is a weighted layered min-sum belief-propagation decoder for the
syndrome windows of one logical-qubit patch. It is hardened as one flat ASAP7
macro of about 76,000 standard cells and ten SRAM macros, and the qubit
controller abuts eight instances in a row. The core clock ``clk`` runs
at 1.0 GHz. A window arrives for each patch every 2,000 cycles and is decoded
in at most 1,600.

The check graph of a window is a 6 by 16 array of 96x96 circulants, of which
40 are nonzero. Each block row is a layer of 96 checks (576 detectors in all),
each block column holds 96 error mechanisms (1,536 in all), and the graph has
3,840 edges. Decoding runs six iterations of a layered min-sum schedule. A
learned 4-bit weight per edge and per iteration takes the place of the fixed
message scale of 0.75 used in *4MORE LDPC and duo-binary turbo decoder
architectures* (section II-A.2), and a 3-bit damping factor per iteration
mixes each new message with the old one.

The layered schedule follows the optimized variable-node update of the same
paper (section II-A.3). A posterior is updated as soon as the checks of one
layer have been processed, within the iteration, and the paper reports that
this converges in fewer iterations than the two-phase schedule. The data path
follows the paper's LDPC architecture template (section III-A). Check nodes
are processed serially, one edge per cycle in each check-node unit, and
posteriors are exchanged between memory and check-node units by barrel
shifters, which suit every code built from permutation matrices. The
circulant shifts take the role of the paper's code vectors and are held in a
graph table in the controller.

The following table gives the figures from which the rest of this
specification is derived.

==============================  ================================================
Item                            Value
==============================  ================================================
Core clock ``clk``              1.0 ns in functional mode
AXI clock ``axi_clk``           2.0 ns, ``clk`` divided by two outside the macro
Scan shift                      5.0 ns on both clock pins
Lanes (parameter ``LANES``)     32
Slices per circulant            96 / ``LANES`` = 3
Iterations                      6, numbered 0 to 5
Window budget                   1,600 cycles, 1,373 in the workload bench
                                run (run 07)
Message, posterior, prior       6, 8 and 4 bits
Corners                         SS 0.63 V 100 C for setup and hold, FF for
                                hold, TT for power
Standard cells                  76,656 cells, 11,459 um2, from the first
                                synthesis (run 01)
SRAM macros                     7 ``fakeregfile_128x64``, 3 ``fakeram_256x128``
==============================  ================================================

``LANES`` can only take divisors of 96, so within the accepted range of 24 to
32 lanes only 24 and 32 qualify. At 24 lanes a circulant takes four slices, so
the messages need 160 words against the 128 of a message macro, and the
weights and priors need 1,024 words against the 768 of the three weight RAMs.
The memory set therefore fixes 32 lanes. The requirements give about 49,000
cells as an estimate and let trial synthesis set the lane count, so the
planned size is the count of the first synthesis at 32 lanes, 76,656 cells
(run 01), and the outline was derived from it (section 8.1). The locked
limits set the planned size at 98,000 cells, twice the estimate, and
sign-off's size check allows 1.5 times that setting. The design meets it
with 76,518 cells after synthesis in run 07.

2 Arithmetic
============

2.1 Number formats
------------------

Every quantity is an integer. Signed quantities are two's complement and
saturate symmetrically, so that the most negative code is never produced and a
magnitude fits one bit fewer. A positive posterior or state means "no error".
The formats are given in the following table.

===============  =====  ===============  =====================================
Quantity         Bits   Format           Range
===============  =====  ===============  =====================================
P (posterior)    8      signed           -127 to +127
Q (edge input)   8      signed           -127 to +127
R (message)      6      signed           -31 to +31
S (state)        8      signed           -127 to +127
min1, min2       7      unsigned         0 to 127
w (weight)       4      unsigned         0 to 15, a scale of w / 8
d(n), b(n)       3      unsigned         0 to 7, a mix of d / 8 or b / 8
Prior            4      unsigned         0 to 15
===============  =====  ===============  =====================================

2.2 Rounding and saturation
---------------------------

Every division by 8 rounds to nearest with ties away from zero::

    rnd(x / 8) = sign(x) * floor((|x| + 4) / 8)

``sat8`` limits a value to -127 to +127 and ``sat6`` to -31 to +31. Each
product is rounded first and saturated after. The model and the RTL agree bit
for bit on every value named in this section.

2.3 Layer update
----------------

For check ``c`` with syndrome bit ``s(c)``, iteration ``n`` and edge
``(c, v)``, the layer update is::

    Q     = sat8(P(v) - R_old(c, v))                R_old = 0 in iteration 0
    R_w   = sign * sat6(rnd(w(c, v, n) * m / 8))
    R_new = sat6(rnd(((8 - d(n)) * R_w + d(n) * R_old(c, v)) / 8))
    P(v)  = sat8(Q + R_new)

Here ``m`` is min2 for the edge that holds min1 and min1 for every other edge,
``sign`` is the product of the signs of the other edges' Q and of ``(-1)^s(c)``,
and ``w(c, v, n)`` is the edge's weight for iteration ``n``.

The weight product is saturated to 6 bits before damping. The product
``w * m`` reaches 1,905, so ``rnd(w * m / 8)`` reaches 238 and would otherwise
dominate the damped sum. The product ``w * m`` is never negative, and both the
rounding and the saturation are symmetric, so applying the sign before or
after them gives the same ``R_w``.

Because both terms of the damped sum lie within -31 to +31 and the two factors
add up to 8, ``R_new`` lies within that range as well, and its ``sat6`` never
changes a value. The same holds for ``sat8`` in the state update of section
2.5. Both are kept in the formulas to state the range of the stored value, and
the RTL may leave them out. The saturations of Q and P do act. With high
priors a positive P saturates in a column of degree 3 or more and a positive Q
in one of degree 4 or more. A negative P saturates only in a column of degree
5 or more, and a negative Q only in one of degree 6 or more.

2.4 Check-node fold
-------------------

A check-node unit folds one edge per cycle, in the order of the graph table.
It starts each check from min1 = min2 = 127, with no index and a sign parity
equal to ``s(c)``. For each edge it forms ``|Q|`` and:

* replaces min1 only if ``|Q|`` is strictly smaller, moving the old min1 to
  min2 and recording the edge as the index of min1,
* otherwise replaces min2 only if ``|Q|`` is strictly smaller than min2,
* adds the sign of Q into the parity, where Q = 0 counts as positive.

On a tie the earliest edge in table order keeps min1. The tie rule cannot
change an output, because on a tie min1 equals min2 and every edge receives
the same ``m``. What matters is that a magnitude equal to min1 still updates
min2. The output sign of an edge is negative when the parity, with the edge's
own sign taken out, is 1. A layer of one circulant gives its only edge ``m`` =
127. Starting the fold from the first edge instead of from 127 gives the same
outputs for every degree.

2.5 State and hard decision
---------------------------

Posteriors start every window at four times the prior, from 0 to 60. After
each iteration ``n`` the post-stage updates the state of every mechanism,
including those of a column block that no entry names::

    S = sat8(rnd(((8 - b(n)) * P + b(n) * S_old) / 8))       S_old = 0 before iteration 0

With ``S_old`` = 0, the first state is ``rnd((8 - b(0)) * P / 8)``, so
``b(0)`` scales it, and it can round a small negative P to 0. The hard
decision of iteration ``n`` is ``e(v)`` = 1 where S < 0. The
post-stage then rechecks the syndrome, ``H * e`` against ``s``, and forms the
four observables ``L * e`` from the observable masks.

2.6 Reported result
-------------------

With early stop enabled, the reported decision is that of the first iteration
``n`` whose ``H * e`` equals the syndrome, reported as ``n + 1`` iterations
run. Otherwise it is the decision after iteration 5, reported as 6
iterations. The correction beat carries the converged flag, the iterations
run, the number of unsatisfied checks, the number of mechanisms in the
decision and the four observable flips, in the fields of the *masirah_bpd
Interface Specification* (section 3.4).

3 Units and memories
====================

3.1 Units
---------

The RTL holds one module per file. The units are listed in the following
table, with their flop counts in the synthesized netlist of run 07.

=========================  ===============================================  ===========================  ======
Unit                       Function                                         Main storage                 Flops
=========================  ===============================================  ===========================  ======
``bpd_stream``             Edge registers of both streams, correction       Pass-through registers,      326
                           queue and insertion                              not reset
``bpd_syndrome_buffer``    Two 576-bit buffers, filled from this patch's    Two buffers                  1,168
                           beats
``bpd_lane`` (32)          Q, serial check-node fold, weight product,       Edge store of 16 x 14 bits   369
                           damping, posterior update                                                     each
``bpd_rotator`` (2)        32-lane 8-bit barrel rotator in two pipeline     Two stage registers          514
                           stages, one for reads and one for writes                                      each
``bpd_post_stage``         State update, decisions, recheck, observables,   576-bit recheck              2,553
                           counts, posterior write register                 accumulator, 9 e-words
``bpd_controller``         Graph table, schedule, addresses, scoreboard,    40 x 15-bit table, 48-bit    1,709
                           pipeline controls, window control                scoreboard
``bpd_axi_slave``          AXI4-Lite slave, registers, staging register     Channel state, 224-bit       450
                                                                            staging register
Wrappers                   ``bpd_regfile_128x64``, ``bpd_ram_256x128``,     Read data registers at the   836
                           ``bpd_clock_gate``, ``bpd_reset_sync``           SRAM pins, synchronizers
=========================  ===============================================  ===========================  ======

3.2 Memories
------------

The memories are built from the kit's fakeram macros, each behind its own
wrapper, as given in the following table. A message or posterior word is
spread over several regfiles, and regfile ``k`` of the memory holds bits
``64k+63:64k`` of the word.

=======================  ==================================  =====================  ==================
Memory                   Macros                              Word                   Ports
=======================  ==================================  =====================  ==================
Messages                 3 x ``fakeregfile_128x64``          192 bits, 120 used     1 read, 1 write
Posterior and state      4 x ``fakeregfile_128x64``          256 bits, 120 used     1 read, 1 write
Weights and priors       3 x ``fakeram_256x128``             128 bits, 256 used     1 shared, loaded
                                                                                    while idle
=======================  ==================================  =====================  ==================

The regfiles' write masks are tied high, since whole words are always
written. The weight and prior RAMs, the observable masks and the graph table
are loaded over AXI only while the decoder is disabled and idle.

3.3 Message memory
------------------

Message word ``a`` holds the 32 messages of slice ``a`` of the schedule, where
slice ``a`` = ``3 e + k`` is slice ``k`` of graph table entry ``e``. Lane ``t``
occupies bits ``6t+5:6t``. The word is not rotated, because a lane always
handles the same check rows of a circulant. The message memory is not visible
over AXI. It needs no clearing, because iteration 0 uses R_old = 0.

3.4 Posterior and state memory
------------------------------

Mechanism ``v`` of column block ``j`` is stored in posterior word
``3j + (v mod 3)``, element ``v div 3``, and element ``u`` occupies bits
``8u+7:8u``. The words are used as given in the following table.

===========  ==========================================================
Words        Contents
===========  ==========================================================
0 to 47      Posteriors P
48 to 95     States S, word ``48 + x`` for the mechanisms of P word ``x``
96 to 119    Observable masks, loaded by software
120 to 127   Unused, readable and writable over AXI
===========  ==========================================================

Mask word ``96 + m`` covers posterior words ``2m`` and ``2m + 1``. Bit
``128h + 4u + o`` is observable ``o`` of element ``u`` of posterior word
``2m + h``.

3.5 Weight and prior RAMs
-------------------------

Weight RAM ``n div 2`` holds the weights of iteration ``n`` at address
``120 (n mod 2) + a`` for slice ``a``, with the weight of lane ``t`` at bits
``4t+3:4t``. Prior word ``p`` (0 to 47) is stored in RAM ``p div 16`` at
address ``240 + (p mod 16)``, and bits ``4u+3:4u`` hold the prior of element
``u`` of posterior word ``p``. Every address of the three RAMs is used.

3.6 Slice and lane mapping
--------------------------

Check row ``r`` of a layer is processed in slice ``k = r mod 3`` by lane
``t = r div 3``. For circulant ``(i, j, s)`` the mechanism of check row ``r``
is ``v = (r + s) mod 96``. Since 96 and ``3t`` are multiples of 3, slice ``k``
finds every mechanism of its 32 rows in one posterior word::

    word    = 3j + ((k + s) mod 3)
    element = (t + q) mod 32,        q = (k + s) div 3

Each slice therefore reads exactly one posterior word, and the read rotator
turns it by ``q`` elements so that lane ``t`` receives element ``(t + q) mod
32``. The write rotator turns the results back by the same amount. A rotation
by ``q`` of 32 elements of 8 bits is a barrel rotator of five levels, split
into two pipeline stages, the first turning by steps of 16, 8 and 4 elements
and the second by 2 and 1. Where ``k + s`` reaches 96 or 97, ``q`` is 32, which
is a rotation by 0. The syndrome bits of slice
``k`` are bits ``96 i + 3t + k`` of the window, one per lane.

4 Layer schedule and pipeline
=============================

4.1 Schedule
------------

A window runs six iterations. Each iteration is a layer pass over the layers
of the graph table in table order, and the iterations follow each other
without a gap. A layer is the run of entries that ends at an entry with LAST
set, or at entry 39. The LAYER field of the layer's entries selects its
syndrome bits, and a LAYER value of 6 or 7, which the table rules forbid,
gives syndrome bits of 0. The state of each posterior word is formed from the
layer's last write of the word in the iteration (section 5.1), so no pass
over the posterior memory follows the layer passes.

Reads are made slice by slice, slice 0, 1 and 2 of each layer. A slice reads
one posterior word and one message word for each entry of the layer. Within
a slice the controller first reads the entries whose column block the next
layer names, then the others, each group in table order, and passes over an
entry whose word has a write pending while another entry is ready. The
reads that the next layer waits for are therefore made, and written, first.
A layer of degree ``d`` makes ``3d`` reads, and an iteration 120. All checks
of a layer read the posteriors as the previous layer left them. The order
within a slice changes no result, because a legal layer reads each word
once, each check's outputs depend only on the set of its edges (section
2.4), and a tie for min1 gives every edge the same magnitude.

The flags that the order needs, next layer and final for each entry and
named for each column block, are formed during initialization by one pass
over the table from entry 39 down. An entry is final where no later entry
names its column block, and the last layer has no next layer.

4.2 Read pipeline
-----------------

The controller decides one read per cycle. The posterior word and the message
word are read from their regfiles, registered at the SRAM pins, and the
posterior word is turned in the two read rotator stages. Each lane then forms
Q, stores Q and R_old in its edge store and folds ``|Q|``. In iteration 0 no
message is read and R_old is taken as 0. The steps are given in the following
table, in cycles after the read decision ``D`` (RTL).

==========  ==================================================================
Cycle       Step
==========  ==================================================================
D           Read decided (candidate, scoreboard and degree rule)
D + 1       Posterior address at the regfile pins, read at the end of the cycle
D + 2       Message address at the regfile pins
D + 3       Posterior data in the pin register, read rotator stage 1
D + 4       Read rotator stage 2, message data in its pin register
D + 5       Rotator output register, Q formed in the lane
D + 6       Fold of ``|Q|``, Q and R_old written to the edge store
D + 7       Fold result of the slice's last edge in the lane's hold register
==========  ==================================================================

4.3 Output pipeline
-------------------

After the decision of a slice's last read in cycle ``D``, the controller emits
one output pulse per edge, for edge ``i`` in cycle ``c = D + 1 + i``. The
weight address is issued in step with the pulses, not with the reads, so no
weight is stored in the lane. Each lane passes the edge through four output
stages, and the write rotator returns the results to the posterior write
pins. The steps are given in the following table (RTL).

==========  ==================================================================
Cycle       Step
==========  ==================================================================
c           Entry looked up, word, rotation and addresses formed
c + 3       Weight RAM address at the pins
c + 5       Weight in its pin register, RAM selected, lane weight register
c + 6       Stage 1, edge store read, ``m`` selected, ``w * m + 4``
c + 7       Stage 2, ``sat6`` of the weight product, ``(8 - d) |R_w|`` and
            ``d R_old``
c + 8       Stage 3, damped sum
c + 9       Stage 4, rounding of R_new, ``P = sat8(Q + R_new)``
c + 10      P and R_new registered, message write at the pins, write rotator
            stage 1
c + 11      Write rotator stage 2, scoreboard bit cleared at the end
c + 12      Posterior write at the pins, at the end of the cycle
==========  ==================================================================

A check's first posterior write must land at most 14 cycles after its last
read, SRAM accesses included, because consecutive layers share columns and
every cycle of this latency can reappear as a scoreboard stall. As built, the
last read of a check is made at the end of ``D + 1`` and its first posterior
write at the end of ``D + 13``, 12 cycles later. A read of the same word can
be decided in the cycle of the write and reads one cycle later.

The edges of a slice pulse in read order. The controller keeps the entry of
each read of a slice in one of two lists of 16, which alternate from slice
to slice, and the output sequencer walks that list. A legal layer has at
most 16 circulants. A table that names a column block twice in a layer can
make a longer slice, whose reads from the 17th on are kept as a set of 40
entry bits beside the list and pulse after the first 16 in entry order.
Every read of such a slice is then pulsed and its word written, so the
window finishes with an undefined result, as the *masirah_bpd Interface
Specification*, section 4.4, requires. Each lane finds the edge
that holds min1 with a 4-bit count, loaded with the index of min1 when the
fold result is held and stepped by each output of the slice, so no index is
broadcast to the lanes' multipliers although the outputs can have gaps
(section 5.1).

4.4 Edge store
--------------

Each lane keeps 16 entries of Q and R_old (14 bits each), enough for a layer
that names all 16 column blocks. Entries are written in a circular order, one
per read, and read in the same order, one per output pulse. Because the
outputs of a slice can have gaps, a read other than the last of its slice
waits while the edges of the previous slice not yet pulsed and the reads of
its own slice fill all 16 entries. A layer of degree 16 therefore runs
without a stall of the edge store once the previous slice has pulsed.

4.5 Scoreboard and stalls
-------------------------

The controller holds one scoreboard bit for each of the 48 posterior words. A
layer read sets the bit of its word when it is decided, and the write of the
same word clears it at the end of ``c + 11``. Within a layer every word is
read once, since a layer names each column block at most once, so the
scoreboard only stalls reads across layer boundaries. The bits of each
entry's column block are registered from the scoreboard's next value, and
the read choice of section 4.1 looks one read ahead of the decision, so a
read of a word can be decided two cycles after the write of the word. The
stall rules are:

* a layer read is chosen only while its word has no write pending, except a
  word whose column block the same slice has already read, which only a
  table that names a column twice in a layer does, and which must still
  finish,
* the last read of a slice is decided only when every output pulse of the
  previous slice has been made, or the last one is made in the same cycle,
  so the outputs of consecutive slices follow each other without overlap,
* the edge store rule of section 4.4,
* no layer read is decided in a cycle that a state read has booked (section
  5.1).

The second rule costs ``d - d'`` cycles where a slice of degree ``d`` is
followed by one of degree ``d' < d``, which happens only where the degree
falls at a layer boundary, and more where the outputs of the previous slice
have gaps.

5 Post-stage and early stop
===========================

5.1 State update
----------------

For each element the post-stage forms ``S = rnd(((8 - b) P + b S_old) / 8)``
in three registered stages, as ``8 P + b (S_old - P)``, then the rounding,
with the factor ``b`` of the iteration. ``S_old`` is 0 in iteration 0. The
state is written to word ``48 + x`` in iterations 0 to 4, and its sign bits
form the e-word of the posterior word. A pulse that forms a state is called
a state pulse, and the following table gives the kinds and the cycles, after
the pulse in cycle ``c``, in which they read.

=====================  ========================================  ====================================
State pulse            Words                                     Reads
=====================  ========================================  ====================================
Layer pulse of a       The words of final entries                S in ``c + 9`` (iterations 1 to
final entry                                                      5), P is the write data at the
                                                                 write pins in ``c + 12``
Virtual, column not    The words of column blocks that no        S in ``c + 9`` (iterations 1 to 5),
named                  layer names                               4 x prior from the prior RAM in
                                                                 ``c + 10``
Virtual, deferred      A final entry's word whose pulse came     S in ``c + 8`` (iterations 1 to 5)
                       before the recheck of the previous        and P in ``c + 9``
                       iteration settled
Virtual, closing       Every word, in the closing pass           S in ``c + 9``, taken as P with
                                                                 ``b`` = 0 and ``S_old`` = 0
=====================  ========================================  ====================================

Every read reaches the post-stage in ``c + 12``, or ``c + 11`` for an S read
that is held a cycle, and the state is written at the end of ``c + 15``.
The reads are booked: no layer read is decided in a booked cycle. The output
sequencer leaves out the layer pulse in ``c + 3`` after a state pulse that
writes, so that the write port is free in ``c + 15``, and the layer pulse in
``c + 7`` after a virtual pulse of a column not named, whose prior read
takes that pulse's weight read. A virtual pulse takes a cycle in which no
layer pulse is made, and a deferred one does not follow a state pulse, so
that its S read does not meet that pulse's. Each pulse carries its
iteration to the post-stage.

The words of a column block that no layer names keep their priors as P for
the whole window, since initialization writes every P as 4 x prior and no
layer writes them. Their states still change in every iteration. A deferred
word waits for the layer write of its P. An iteration ends, and the next
one's reads start, when its reads are decided, its virtual pulses are made,
and no layer pulse of it can still be deferred.

5.2 Recheck, observables and counts
-----------------------------------

The e-words of all 48 words are kept in a decision store of 1,536 bits. Once
the three e-words of a column block are in, its circulants are queued for
the recheck, one per cycle. For each circulant the three e-words of the
column are turned as the read rotator would turn them for the three slices,
and added modulo 2 into a 576-bit accumulator at detectors ``96 i + 3t + k``
of the circulant's layer. The correction weight is the sum of the counts of
ones of the iteration's e-words. When 48 e-words of an iteration are in and
the queue is empty, the recheck settles 9 cycles later, and the accumulator,
the counts and the store's column counts are cleared for the next iteration.
No state of an iteration is formed before the recheck of the iteration
before it has settled.

After iteration 5, once its 48 e-words are in, the 24 mask words are read,
and each is ANDed with the e-words of its two posterior words into the four
observable parities. The accumulator is then compared with the syndrome one
layer of 96 checks per cycle, to count the unsatisfied checks, and the
correction beat follows.

5.3 Early stop and closing pass
-------------------------------

When the recheck of iteration ``n`` (0 to 4) settles, its decision satisfies
the syndrome and early stop is enabled, the window stops. Reads stop at once,
slices whose last read was decided still finish their outputs and P writes,
and a partial slice never writes. No state of iteration ``n + 1`` has been
formed, so the state memory holds the states of iteration ``n``. The closing
pass makes a virtual pulse for each of the 48 words, which reads S and forms
its e-word unchanged, then reads the masks, and the window reports ``n + 1``
iterations. The scoreboard is cleared as a whole once every write has
landed, at the end of the window.

If iteration 5 is the first whose decision satisfies the syndrome, the window
runs to its end and reports six iterations, and the state memory holds the
state of iteration 4, as without early stop. The reference model follows the
same rules, so both report the same decision.

6 Window control and cycle budget
=================================

6.1 Window start and initialization
-----------------------------------

A window starts when a complete window waits in the syndrome buffer, the
decoder is idle and the posteriors are initialized. Initialization reads the
48 prior words and writes each one three cycles later, through the posterior
write register, as 4 x prior. It is requested by every rising edge of
CONTROL.ENABLE and by the end of every window while CONTROL.ENABLE is 1. It
runs only when no window is in flight and every write has landed, so no
posterior write of the previous window, early stop included, can land on an
initialized word. STATUS.INITIALIZED is set at the end of the writes and
cleared when a window or another initialization starts, and a window starts
only while it is set and no initialization is requested.

With windows spaced at 2,000 cycles, initialization runs while the next
window's beats arrive and is not on the window's path, as long as the decode
time plus initialization stays under the spacing.

6.2 Disable and memory access
-----------------------------

Clearing CONTROL.ENABLE lets a window in flight finish and queue its
correction beat, and starts no other. STATUS.BUSY is 1 while a complete window
is being decoded or waits, or while initialization is requested or runs. Table
and memory accesses are answered with SLVERR while CONTROL.ENABLE or
STATUS.BUSY is 1, so loads never meet a decode. A legal access is served by
the controller in its idle phase, through the same SRAM ports as the decoder.
A graph entry is stored as LAST, LAYER, COLUMN, ``s div 3`` and ``s mod 3``,
and rebuilt on a read, with bit 11 read as 0. The *masirah_bpd Interface
Specification* (sections 4.1, 5.2 and 5.3) gives the behaviour at the
registers.

6.3 Cycle budget
----------------

A window's latency is the number of cycles of its layer passes and its final
tail, plus 21 cycles of capture, window start, counting, queue and stream
registers. It was measured in simulations of the RTL from the last syndrome
beat at the west pins to the correction beat at the east pins, each window
starting on an idle, initialized decoder with no passing correction beats.
The base table takes 1,082 cycles, the stall table 1,082, the degree-16 table
1,152 and the saturation table 1,088. The ``degree16``, ``saturation`` and
``stall`` bench runs hold the first window of their table to these
latencies, and the ``latency_tables`` run holds nine further tables to 1,600
cycles (section 16.1). Window cycles scale inversely with the lane count.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The macro has two clocks, ``clk`` and ``axi_clk``, and the constraints use
these names in every mode. ``axi_clk`` is ``clk`` divided by two outside the
macro, with every rising edge of ``axi_clk`` on a rising edge of ``clk``. The
two clocks are timed as synchronous, so every path between them has one
``clk`` period. Configuration, tables and status live in the ``clk`` domain.
The ``axi_clk`` domain holds only the AXI channel state.

7.2 AXI crossing
----------------

The slave passes each access to the ``clk`` domain by a request toggle and
answers it when an acknowledge toggle returns. Both toggles are plain
synchronous paths between the two clocks, with no synchronizer. The AXI
reset clears the request toggle, and the ``clk`` domain clears the
acknowledge at the same edges, since it reads that reset only through
``channel_live``, a register of the AXI domain. ``rst_n`` leaves the request
toggle as it is. The ``clk`` domain then closes an open access by copying
the request into the acknowledge, and replies SLVERR with zero data. The AXI
side answers an access accepted at an edge that samples ``rst_n`` low itself,
and does not toggle for it. A reset of one domain, of any length, therefore
never replays an access. The slave holds AWREADY, WREADY and ARREADY low while
it samples either reset, and answers SLVERR to an access that ``rst_n`` cuts
off.

Ready is registered, so the slave raises it one cycle after it sees the
valids, and a transfer takes place only at an edge where the valids are
still high. Until the synchronized ``axi_rst_n`` reaches the slave, two or
three edges after the pin falls, a master that the same pin resets has
already dropped its valids, so no access is taken from it. A response pending
then is cleared at the edge after the synchronized reset is asserted, which
is why ``axi_rst_n`` must be held low for four periods of ``axi_clk``
(*masirah_bpd Interface Specification*, section 6).

7.3 Resets
----------

Each reset pin may change at any time and is sampled by a two-flop
synchronizer of plain registers in its own domain, on its fall as on its
rise. Each synchronized reset therefore changes only at an edge of its own
clock, and the other domain reads it as a timed synchronous path
(``core_reset_n`` at the AXI registers) or through a register of its own
domain (``channel_live``, section 7.2). All other flops use the synchronized reset
synchronously, because ASAP7 has no scan flop with an asynchronous reset, and
data path flops that need no reset get none. A reset of ``rst_n`` alone clears
the decoder, configuration, syndrome capture and correction queue. A reset of
``axi_rst_n`` alone drops the channel state and leaves decoding and
configuration as they are. The stream pass-through registers are never reset,
so the row keeps passing other patches' beats while one instance is in reset,
and they refill from the west pins within two cycles. In ``test_mode`` each
synchronizer passes its reset pin directly, so scan controls the reset and a
release is seen at the next clock edge. The bypass takes the pin through one
gate, ``test_mode`` AND the pin, on a net that synthesis keeps
(``test_reset_n``), so that with ``test_mode`` at 0 the pin reaches only the
first stage in the netlist as in the RTL. A reset of ``rst_n`` stops a window at
once, and each state word then holds its value from before the window or the
state of one of the window's iterations.

7.4 Modes
---------

The two modes are ``func`` and ``shift``. In ``shift`` both clock pins run at
200 MHz, ``scan_en`` and ``test_mode`` are 1, and every clock gate is held
open by its test enable.

7.5 Clock gating
----------------

Clock gates (``ICGx2_ASAP7_75t_SL``) sit near the root of each large branch,
as given in the following table.

====================  ==============================  ================================================
Gate                  Branch                          Open while
====================  ==============================  ================================================
``u_datapath_gate``   Lanes, rotators, post-stage,    A window is in flight, an AXI table or memory
                      SRAM clocks, SRAM registers     access or initialization is pending, or a
                                                      synchronized reset is asserted
``u_control_gate``    Controller: schedule,           The controller is out of its idle phase, a
                      scoreboard, window and          memory access or initialization is pending, a
                      iteration control               window starts, or ``clk``'s reset is asserted
``u_table_gate``      Graph table (about 600 flops)   An entry is written, or reset is asserted
``u_register_gate``   AXI slave registers in the      An access is open, a memory access ends, a
                      ``clk`` domain                  result is queued, or reset is asserted
``u_buffer_gate_0``,  One syndrome buffer each        The buffer captures a beat or is cleared
``u_buffer_gate_1``
``u_staging_gate``    AXI staging register            A staging write is accepted
====================  ==============================  ================================================

Every gate is open while its domain's synchronized reset is asserted, so
that the synchronous reset reaches every flop behind it, and ``scan_en``
opens all of them through their test enable, so that the chains shift
through gated flops and capture runs the enables. ``test_mode`` takes the
resets past their synchronizers and opens no gate. The datapath gate stays open during loads so that writes
land, and is closed between windows. Only the stream registers and queue and
the reset synchronizers stay on the free clock of ``clk``.

Idle standard-cell power, with the row still passing other patches' beats,
must stay at or under 15% of full load. The idle-power check of run 04, on a
routed layout of run 03 at TT with the activity of the workload run, measured
17.6% with only the datapath, buffer and staging gates, and 3.05 mW of the
5.35 mW idle power lay in registers that held still on the free clock. The
controller, graph-table and register gates stop 1,831 more flops between
windows, and the same check on the layout of run 07 measured 2.427 mW idle
against 28.768 mW at full load, 8.4%.

7.6 Scan
--------

The macro has eight scan chains, with ports ``scan_in[7:0]`` and
``scan_out[7:0]``, shifted at 200 MHz. Each chain holds flops of one clock
only, so no lockup latch is needed. Chains 0 to 6 hold the ``clk`` flops and
chain 7 the ``axi_clk`` flops. In run 07 chains 0 to 5 held 2,827 flops
each, chain 6 held 2,823 and chain 7 held 89, so all 19,874 flops are
chained. The flops are swapped for scan flops after the
floorplan, and the chains are stitched by location after a first global
placement. The kit's scan flop has an inverted
output only, so a pattern inverts at every stage of a chain, and the scan
shift simulation expects that. No chain ends on the first stage of a
synchronizer. Each ``scan_out`` is 0 in functional mode, as the *masirah_bpd
Interface Specification* (section 2.1) states, so the last flop of a chain
reaches its pin through a gate that ``test_mode`` opens.

8 Floorplan
===========

8.1 Outline and area
--------------------

The core is a rectangle 1.4 times as tall as it is wide. Its area is set from
the first synthesis, so that standard cells and macros fill 52% of the core,
with every flop counted at the area of its scan flop. The outline adds a
margin of 2.16 um (eight rows) on every side, which holds the supply ring of
section 8.6. The sizes are derived in the following table, from the macro
sizes of the kit's LEF views and the first synthesis (run 01).

==========================================  ===========================================
Item                                        Value
==========================================  ===========================================
``fakeregfile_128x64``                      8.36 x 33.6 um = 280.9 um2
``fakeram_256x128``                         16.72 x 84.0 um = 1,404.5 um2
Macros, 7 + 3                               1,966.3 + 4,213.4 = 6,179.7 um2
Standard cells (run 01)                     76,656 cells, 19,558 flops, 11,459.3 um2
Standard cells with scan flops              13,010.3 um2
Core at 52%                                 (13,010.3 + 6,179.7) / 0.52 = 36,904 um2
Core width, ``sqrt(36,904 / 1.4)``          162.32 um, 3,006 sites of 0.054 um
Core height                                 227.07 um, 841 rows of 0.27 um
Outline                                     166.64 x 231.39 um
Area left for standard cells                30,680 um2, 42% filled
==========================================  ===========================================

The first synthesis gave 1.56 times the requirements' estimate of 49,000
cells and 2.3 times the registers first estimated (about 8,600), mostly in
the lanes (224 flops of each form the edge store), the post-stage and the
controller. About 13,000 of the cells are AO32 multiplexers that hold the
value of a register with an enable, most of them in the edge stores, which
clock gates inferred in synthesis would remove. Its count is the planned size
(section 1), and the outline was derived from it and stays frozen at it. The
synthesis of run 07 gave 76,518 cells and 19,878 flops, within 0.2% of it,
and passed sign-off's size check. The outline itself is 1.39 times as tall
as it is wide, since the margin is the same on all sides.

8.2 Macro placement
-------------------

No macro is turned by 90 degrees, because the FinFET gate direction is fixed.
All pins of both macro types are on their west edge, on M4, so R0 places the
pins west and MY places them east. Every macro's pin edge faces open core
area. The floorplan script places the macros by rule from the core edges, and
the resulting lower-left corners in outline coordinates are given in the
following table (run 07).

=====================  =================  ===========  ================  ===================
Macro                  Instance           Orientation  Lower left (um)   Pins face
=====================  =================  ===========  ================  ===================
Weight RAM 0           ``u_weight_0``     MY           (2.16, 145.20)    East, channel A
Weight RAM 1           ``u_weight_1``     R0           (38.88, 145.20)   West, channel A
Message regfile 0      ``u_message_0``    MY           (91.04, 195.60)   East, channel B
Message regfile 1      ``u_message_1``    R0           (119.40, 195.60)  West, channel B
Message regfile 2      ``u_message_2``    R0           (119.40, 162.00)  West, channel B
Weight RAM 2           ``u_weight_2``     R0           (147.76, 145.20)  West, channel C
Posterior regfile 0    ``u_posterior_0``  MY           (2.16, 111.60)    East, middle band
Posterior regfile 1    ``u_posterior_1``  MY           (2.16, 78.00)     East, middle band
Posterior regfile 2    ``u_posterior_2``  R0           (156.12, 111.60)  West, middle band
Posterior regfile 3    ``u_posterior_3``  R0           (156.12, 78.00)   West, middle band
=====================  =================  ===========  ================  ===================

The weight RAMs and message regfiles form a north band 84 um tall against the
north core edge. The outer RAMs sit flush with the side core edges. Between
neighbours there is a channel of 20 um wherever pins face each other, and none
otherwise. The width left over in the band, 35.4 um, goes to the gap between
the pinless backs of weight RAM 1 and message regfile 0, where it opens core
area beside the band. The posterior regfiles form two columns of 67.2 um on
the west and east core edges below the north band, so the middle band between
them is 145.6 um wide and 67.2 um tall (9,785 um2). Each posterior column holds
half of every posterior word, elements 0 to 15 on the west and 16 to 31 on the
east.

8.3 Channels
------------

Macro channels are either abutted or at least 14 um wide, because rows
narrower than 14 um beside a macro get no tap cell. The three pin channels of
the north band carry the macros' signals south to the data path, and their
width is derived in the following table. The vertical capacity is the sum of
the M3, M5 and M7 tracks (pitches 36, 48 and 64 nm), 64.2 tracks per um, of
which half is taken as usable for these signals (estimate).

=========  =========================  ===============  =============  =========
Channel    Pins into it               Signals          Width needed   Width
=========  =========================  ===============  =============  =========
A          Weight RAMs 0 and 1        2 x 267 = 534    16.6 um        20.0 um
B          Message regfiles 0 to 2    3 x 146 = 438    13.6 um        20.0 um
C          Weight RAM 2               267              8.3 um         20.0 um
=========  =========================  ===============  =============  =========

A regfile has 146 signal pins once its 64 mask pins are tied, and a weight RAM
267. Channel C needs only 8.3 um for its signals and takes 20 um for its taps
and hold buffers. Soft placement blockages cover the three channels, so the
placer keeps them clear for the routing at the macro pins and for the hold
buffers of section 8.8.

8.4 Standard-cell regions
-------------------------

The read and write rotators sit at the center of the middle band, and the 32
lanes fill the rest of it. The flops of the lanes, rotators and post-stage
alone (15,389 in the synthesis of run 07, 5,609 um2 as ``SDFHx1`` scan flops
of 0.3645 um2) take over half of the 9,785 um2 of the middle band, so the
data path also extends into the gap of the north band and down into the south
band. The post-stage works
element by element and is placed beside the posterior columns.

The controller, the syndrome buffers, the AXI slave and the reset
synchronizers are fenced in a control strip along the south edge, between the
two stream fences, at least 15 um tall and taller if their cells would fill it
beyond 70%. In run 07 the strip held 3,337 cells of 973 um2 in its 2,212 um2,
and the tightest spot of the placed design, at 107% of what detailed routing
can fill, lay next to it, with 19.1% of the M2 to M7 capacity used over the
die and no overflow left after global routing. The stream registers are
fenced in regions 8 um wide at the west and east edges, beside their pins,
and the pass-through runs between them along the south band. Tap cells are placed every 25 um, within the 30 um that the kit allows.

8.5 Pins
--------

Pins are placed on routing tracks, with the pitches and edge lengths given in
the following table (run 07).

======================  =====  ======  ==========  ===========  =====================
Pins                    Count  Layer   Pitch       Span         Edge used
======================  =====  ======  ==========  ===========  =====================
``west_syn_*``          81     M4      0.384 um    30.7 um      40% of the 75.8 um
                                                                south band
``west_cor_*``          41     M6      0.512 um    20.5 um      27% of the band
``east_syn_*``          81     M4      0.384 um    30.7 um      as ``west_syn_*``
``east_cor_*``          41     M6      0.512 um    20.5 um      as ``west_cor_*``
South                   136    M5, M7  0.768 um    103.7 um     64% of 162.3 um
North                   0
======================  =====  ======  ==========  ===========  =====================

The stream pins are centered in the south band, below the posterior columns,
from 24.7 to 55.5 um, at identical offsets and layers on the west and east
edges, so each instance's east pins meet its neighbour's west pins. Pin
``west_X[b]`` and pin ``east_X[b]`` have the same offset and layer. The pitch is
eight tracks of the pin's layer, which leaves room to reach each pin on its
own track.

The south edge holds 114 AXI pins, four clock and reset pins and 18 test pins.
Inputs are on M5 and outputs on M7. The clock and reset pins sit at the center
of the edge, on M7 (``clk`` at 82.19 um), so that the farthest clock sinks are
equally far on both sides. The test inputs and the write channels lie to the
west of them, and the read channels and the test outputs to the east.

8.6 Power grid and static IR drop
---------------------------------

Signals use M1 to M7, and M8 and M9 carry the supplies only. The power grid
is given in the following table.

===============  =========  ===============================  ================================
Layer            Width      Placement                        Connection
===============  =========  ===============================  ================================
M1, M2 rails     0.018 um   Every row boundary               Cell supply pins
M9 straps        0.8 um     VDD and VSS alternating 2.7 um   Stacks of two cut columns to
                            apart, each net every 5.4 um     every same-net rail and macro
                                                             M4 supply pin below
M8 straps        0.144 um   Centred between two rails,       Stacks to M9 only
                            nets alternating every 5.4 um,
                            edge to edge across the macros
M8 and M9 ring   0.4 um     In the outline margin, M8        Stacks between M8 and M9
                            sides extended to both side
                            edges
===============  =========  ===============================  ================================

The M9 straps are the block's supply pins. An M8 strap that lay over a rail
would block the stacks from M9 to that rail, so each M8 strap lies between
two rails, clear of the stacks' pads, and connects to M9 only. The M8 straps
and the M8 sides of the ring run out to both side edges at the same offsets,
so that the straps of abutted instances join. Over each macro the M8 lines
are continued by the macro's own grid, so each one is a single strap from
edge to edge.

Every macro must be crossed by at least one M9 strap of each net. A regfile is
8.36 um wide, more than the 5.4 um between two straps of one net, so both nets
cross every macro.

The static drop is held to 2% of the supply on each rail, measured from the M9
pins. The chip's own grid up to those pins adds its drop to the macro's, so
the macro grid is designed for at most half of that, 1% or 7 mV at 0.7 V
(TT), and the other half is left to the chip. The shares that follow from
the measured drop are given in the *masirah_bpd Integration Notes*
(section 7). The drop is estimated in the following table.

=============================================  =========================================
Item                                           Value
=============================================  =========================================
Macro power (specification's figures)          7 x 2.0 + 3 x 3.0 = 23 mW
Standard-cell power at full load, TT           30.4 mW (idle-power check, run 04)
Current per rail at 0.7 V                      about 76 mA
Rail current, data path at twice the average   1.5 uA per um of VDD rail (estimate)
M1 and M2 rails in parallel                    about 28 ohm per um (estimate)
Via stack from M9 to M2, single cuts           about 81 ohm
Rail drop between stacks 5.4 um apart          1.5 uA x 28 x 5.4\ :sup:`2` / 8 = 0.15 mV
Stack drop, 8.1 uA per stack                   8.1 uA x 81 ohm = 0.66 mV
Standard-cell drop                             0.8 mV, 0.12% (estimate)
RAM feed, 4.3 mA over about 50 stacks          under 1 mV (estimate)
=============================================  =========================================

The standard-cell power is the full-load figure of the idle-power check of
run 04, on a routed layout of run 03, at TT with the activity of the workload
run. Before layout it had been estimated at about 45 mW from the flop count. The rail current
takes that power spread over the 30,680 um2 left for cells, doubled for the
data path, and a VDD rail serves two rows. The via resistances are those of
the platform's RC settings, and the stack is counted with single cuts,
although the stacks have two cut columns where the layers allow. The standard-cell power and the grid figures are replaced by the power
and drop reported by the sign-off run. In run 07 the grid passed sign-off's
grid check on both nets, and the static drop was 0.94% on VSS and 0.63% on
VDD against the limit of 2%. This is an estimate, since the SRAM macros count
with the power of their typical-only views plus the specification's figures,
56.91 mW of the 85.35 mW at TT.

8.7 Clock tree
--------------

Clock insertion must lie between 280 and 350 ps at SS with skew at most 80 ps,
for both clocks and for the SRAM clock pins, so that all eight instances in
the row balance. The farthest sinks are the north macros' clock pins, which
sit at the top of their views. From the clock pins at the center of the south
edge this is about 290 um of wire (64 um across and 229 um up to the outer
weight RAMs' clock pins). An RVT root gate, a repeated trunk and a last
buffer give 320 to 400 ps at SS already over 250 um (estimate), so the trees
are built from SLVT buffers (``BUFx4``, ``BUFx8`` and ``BUFx12f``, with a
``BUFx16f`` root), with the clock gates of section 7.5 near the root, and the
clock wires are estimated on M5 rather than at the kit's default resistance.
If that were not enough, the north macros would be flipped MX to bring their
clock pins south, which shortens the path to the weight RAMs by 83 um.

The window has a lower bound as well, and it holds with the 5% derates of
the timing analysis. The earliest leaf on its early arrival must come no
sooner than 280 ps, and the latest on its late arrival no later than 350 ps.
Each leaf's early and late arrivals lie about 7% before and after its
nominal one, so the nominal arrivals must lie between about 302 and 326 ps.
The tree builder's skew is therefore bounded at 12 ps, and after each tree
is built, SLVT buffers are added between the clock pin and its tree until the
mean arrival at SS is nearest 316 ps. The results, extracted after routing,
are given in the following table (run 09, whose layout is that of trial A
of run 08).

================================================  ==========================================
Figure                                            Value
================================================  ==========================================
Root buffers added                                5 on ``clk``, 12 on ``axi_clk``
Leaves of ``clk`` at SS, nominal                  303.3 to 323.5 ps, skew 20.2 ps
Leaves of ``clk`` at SS with the derates          281.4 to 346.7 ps, skew 65.3 ps
Leaves of ``axi_clk`` at SS, nominal              309.4 to 311.6 ps, skew 2.2 ps
Leaves of ``axi_clk`` at SS with the derates      290.9 to 330.6 ps, skew 39.7 ps
SRAM clock pins alone at SS, nominal              304.6 to 312.7 ps
Leaves of ``clk`` at TT and FF, nominal           231.3 to 250.0 ps, 192.7 to 211.1 ps
================================================  ==========================================

The project's clock-tree check (``make check-clock-tree``) judges both
clocks' leaves, the flip-flops and the SRAM clock pins, in this way. The
seven clock gates are not leaves and are reported apart (151.9 to 269.0 ps
at SS). The two clocks arrive together at every corner, so the paths between
them hold. The window leaves 1.4 ps at its early end and 3.3 ps at its late
end. The data path's branch arrives about 8 ps earlier after routing than
the tree builder estimated, and the controller's registers at the west end
of the control strip arrive last (run 08).

8.8 Hold repair on SRAM inputs
------------------------------

The SRAM views require 50 ps of hold at every input (typical view), and
their inputs are driven from registers close to their pins. With the
regfiles' write masks tied high, the remaining SRAM inputs are counted in the
following table.

===========================  ==========================================  =========
Macros                       Inputs other than clocks                    Total
===========================  ==========================================  =========
7 regfiles                   2 enables, 14 address, 64 data              560
3 weight RAMs                2 enables, 8 address, 128 data              414
All SRAM inputs                                                          974
===========================  ==========================================  =========

At one to five HB delay cells per input, hold repair adds 1,000 to 4,900
cells (estimate), at most 290 um2, which the channels keep room for. The HB
cells, whose names the flow's list of weak cells would otherwise bar, are
allowed for hold repair. In run 07 the flow added 543 hold buffers after
clock tree synthesis and 603 more in the routing and ECO stages.

9 Timing budgets
================

9.1 Constraints
---------------

Timing holds at SS 0.63 V 100 C with 5% OCV, and hold also at FF. The SRAMs
have a typical view only and take a 10% derate. The constraints are given in
the following table.

=====================================  ===========================================
Item                                   Value
=====================================  ===========================================
Uncertainty                            30 ps setup, 8 ps hold
Stream ports                           350 ps outside each register, against
                                       ``clk`` (abutted neighbour)
AXI ports                              1.1 ns against ``axi_clk`` (distant fabric)
Test and reset pins in ``func``        half the period of their clock; the
                                       reset pins, asynchronous, have no hold
                                       check and a bound of two periods from
                                       the reference register's clock arrival
Every port in ``shift``                2.0 ns
Input drivers                          ``BUFx2_ASAP7_75t_R``
Clock pin drivers                      ``BUFx4_ASAP7_75t_R``
Output loads                           3 fF stream, 10 fF AXI, 5 fF test
=====================================  ===========================================

Port budgets count from the mean clock arrival at the registers. The
constraints are in ps and fF. No false or multicycle path lies inside a clock
without a proof or a testbench assertion.

9.2 Port budgets
----------------

The budgets left inside the macro follow from the period and uncertainty, as
given in the following table.

=======================  =========  ==========  ============  ==================
Ports                    Period     Outside     Inside        Path inside
=======================  =========  ==========  ============  ==================
Stream inputs            1,000 ps   350 ps      620 ps        Pin to west
                                                              register
Stream outputs           1,000 ps   350 ps      620 ps        East register to
                                                              pin
AXI inputs and outputs   2,000 ps   1,100 ps    870 ps        Between pin and
                                                              channel register
=======================  =========  ==========  ============  ==================

The stream registers sit at the edges, so their paths use a small part of the
620 ps. Across an abutment the east register of one instance drives the west
register of the next through two short pin paths, and the pass-through of the
row is timed from the Liberty models. The models must time two abutted
instances' pass-through paths within 5 ps of flat timing, and in the Liberty
model check of run 07 they differed from it by at most 0.82, 0.69 and
0.88 ps at SS, TT and FF. They are written one corner per session, from
constraints without the clock pins' driving cell, because the model writer
otherwise adds that cell's delay to every arc.

9.3 Paths at risk
-----------------

The paths planned as at risk are the SRAM reads into the rotators and back
across the middle band, the check-node fold and the weight and damping
products. Each has a register at the SRAM pins and at the rotator outputs.
Their budgets were estimated before layout in the following table, at SS,
with the SRAM access of 218 ps (typical view) derated to 240 ps and a buffered
wire taken at about 0.7 ps per um.

=========================================  ========  ========================  ============
Path                                       Distance  Logic                     Estimate
=========================================  ========  ========================  ============
SRAM read to its pin register              short     access 240 ps             about 300 ps
Posterior pin register to rotator stage 1  70 um     3 mux levels              about 200 ps
Rotator stage 2 to lane                    70 um     2 mux levels              about 150 ps
Message pin register to lane               90 um     none                      about 130 ps
Check-node fold                            local     8-bit subtract, 7-bit     about 400 ps
                                                     compares
Weight product and rounding                local     4 x 7 multiply            about 350 ps
Write rotator to SRAM write register       70 um     2 mux levels              about 150 ps
=========================================  ========  ========================  ============

The fold is a recurrence of one cycle, so it cannot be pipelined. The layout
runs found the worst paths elsewhere. The first synthesis showed a long path
on the graph table write through the division of the shift by 3, which was
fixed by taking the entry into the ``clk`` domain first, and the paths that
the first placements (run 02) showed in the post-stage counts were removed by
registers. The worst path of each kind within 50 ps at the placement of
run 07, at SS with ideal clocks, is given in the following table.

===========  ==================================================  ===================================
Slack        Path                                                Remedy
===========  ==================================================  ===================================
-14.4 ps     Lane stage 1, the ``m`` select and the weight       Met after the clock tree, at
             product ``w * m`` (lane 19, and three more lanes    +36.4 ps
             at 0 ps or less)
+26.4 ps     Controller graph-table index to the AXI read data   None needed
+35.4 ps     Lane stage 3 to the posterior output, the add       None needed, the worst path at
             ``Q + R_new`` and ``sat8`` in one cycle             sign-off (+48.9 ps)
+39.8 ps     Controller mask buffer to the post-stage            None needed
             observable flips
===========  ==================================================  ===================================

The timing of the same run after each layout stage is given in the following
table, as worst slack in ps.

============================  ============  ============  ============  ============
Stage                         ``func`` SS   ``func`` FF   ``shift`` SS  ``shift`` FF
                              setup         hold          setup         hold
============================  ============  ============  ============  ============
Clock tree, estimated wires   +36.4         +10.1         +2,280.5      +10.1
Routed, extracted             +43.4         +9.3          +2,220.7      +9.3
After the ECO repair          +43.4         +10.3         +2,220.0      +10.3
Sign-off, final layout        +48.9         +10.8         +2,230.3      +10.8
============================  ============  ============  ============  ============

Detailed routing of that run left no violation, and no slew, capacitance or
fanout limit is broken. Paths that start or end at an SRAM rest on its
typical-only view with the 10% derate, so their slacks are estimates. Long paths found at placement are fixed in the RTL
while that is cheap.

10 Verification and hand-off
============================

The specification and a bit-exact reference model come before the RTL. The
self-checking testbench is written from the specification and reaches the
design only through its ports. Its sustained workload run prints
``FIGURE window_cycles N``, the largest count over the run from a window's
last syndrome beat at the west pins to its correction beat at the east pins,
and marks a full-load and an idle interval for power. The bench runs are
given in the following table.

====================  ==============================================================
Run                   Cases
====================  ==============================================================
``random``            Windows of 1 to 8 errors, spaced, back to back and disabled
                      mid-window, with the memories read back
``workload``          Eight patches' windows interleaved with other instances'
                      corrections, loaded and idle periods, the latency figure
``early_stop``        Early stop, windows back to back behind early-stopped ones
``degree16``          The table with a layer of degree 16, then a window on a
                      table whose first layer holds a single circulant, with
                      the posteriors read back
``saturation``        The saturation table, with random syndromes
``stall``             The stall table, whose layers meet pending writes of the
                      layer before
``axi_map``           Registers, every SLVERR case, loads and read-back of every
                      memory
``reload``            A reload of the priors between two decodes
``core_reset``        ``rst_n`` alone in mid-traffic, two pulses within one
                      window, first-cycle accesses, test mode
``axi_reset``         ``axi_rst_n`` alone in mid-traffic, first-cycle accesses
``stream_errors``     Incomplete, duplicated and overrunning windows, a full queue
====================  ==============================================================

Each run is selected by ``+test=NAME``, and every correction beat and memory
read-back that a run makes is compared with the reference model. The sign-off covers the
one level ``masirah_bpd``. The project's own scripts cover scan shift through
every chain, a four-state reset simulation, insertion delay and skew,
utilization, the SLVT share of at most 25% of cells, idle power, matched
stream pins, and the Liberty models at SS, TT and FF against flat timing. The
hand-off is GDS, LEF, the three Liberty models, the netlist, SPEF,
constraints and the pin table.

11 Release 1.1
==============

Release 1.1 is a functional ECO on the routed database of release 1.0. The
*masirah_bpd Interface Specification* gains the register FAILURES at 0x0028,
a read-only count, modulo 2^16, of the queued correction beats whose
CONVERGED bit is 0, counted in the cycle in which WINDOWS counts the beat,
and ID reads 0x4250_4402 (sections 4.2 and 4.3). Nothing else changes: ports,
pins, streams, budgets, the other registers and the decoding are 1.0's.
Release 1.0 stays buildable from committed files, and none of its stages
reruns for 1.1.

11.1 RTL
--------

The 1.1 RTL is 1.0's ``rtl/`` with one module replaced: ``rtl_1_1/`` holds
the whole changed AXI slave, and ``design_1_1.json`` names 1.0's files with
that module in place of its 1.0 version. A copy of the one changed module,
rather than a patch applied at build time, was chosen because sign-off, the
bench, coverage and mutants read the design's sources directly: with a
copy, every file that 1.1's design description names is committed and
exists in a clean checkout before any build step, and ``diff rtl
rtl_1_1`` shows the change whole. ``rtl/`` stays byte-identical, and the
RTL freeze of 1.0 stands. The change of the interface specification is the
reason for the new module.

The module adds sixteen registers ``failures``, which count on the register
file's gated clock beside ``windows``; moves the register space's bound
from index 9 to 10, so that 0x0028 is legal and 0x002C to 0x003C still answer
SLVERR; reads ``failures`` at index 10; and changes the constant ID. The
bench and the reference model take the change under the define
``BPD_RELEASE_1_1``, which only 1.1's design description sets.

11.2 Change list
----------------

The 1.1 RTL is synthesized with 1.0's script and settings
(``build/release_1_1/synth/masirah_bpd.v``); that netlist is what sign-off's
``equiv`` check compares the ECO's layout with. Flat resynthesis renames
every gate and net, so only the registers' names tie the two netlists
together. The change is therefore written by hand as a list of kit cells
and connections (``flow/eco_1_1/change_list.py``), whose inputs are
registers of 1.0 read by their synthesis names and the ports behind their
buffers, and ``equiv`` and ``rtl`` prove the result.

A first trial took the new registers' fan-in cone from the resynthesized
netlist instead. Its 16-bit incrementer is a ripple of 12 gates, which
synthesis had left for the layout's repair to speed up. Placed in the ECO's
free sites and routed, it missed setup by 128 ps at SS, and with every 1.0
cell locked the repair on extracted wires did not recover it. The hand
list replaced it:

=====================  ======================================================  =====
Part                   Logic                                                   Cells
=====================  ======================================================  =====
Reset                  ``core_reset_n`` with the ``test_mode`` bypass,         2
                       formed again from the synchronizer's kept net
                       ``test_reset_n``
FAILURES               ``en = result_valid & !tail_valid & !result_data[5]``,  84
                       a lookahead of at most three gates for the carries,
                       ``failures[i] <= core_reset_n & (failures[i] ^ (en &
                       p[i]))``, and 16 scan registers
Read mux and response  Added only where 1.0 and 1.1 differ: at index 10 the    54
                       reply takes ``failures`` and ``reply_error`` is 0, at
                       index 0 bits 1:0 of the reply are 2'b10; 1.0's logic
                       on the registers' data pins stays
Clock leaf             A leaf buffer of the register file's gated clock for    1
                       the new registers (section 11.4)
=====================  ======================================================  =====

The change removes no cell of 1.0. It rewires the data pins of
``reply_error`` and ``reply_data[15:0]`` to its new gates, which read 1.0's
nets on those pins. ``la``, ``fin``, ``M10`` and ``M0`` in the generator's
header state the conditions; ``fin`` equals the RTL's ``finish`` wherever
the address lies in the register space, since ``forward`` is 0 there. An
access starts only while ``channel_live`` is set, as in the RTL, and
``core_reset_n`` enters each read strobe and the error term, so that every
rewired data pin equals the 1.1 RTL's next state whatever the registers
hold. ``rst_n`` still reaches only its synchronizer's first stage and the
AND gate of the bypass.

11.3 Placement, routing and repair
----------------------------------

The ECO stages (``flow/eco_1_1``, ``make eco-1.1``) start from 1.0's
``build/flow/final.odb`` and write only ``build/release_1_1``. They follow
1.0's order:

1. ``7_1_edit``: the change list and the spare cells (section 11.6), each
   new cell at the mean place of the cells that it joins, and the new
   registers with their leaf at the point with the most free sites within
   15 um of their mean place in the control strip. Fillers are taken out
   in whole gaps around each new cell until the boxes hold four times the
   new cells' area, the new cells are legalized with every cell of 1.0
   locked, and the fillers that no new cell overlaps go back under their
   names. The change's cells join the control strip's region, and spares in
   a fenced unit join its region.
2. ``7_2_route``: incremental global routing and detailed routing. The
   router loads 1.0's sound wires and routes what is open.
3. ``7_3_repair``: repair on extracted wires, SS and FF loaded, as 1.0's
   stage 5_2.
4. ``7_4_hold``: hold with the FF corner alone, as 1.0's stage 5_3.
5. ``7_5_limits``: slew and load with ``scan_en`` and ``test_mode`` freed, as
   1.0's stage 5_4, since the new SE and SI loads and the change's reads of
   ``test_mode`` are what it exists for.
6. ``7_6_fill`` and the final database.

Through the repairs every 1.0 cell is locked and kept as it is, so that a
repair can only add cells in free sites and size or move the ECO's own
cells. The clock window and the floorplan and scan checks run on
``7_5_limits``, before fill.

11.4 Clock leaves
-----------------

In 1.0 the register file's gated clock has six leaves of ``BUFx12f``
(SLVT) with 20 to 22 sinks, whose sinks arrive at 291.4 to 336.9 ps at SS
with the derates on 1.0's extracted wires;
``build/release_1_1/flow/clock_leaves.txt`` lists them. On the first layout
of 1.0, a trial that hung the new registers on the existing leaves, at most
four on each, moved those leaves' sinks up to 8.8 ps later, since the
legalized registers lay up to 15 um from their leaves, and the late end of
the window went to 350.4 ps. The new registers therefore get a leaf of
their own, ``eco11_clkbuf_failures``, of the master of the other leaves,
driven from the gate's output and placed with them; no leaf of 1.0 takes a
sink or changes. This added leaf buffer is a named exception of the clock
tree in 1.1's ``[frozen]`` table.

11.5 Scan
---------

The new registers are scan flops on the register file's gated clock, spliced
by a script of its own (``flow/eco_1_1/splice_chain.tcl``, which the edit
stage sources) into chain 1, the ``clk`` chain of the 1.0 flop of that
clock nearest to them (``cfg_state_factor[0]``), in a path from that flop.
Had the old hop to the next flop run through hold buffers alone, those
buffers would follow the last new register; here it did not, and the next
flop's SI moves behind the last new register. Rerunning the stitcher would re-sort every
chain, so the stitcher does not run; the splice script writes the new chain
list ``build/release_1_1/flow/scan_chains.txt``, from which the pin table
takes the chain lengths. Chain 1 holds 3,169 flops in 1.1, the others as in
1.0.

11.6 Spare cells
----------------

The ECO changes the base layers, so it also places spare cells for later
metal-only fixes. Their names start with ``spare_``, and by that prefix the
floorplan and scan check and the scan shift test leave them out of the
chains. Each of 14 clusters holds one tie cell and 18 spares:

==================================  =====================================
Cells                               Use in a fix
==================================  =====================================
``INVx1``, ``INVx2``                Inversion, a polarity fix
``BUFx2``, ``BUFx4``                A buffer on a long or loaded net
``HB1xp67``                         A hold delay
``NAND2x1`` (2), ``NOR2x1`` (2)     Gating, decode terms
``AND2x2``, ``OR2x2``, ``XOR2x1``   Gating, a compare or a count bit
``NAND3x1``, ``AOI21x1``,           Decode terms, and with ``AO22x1`` and
``OAI21x1``, ``AO22x1``             an inverter a two-input mux (the kit
                                    has no mux cell)
``SDFHx1`` (2)                      A register, scan flop as all others
``TIELOx1``                         The cluster's tie
==================================  =====================================

Every input of a cluster's spares, the flops' clock pins too, is tied low
by its tie cell, and every output is open. Spares are set dont_touch, so
that no repair uses or removes them. The clusters lie in every unit's
region at the point with the most free sites near a fixed spot, and no two
clusters share a point: three along the control strip (x = 32.1, 46.7 and
119.9 um), one in each stream fence (x = 5.4 and 161.3 um, y = 44.8 and
35.4 um) and nine over the datapath region. In
all that is 266 cells, about 0.3% of the cell count. At TT their leakage is
31.5 nW, 0.055% of the standard cells' leakage and 0.0023% of the macro's
with the SRAMs (``make spare-leakage-1.1``). A metal-only fix takes a spare
of the cluster nearest the logic to change, cuts its inputs from the tie
net, connects them and its output by new wires and vias, and leaves every
base layer as it is; a spare flop is clocked from the nearest leaf net of
its clock, with the window judged again after routing.

11.7 Sign-off
-------------

``signoff/masirah_bpd_1_1.toml`` includes the same locked limits, names the
1.1 design description, netlist, layout and views, and freezes ports, pins,
pin order, outline, placement and clock tree against 1.0's final DEF. The
changes it allows are the new registers, the change's cells with the new
leaf buffer, and the spares. Its name keeps 1.1's recorded figures apart
from 1.0's in ``runs/signoff.csv``. ``make signoff-1.1`` runs the ECO
stages, the hand-off views, the layout picture, the whole sign-off and every
own check on 1.1.

12 Release 1.2
==============

Release 1.2 is a metal-only fix on the routed database of release 1.1: only
metal and via layers from M1 to M4 change, and every cell, filler and tap
keeps its master, place and orientation, so that a wafer lot held before
metal can take it. In the *masirah_bpd Interface Specification* (sections
4.2 and 4.3) FAILURES holds at 0xFFFF and clears when it is read, a failing
beat counted in the cycle of that read being the first of the new count,
and ID reads 0x4250_4403. WINDOWS and everything else stay as in 1.1.
Releases 1.0 and 1.1 stay buildable, and none of their stages reruns.

12.1 RTL
--------

``rtl_1_2/`` holds the changed AXI slave beside ``rtl/`` and ``rtl_1_1/``,
as section 11.1 gives for 1.1, and ``design_1_2.json`` names 1.0's files
with it and the bench define ``BPD_RELEASE_1_2``. In the module, the read of
FAILURES is the legal register read at index 10 that finishes in a cycle
(``failures_read``); it loads the count with the failing beat of that cycle,
and otherwise a failing beat adds one unless the count is 0xFFFF. The 1.2
RTL is synthesized with 1.0's script and settings
(``build/release_1_2/synth/masirah_bpd.v``), the reference of ``equiv``.

12.2 Change list
----------------

In 1.1's netlist the counter's active-low enable ``fail_en_n`` is a NAND3 of
``result_valid``, ``tail_valid`` inverted and CONVERGED inverted. It feeds
bit 0's XOR directly and, through the inverter ``fail_en``, the carry gates
of bits 1 to 15, so every carry net holds the enable. The change list
(``flow/eco_1_2/change_list.txt``) is written by hand; it names each spare
that it uses with its cluster, each pin that it moves from one net to
another, and each unused spare input that stays on the tie net. Its parts
are given in the following table.

================  ==================================================  ================
Part              Logic                                               Spares
================  ==================================================  ================
Read strobe       ``read_n`` = NAND3 of the inputs of ``mux_m10_n``   ``nand3x1_0``,
                  (``mux_fin``, ``mem_pending`` inverted,             ``invx2_0``
                  ``mux_k10``), and its inverse ``read``
Saturation        ``full_n = !(p15 & f15)``; the enable's root takes  ``nand2x1_1``,
                  ``CONVERGED_n & (full_n | read)`` in place of       ``ao22x1_0``
                  ``CONVERGED_n`` (pin C moved)
Bit 0             Bit 0's XOR takes ``f0_n | read`` in place of       ``or2x2_0``
                  ``f0_n`` (pin A moved), so in a read cycle its
                  next value is the enable
Clear             The reset term of bits 1 to 15 becomes              ``and2x2_0``
                  ``core_reset_n & read_n`` (15 pins moved); bit 0
                  keeps the ungated reset term
ID                Input A2 of bit 0's read-mux gate moves onto the    none
                  net of A1, which gives 1.0's bit 0 again
================  ==================================================  ================

The six spares are those of cluster ``control_m`` (x = 46.7 um, y = 9.7
um), the nearest cluster to the FAILURES logic, whose cells lie at x = 50 to
69 um and y = 7 to 28 um in the control strip, 14 um from the cluster on
average; the next nearest, ``control_w``, lies 28 um away. The change moves 18 pins of 1.1's cells,
takes 14 spare inputs off the tie net and joins 6 spare outputs to new
nets. It adds, removes, moves and resizes no cell. In a read cycle the
enable is that of 1.1, since ``full_n | read`` is 1, so a failing beat of
that cycle reaches bit 0 while bits 1 to 15 clear; outside it the enable
is 0 at 0xFFFF, where every carry holds too. The saturation term takes no
carry net, so it closes no loop through the enable.

The change list departs from the first plan in where the enable is gated.
That plan gated ``fail_en_n`` at its output and moved both of its loads onto
the gated net. In 1.1's routing that net runs on M5, so moving both loads
would leave its whole wire dead, M5 and V4 among it, which a change on M1
to M4 cannot remove. Gating the root gate's input on CONVERGED gives the
same function, and its old wire, which also climbs to M7, keeps serving the
spare AO22 that now reads it. The mapping was then chosen by timing at SS on
extracted wires, with the derates, over four trials of the stage, each
timed by ``make timing-1.2``. The first three trials ran in the working
folder before run 18 and have no record in ``runs/``; their change lists
were not kept, so their figures can't be rebuilt. The kept mapping's figure
is that of run 18.

===============================================  ==============  =================
Mapping                                          Setup at SS     Result
===============================================  ==============  =================
``mux_m10_n`` read by three spares directly      +10.6 ps        slew 383 ps on
                                                                 ``mux_m10_n``,
                                                                 over 320 ps
``mux_m10_n`` buffered by a spare ``BUFx4``      -98.3 ps        slew 356 ps
Strobe made again, an OR2 for ``full_n | read``  -16.3 ps        missed
Strobe made again, the OR in the AO22, bit 0     +37.3 ps        kept
from ``f0_n`` by the OR2
===============================================  ==============  =================

``mux_m10_n`` drives the sixteen read-mux gates of the register in 1.1 and
has no load to spare, so the strobe is made again beside the spares from
its own inputs. The worst path of the kept mapping runs from bit 0 through
the lookahead to ``fail_p15``, the spare NAND2 and AO22, the enable and a
carry to bit 6.

12.3 Stages
-----------

The stages (``flow/eco_1_2``, ``make eco-1.2``) read 1.1's
``build/release_1_1/flow/final.odb``, as make builds it, and write only
``build/release_1_2``. Through both routed stages every net outside the
change is FIXED for the router, which then neither moves nor rips up any of
its wires.

1. ``8_1_trim``: the list is checked against 1.1 (each spare of its cluster
   with every input on the tie net and its output open, each pin on the net
   that the list names), and each pin that leaves a routed net is held on a
   net of its own. The router trims the old nets where they reached those
   pins, on M1 to M4 alone, since the old nets' paths above M4 are FIXED too.
2. ``8_2_route``: the pins join their new nets, and every path that the
   change's nets already hold is FIXED, so that the router only adds to
   them. The change's nets keep to M2 to M4, global routing has no room
   above M4 within 5 um of their pins, and the cut V4 is blocked there
   wherever it holds no via, because the detailed router may still climb to
   M5 near a pin. The ends that the trims leave are then cut back to their
   last joint, and what a cut leaves is routed again on M1 to M4. The stage
   fails unless the router's check finds no violation, open or dead end.
3. ``final``: every cell is compared with 1.1 (name, master, place,
   orientation and status), every net outside the change with its 1.1
   wires, every net's shapes above M4 with 1.1's, and the change's new nets
   are held to M1 to M4. It writes ``reports/frozen.rpt`` and
   ``reports/change_nets.rpt`` with the shapes added and removed on each
   layer of each changed net.
4. GDS, and ``timing-1.2``: setup and hold on extracted wires at SS, TT and
   FF in both modes, one corner a session.

The repairs of 1.1 insert and resize cells, so no repair runs; a miss goes
back to the change list. ``make mask-list-1.2`` compares 1.1's and 1.2's
GDS layer by layer and fails on a change outside M1 to M4 and V1 to V3.

12.4 Clocks and scan
--------------------

No clock net is in the change, and the stages compare the shapes of all 712
clock nets with 1.1's; none changes. No register is added, so the scan
chains are 1.1's, and the spares used are combinational.

12.5 Sign-off
-------------

``signoff/masirah_bpd_1_2.toml`` includes the same locked limits, names the
1.2 design description, netlist, layout and views, and freezes ports, pins,
pin order, outline, placement, base layers and clock tree against 1.1's
final DEF, with the wires of V4 and M5 to M9 held as well and no exception.
``make signoff-1.2`` runs the stages, the hand-off views, the layout
picture, the whole sign-off and every own check on 1.2, with the timing of
the stage, the mask list and the register file test. In run 63 sign-off
found no change in any frozen item, 17 nets rerouted, setup +29.4 ps at SS
on the change's own saturation path and hold +10.4 ps at FF, and the mask
list named M1 to M4 and V1 to V3 alone. The saturation term puts the AND of
bits 0 to 14 in front of the enable, which drives the fifteen carry gates,
so this path is the macro's worst at SS.

13 Release 2.0: the 1.2 GHz grade
=================================

Release 2.0 is a second grade of the macro, level ``masirah_bpd_1200mhz``,
for a qubit controller whose DAC runs at 2.4 GS/s. Its core clock ``clk`` is
half the DAC clock, 1.2 GHz (833 ps), and ``axi_clk`` is 600 MHz (1,666 ps),
divided from ``clk`` outside the macro and timed as synchronous 2:1, as in
section 7.2. The grade has release 1.2's function and cycle behaviour
exactly: the same RTL, register map, ID (0x4250_4403), streams and window
latency. The window of the workload takes 1,373 cycles, 1.14 us at
1.2 GHz instead of 1.37 us, which shortens the controller's feedback loop;
windows still arrive every 2 us, so the bound of 1,600 cycles stays, with
more room in time. Releases 1.0, 1.1 and 1.2 stay buildable, and no input
of their stages changes.

13.1 What is kept
-----------------

The grade keeps every other target of the 1.0 GHz macro, as its locked
limits give. The neighbour's and the fabric's delays don't scale with the
clock, so uncertainty (30 ps setup, 8 ps hold), derates, corners and the
port budgets (350 ps for the streams, 1.1 ns for AXI) stay, and scan shift
stays at 200 MHz. The test and reset pins keep half the period of their
clock, which is now 416.5 ps for ``clk`` and 833 ps for ``axi_clk``. The
following stay as well:

* the outline, the pins and their order, release 1.2's, so that the grade
  takes 1.2's place in the row with the same abutment (``[frozen]`` keeps
  ports, pins, pin order and outline against 1.2's final layout, and
  nothing else);
* the macros' placement and orientation of section 8.2, since no report of
  the grade gave a reason to move them (section 13.5);
* insertion of 280 to 350 ps and skew of at most 80 ps at SS with the
  derates;
* SLVT on at most 25% of the cells, and idle standard-cell power at most
  15% of full load, both measured at 1.2 GHz;
* static IR drop under 2% per rail, with the macros at 2.4 and 3.6 mW,
  their 1.0 GHz figures scaled by the access rate;
* Liberty models at SS, TT and FF that time two abutted instances within
  5 ps of flat timing at 833 ps.

13.2 Budgets at 833 ps
----------------------

The budgets of section 9.2 follow again from the period. Inside the macro
each stream path keeps 453 ps instead of 620 ps, and each AXI path 536 ps
instead of 870 ps. The derived budgets are given in the following table,
each as the time that a path inside the macro has at SS after the
uncertainty.

==================================  =========  ==========  ==========  ==========
Path                                1.0 GHz    1.2 GHz     Worst at    Class in
                                                           1.2 GHz     section
                                                                       13.6
==================================  =========  ==========  ==========  ==========
``clk`` register to register        970 ps     803 ps      +51.1 ps    lane stages
Stream pin to west register, east   620 ps     453 ps      +191.9 ps   stream port
register to pin
AXI pin to channel register         870 ps     536 ps      +178.7 ps   AXI slave
Test and reset pins, ``clk``        470 ps     386.5 ps    +102.1 ps   half-period
                                                                       pin
``clk`` to ``axi_clk`` (2:1)        970 ps     803 ps      +280.5 ps   clk to
                                                                       axi_clk
``axi_clk`` to ``clk`` (2:1)        970 ps     803 ps      +96.2 ps    axi_clk to
                                                                       clk
SRAM pins (typical view, 10%        970 ps     803 ps      +169.1 ps   SRAM
derate)
Clock-gate enables, launched at     about      about       +211.0 ps   clock-gate
the leaves and captured at the      810 ps     640 ps                  enable
gates, about 165 ps earlier
Scan enable in ``shift``, against   2,970 ps   2,970 ps    +1,474.3    scan enable
its 2.0 ns budget                                          ps
==================================  =========  ==========  ==========  ==========

The figures in the "Worst" column are the layout tool's extraction of the
final layout at SS (``make paths-final-1200mhz``, with the margins listed by
the same script); sign-off's own figures are those of section 13.8 (+55.0 ps setup at SS). Between
``clk`` and ``axi_clk`` a path has one ``clk`` period, since each rising
edge of ``axi_clk`` coincides with one of ``clk``. The SRAM access of 218 ps
(typical view) is 240 ps with the derate, so a read into its pin register
keeps some 560 ps of the 803 ps.

The nominal insertion window is derived again as well. In 1.2 the derates
moved the tree's ends by 7.2%, not the 5% of section 8.7: from 303.4 and
323.8 ps nominal to 281.5 and 347.0 ps. So the grade's nominal leaves must
lie within about 302 to 327 ps, and every tree trial is judged with the
derates applied, by the clock-tree check (section 13.4).

13.3 Stages
-----------

The grade is a new implementation in ``build/grade_1200mhz`` (``make
final-1200mhz``), not an ECO: synthesis of 1.2's RTL at 833 ps with 1.0's
script, then 1.0's floorplan, power grid, scan flops, global placement,
chain stitching, routing, repair, fill and final stages, read from
``flow/``. The grade's own scripts in ``flow/grade_1200mhz`` are copies of
1.0's where the grade needs another step, and they read
``flow/grade_1200mhz/settings.tcl`` after 1.0's settings:

1. ``place.tcl`` (stage 3_3) places release 1.1's spare-cell clusters
   (section 11.6: the same 14 clusters, mix and prefix) at their points
   before the port buffers and design repair, ties every input low, sets
   them dont_touch and legalizes them with the rest. The chains are
   stitched already, so no spare flop is in one, and the floorplan and scan
   check leaves them out by their prefix, so a later fix of the grade can be
   metal-only. The stage also holds the net of every port, from its pin to
   its one buffer, from later repair: at 833 ps the tree stage's setup
   repair otherwise removed ``test_mode``'s port buffer and hung a scan
   output gate on the port, which the limits stage rejects.
2. ``clock_tree.tcl`` (stage 4_1) reaches the nominal target in finer
   steps than one root buffer (section 13.4).
3. ``hold_shift.tcl`` (stage 5_3_hold_shift) repairs hold in mode
   ``shift`` at FF, after 1.0's hold stage in mode ``func``, since the
   scan enable is timed in ``shift`` alone (section 13.7).

Releases 1.0 to 1.2 read none of these files, and the grade writes nothing
outside its folder. Each stage reruns when the content of an input changes.

13.4 Clock tree
---------------

The tree is built anew with section 8.7's buffers, root, wire layer and
skew bound. After each tree the root buffers are added up to the target and
no further, because one ``BUFx4`` moves the mean arrival by about 16 ps, too
coarse for a window of some 25 ps of nominal spread; the buffers are then
turned from SLVT to LVT, then RVT, one at a time, each turn adding a few
ps, until the mean lies within 2 ps of the target. The target is the mean
arrival at the registers at SS estimated from placement. With 313 ps the
tree stage gave nominal leaves of 307.6 to 320.2 ps, inside the window with
the derates, but the routed leaves of the final layout came out 298.2 to
317.5 ps nominal and 276.7 to 340.8 ps with the derates: 3.3 ps early at the
early end (run 22). The routed tree of ``clk`` arrives some 6 ps earlier on
average than its estimate and spreads by 19 ps instead of 13, so the target
is 319 ps, which gives the results of the following table (run 23). 2.0.1 takes
316 ps and a window trim after routing (section 15.3).

================================================  ==========================================
Figure                                            Value
================================================  ==========================================
Root buffers                                      4 on ``clk`` (4 turned slower), 12 on
                                                  ``axi_clk`` (2 turned slower)
Mean arrival of ``clk`` at SS, estimated          320.3 ps (target 319 ps)
Leaves of ``clk`` at SS after the tree stage      315.2 to 327.8 ps nominal, 293.3 to
                                                  349.7 ps with the derates
Leaves of ``clk`` at SS, final, extracted         305.8 to 324.3 ps nominal, 283.8 to
                                                  348.0 ps with the derates, skew 64.1 ps
Leaves of ``axi_clk`` at SS, final, extracted     318.9 to 322.0 ps nominal, 299.7 to
                                                  341.6 ps with the derates
================================================  ==========================================

The final window of ``clk`` leaves 3.8 ps at its early end and 2.0 ps at
its late end. Useful skew beyond the window is not taken.

13.5 Floorplan
--------------

The outline governs the grade (design review, finding 32). Synthesis at
833 ps gave 75,888 cells and 19,894 registers, 12,994.6 um2 of cells with
scan flops, against 1.0's 13,010.3 um2. In 1.2's core of 36,858.9 um2, with
6,179.7 um2 of macros, that is a starting utilization of 52.0%, beside
1.0's 52.06%. The floorplan and scan check holds the grade to its outline,
keep-outs, pin sides, macro orientations, routing layers and chains, as it
does 1.0. No placement or timing report of the grade named a path that a
macro's place limits, so the macros stay where section 8.2 puts them.

13.6 Closure at 833 ps
----------------------

Before any lever was pulled, release 1.2's routed layout was timed at 833
and 1,666 ps in both modes, extracted, one corner a session (run 21, ``make
baseline-1200mhz``). At SS in ``func`` it missed by 129.7 ps at 734
endpoints, sorted by class in the following table (first class that
holds); hold at FF held in
``func`` (+10.0 ps), and in ``shift``, where the scan enable is now live, one
path from ``scan_en`` missed hold by 20.1 ps.

====================================  ==========  ==========  ================================================
Class                                 Endpoints   Worst ps    Worst path
====================================  ==========  ==========  ================================================
AXI slave                             59          -129.7      FAILURES count of 1.1's ECO, bit 0 to bit 6
Controller to post-stage              78          -127.5      Mask buffer to the observable flips
Post-stage                            15          -127.4      Write data to the decision count
Controller inside                     136         -113.4      Kind to the sequence start
Controller to lanes                   167         -93.4       Damping to the lanes' stage 2
Lane stages                           216         -86.5       ``min1_here`` to the weight product
``axi_clk`` to ``clk`` (2:1)          26          -78.4       AXI access address to the controller's
                                                              memory read data
SRAM paths                            20          -39.7       Rotated posterior write to a regfile's
                                                              write data
Posterior pin registers to            14          -31.9       Regfile read data to the difference
post-stage
Read rotator to lanes                 3           -15.6       Rotator output to a lane's edge register
Half-period pins                      0           none
Scan enable (``shift``, hold at FF)   1           -20.1       ``scan_en`` to a scan flop's SE
====================================  ==========  ==========  ================================================

The levers were then taken in the plan's order, each trial judged at
placement and after the tree, at SS with the derates, uncertainty, scan
flops and clock gates in.

Synthesis at 833 ps was the first. With 1.0's script, the period in the
constraints and the leakage price of the fast flavours unchanged, it met
833 ps by its own estimate with 4 ps to spare, on 75,888 cells, 3.1% of
them SLVT and 6.7% LVT. At placement, with ideal clocks, eight endpoints
missed, all in the lanes' stage 3 (``stage2_negative`` to
``stage3_mixed[8]``), by up to 38.3 ps; every other class of the table
above met. After the tree and its setup repair ``func`` met at +26.2 ps and
the routed layout at +33.8 ps in the layout tool's extraction, and sign-off
timed it at +44.7 ps setup and +10.4 ps hold (run 22). Its window missed
at the early end, which the tree target of run 23 mended (section 13.4);
setup then came to +51.1 ps in the layout tool's extraction.

The threshold-voltage lever was taken only as far as synthesis and the
repairs of the flow took it: SLVT rose from 2.5% of the cells at placement
to 5.2% on the final layout, far under the 25% share, and no cell was
swapped by hand, so the rule of finding 31 (a swap only where every path
through the cell keeps, at FF, hold slack at least its gain) had no swap to
judge; hold was repaired at FF in both modes and ended at +11.2 ps in the
layout tool's extraction. Sizing and placement from the data flow and RTL
restructuring were not needed, and no module of 1.2 was copied for timing:
the grade's RTL is 1.2's, file for file. The margins of the final layout by
class are those of section 13.2.

13.7 Scan
---------

Eight chains by clock, as in 1.0, stitched by location after the first
global placement: seven on ``clk`` and one on ``axi_clk``. The grade's
constraints hold ``scan_en`` at 0 in ``func``, with the reason beside it:
it is 0 whenever ``clk`` runs at speed, and the tester moves it only while
shifting. In ``shift`` they leave it live, with ``test_mode`` at 1, so its
change between shift and capture is timed from the pin to every scan flop
and clock gate against the 2.0 ns budget of the test inputs (design review,
finding 30). Its worst setup path at SS is +1,474.3 ps to a scan flop of
the write rotator, and its worst hold path at FF +18.2 ps after the hold
stage of ``shift`` (run 23); 19,897 endpoints are timed from it. The
released constraints of 1.0 to 1.2 stay as they are.

13.8 Sign-off
-------------

``signoff/masirah_bpd_1200mhz.toml`` includes the grade's locked limits,
names its design description (``design_1200mhz.json``: 1.2's files, define
and bench runs, the clocks at 0.833 and 1.666 ns), netlist, layout and
views, and freezes ports, pins, pin order and outline against 1.2's final
DEF. ``make signoff-1200mhz`` builds the layout, the hand-off views and the
picture, runs the whole sign-off and every own check on the grade at its
clocks, and the grade's path reports and pin comparison with 1.2.
In run 24 sign-off gave SIGNOFF PASS with 30 checks passed, and every own
check passed on the grade. The figures of the grade against release 1.2's
(run 18) are given in the following table; SS is 0.63 V and 100 C with 5%
OCV, and the power, IR drop and SRAM paths rest on the typical-only SRAM
views.

=========================================  ======================  ======================
Figure                                     Release 1.2, 1.0 GHz    Release 2.0, 1.2 GHz
=========================================  ======================  ======================
Setup at SS, TT, FF (``func``)             +48.7, +286.8,          +55.0, +202.6,
                                           +341.2 ps               +259.1 ps
Hold at SS, TT, FF                         +29.9, +18.6, +9.6 ps   +30.4, +18.6, +10.2 ps
Setup at SS in ``shift``                   +2,160.7 ps             +1,503.7 ps, from
                                                                   ``scan_en``
``clk`` leaves with the derates at SS      281.5 to 347.0 ps       283.8 to 348.0 ps
Port skew of ``clk`` in ``shift``, SS      10.7 ps                 10.1 ps
Cells placed; synthesis                    86,551; 76,067          85,968; 75,878
RVT, LVT, SLVT share of cells              as 1.1, SLVT 2.70%      87.3%, 7.5%, 5.2%
                                                                   (SLVT 5.18% in the
                                                                   check)
Full load at TT, of it the SRAM macros     86.29 mW, 56.91 mW      103.32 mW, 67.99 mW
Standard cells idle against full load      2.594 against           3.068 against
                                           29.701 mW, 8.7%         35.695 mW, 8.6%
Static IR drop, VDD and VSS                0.74%, 0.94%            0.75%, 1.13%
Liberty models against flat timing         0.96 ps setup,          1.01 ps setup,
(worst of SS, TT, FF)                      0.62 ps hold            0.64 ps hold
=========================================  ======================  ======================

14 Release 1.3: power recovery
==============================

Release 1.3 is a lower-power implementation of release 1.2's function at
1.0 GHz, level ``masirah_bpd_1_3``, since the rack budget counts all eight
instances of the row. Clock gates at the lanes' edge stores and at every
SRAM clock pin cut its workload power. It is a new layout, not an ECO, with
its own RTL modules (``rtl_1_3/``), netlist, placement and clock tree,
built by ``flow/release_1_3`` in ``build/release_1_3``. Releases 1.0 to 1.2
and 2.0 stay buildable, and no input of their stages changes.

14.1 What is kept
-----------------

Release 1.3 has release 1.2's function and cycle behaviour exactly: the
register map, ID 0x4250_4403 (software sees no difference), the streams and
the window latency, 1,373 cycles on the workload. The locked testbench,
register-file test, reference model and test tables are used unchanged, and
the bench, which holds every window latency cycle for cycle, passes on the
1.3 RTL in both simulators (11 runs). Release 1.3 is a drop-in for 1.2 with
1.2's ports, pins, pin order, outline and LEF, and ``[frozen]`` of its
sign-off holds the first four against 1.2's final DEF.

Every other target of 1.2 stays, as 1.3's locked limits give: 1.0 ns on
``clk`` and 2.0 ns on ``axi_clk`` at SS 0.63 V 100 C with 5% OCV, hold also
at FF, 30 ps of setup and 8 ps of hold uncertainty, port budgets of 350 ps
for the streams and 1.1 ns for AXI, scan shift at 200 MHz, insertion of 280
to 350 ps with skew at most 80 ps at SS with the derates, SLVT on at most
25% of the cells, idle standard-cell power at most 15% of full load, static
IR drop under 2% per rail with the macros at 2.0 and 3.0 mW, matched stream
pins, Liberty models within 5 ps of flat timing, at most 1,600 cycles a
window and a die area of 38,500 to 38,600 um2.

The constraints (``constraints/masirah_bpd_1_3.*.sdc``) are 1.0's with one
difference, that of the 1.2 GHz grade (section 13.7 and design review,
finding 30). ``scan_en`` is held at 0 in ``func`` with its reason, and left
live in ``shift`` with ``test_mode`` at 1, so its change between shift and
capture is timed to every scan flop and clock gate against its 2.0 ns
budget. The released constraints of 1.0 to 1.2 stay as they are.

14.2 Power budget by part
-------------------------

Sign-off gives the workload power at TT in three parts, and adds the
specification's fixed figure of each macro to every instance whatever its
activity. Release 1.2's parts and what bears on each are given in the
following table, as sign-off's figures (run 18) and the project's own
estimate on the same interval (run 27).

=====================  ========  ========  ============================================================
Part                   Sign-off  Own       What bears on it
                       (mW)      (mW)
=====================  ========  ========  ============================================================
Standard cells         29.38     29.701    Registers and the clock tree, the edge store's 7,168 flops
                                           clocked in every cycle though one entry of 16 loads
Macros, Liberty views  33.91     33.912    1.345 pJ on each edge of every clock pin, whatever the
                                           enables, and 0.129 mW of leakage a macro
Macros, fixed figures  23.00     23.000    7 x 2.0 + 3 x 3.0 mW
Total                  86.29     86.613
=====================  ========  ========  ============================================================

The locked limits of 1.3 set two goals, at most 75.0 mW in all
(``power_mw``) and at most 25.0 mW in the standard cells (``power_mw -
macro_power_mw``), both on the run ``+test=workload`` in mode ``func`` over
the bench's full-load interval (``full_load_start_ns`` to
``full_load_end_ns``), as for 1.2. The limits lock mode, run and interval,
since an interval running on into idle would pass 1.2's own layout at
68.7 mW (design review, finding 34). Gates at the macro clock pins alone
would meet 75.0 mW on the views' figures, so the second goal holds the part
that rests on no SRAM view (finding 35). The plan aims at about 68 mW.

The macro saving follows from the port duties of section 14.3. By the views
a clock pin that sees every cycle takes 2 x 1.345 pJ x 1 GHz = 2.69 mW, or
45.7 mW for the 17 clock pins of the ten macros (a read and a write clock
on each regfile, one clock on each RAM). In 1.2 every pin sees the 1,421
cycles of a 2,000-cycle window in which the datapath gate is open, which
gives 32.5 mW, against the views' 33.91 mW less 1.29 mW of leakage. With a
gate per pin, a pin sees an edge only in a cycle of its own access. A
posterior word spans four regfiles, a message word three and a weight read
one RAM, so the measured duties give 13,848 pin cycles a window against
24,157, a clock part of about 18.6 mW and a saving of about 13.9 mW (18.9 mW
on the plan's duties). The saving is real in kind, since an idle SRAM clock
edge costs power, but its size is an estimate resting on views that charge
an idle edge as much as an access.

The idle ratio tightens as full load falls, since the new gates sit behind
gates that are already closed between windows and don't lower idle
standard-cell power. With 1.2's idle 2.594 mW (run 18), full-load
standard-cell power under 17.3 mW would fail the 15% limit, and with the
2.750 to 2.879 mW of 1.3's measured layouts (runs 30 to 37), under 18.3 to
19.2 mW. The ratio is checked after each attempt (finding 37).

The power of 1.2's final layout on the workload by group (``make
power-baseline-1.3``, run 27) set the order of the work, and is given in
the following table. The groups follow the timer's split into clock
(7.397 mW), registers (17.158 mW) and logic (5.145 mW). Other registers
include the rotators (1.287 mW), the memory wrappers' read registers
(0.880 mW) and the stream (0.664 mW), and other logic the syndrome buffer
(0.720 mW) and the post-stage (0.582 mW).

==================================================  ============  ==========  ======
Group                                               Cells         Power (mW)  Share
==================================================  ============  ==========  ======
Clock tree buffers and inverters, 7 clock gates     604           7.397       24.9%
Edge-store registers, 32 lanes                      7,168 flops   5.928       20.0%
Other lane registers                                4,640 flops   4.791       16.1%
Post-stage registers                                2,553 flops   2.277       7.7%
Controller registers                                1,709 flops   1.177       4.0%
Other registers                                                   2.985       10.1%
Lane logic                                                        1.632       5.5%
Edge store's hold multiplexers and decode           16,662        0.518       1.7%
Other logic                                                       2.995       10.1%
Total                                               86,551        29.701      100%
==================================================  ============  ==========  ======

Only 0.033 mW of the edge store's 5.928 mW is switching. The rest is
internal power of flops clocked in every cycle, of which one entry in 16
loads in a fold cycle. Leakage is 0.063 mW in all, 0.048 mW of it in the
2,340 SLVT cells, so the flavour mix has little power to give.

14.3 Port duties
----------------

The locked bench reaches the design only through its ports, so each macro
port's duty is counted from the netlist's dump of the workload run
(``scripts/port_duty.py``, design review, finding 40). The count covers
the 10,000 cycles of the full-load interval, five windows 2,000 cycles
apart, each with one posterior initialization. The duties are given in the
following table, beside the plan's estimates.

===================  ===========  ===========  ==============
Port                 Plan, a      Run 27, a    Share of
                     window       window       cycles
===================  ===========  ===========  ==============
Posterior read       1,320        1,272        63.6%
Posterior write      1,008        1,008        50.4%
Message read         600          600          30.0%
Message write        720          720          36.0%
Weight read          768          768, 256     12.8% a RAM
                                  a RAM
Weight write         none         0            0
===================  ===========  ===========  ==============

In 1.2 every macro clock pin sees 1,421 edges a window (71.0% of the
cycles, the datapath gate's open share) whatever its enable.

14.4 Gates
----------

The seven gates of section 7.5 stay, and release 1.3 adds 33, each a
``bpd_clock_gate`` instance (``ICGx2_ASAP7_75t_SL``), 40 in all. The new
gates are given in the following table. Each enable is the datapath gate's
own enable (``datapath_enable | !core_reset_n``) and the term given.

=========================  =====  ==================================  ==============================
Gate                       Count  Clocks                              Term of the enable
=========================  =====  ==================================  ==============================
``entry_gate[i].u_gate``   16     Entry ``i`` of the edge store in    ``fold_valid &
                                  every lane, 448 flops               (store_write_address == i)``
``u_read_gate``            7      A regfile's ``rclk``                ``read_enable``
``u_write_gate``           7      A regfile's ``wclk``                ``write_enable``
``u_macro_gate``           3      A weight RAM's ``clk``              ``enable``, the chip enable
=========================  =====  ==================================  ==============================

The edge store has one gate per entry index, not one per lane and entry,
because of the insertion window. The derates moved 1.2's ends by factors of
0.928 and 1.072, so the nominal leaves must lie within 301.8 to 326.6 ps, a
spread of 24.8 ps, of which 1.2 uses 20.4 ps. An ``ICGx2`` driving 14 clock
pins takes 29.7 to 33.5 ps at SS, so 512 gates at the lanes' entries would
put those flops at 357 to 372 ps with the derates (design review, finding
36). ``fold_valid`` and ``store_write_address`` are common to all lanes, so
gate ``i`` clocks entry ``i`` of every lane, and the 16 gates sit near the
root with a subtree each. The entries load on every edge of their gated
clock, so the hold multiplexers and write decode go, and an enable that
opens in a wrong cycle overwrites an entry. The power report by group,
with a cell-area column (run 43), costs what went and what replaces it:
the logic charged to the edge store is 16,662 cells of 1,344.8 um2 on 1.2's
final layout and 8,282 cells of 493.2 um2 on 1.3's, so the hold
multiplexers and write decode took about 8,380 cells and 851.6 um2. In
their place stand the 16 entry gates, 4.8 um2 once repair had sized them
(one ``ICGx2``, eight ``ICGx3``, one ``ICGx4`` and six ``ICGx5``), and 37
cells of 3.7 um2 that form their enables. The report charges a logic cell
without hierarchy in its name to the unit whose inputs it reaches most
(section 14.2), so the split is that rule's, not a count by function. The
edge store's registers stay at 7,168 flops, 2,612.8 um2 in 1.2 and
2,621.2 um2 in 1.3. The 17 macro gates are fed from
``clk`` at the same depth, not beside the pins, since the north macros'
pins are the far end of the tree.

Every enable is made from registered signals that also drive the function
(``fold_valid``, ``store_write_address``, the port enables and
``datapath_enable``), so that a fault in it changes a result wherever the
function allows (finding 39). Every new gate's test enable is ``scan_en``,
as in the released gates (section 7.5 and finding 38). The enables are
timed as clock-gating checks at SS. No other register group was gated,
and the load duty of the other groups was not measured, so the plan's third
lever was not taken. The reasons are the window and the idle limit: a gate
placed at a lane's registers costs the 30 ps at SS that the window does not
leave (3.0 and 1.8 ps of margin in run 40), and with 1.3's idle power of
2.699 mW a full-load standard-cell power under 18.0 mW would break the 15%
limit unless idle power fell with it. Both power goals were met without it.

A gate adds about 30 ps at SS, more than the window's nominal spread, so a
trial tree was judged with the derates before any other lever (``make
trial-tree-check-1.3``, run 28). Release 1.0's placed database, which holds
1.2's place for every cell of 1.0, took the 33 gates by script
(``flow/release_1_3/trial_gates.tcl``), with 7,185 sinks moved off the
datapath clock and all 40 gates above the ``clk`` pin. 1.3's tree stage at
316 ps then gave, on its estimate at SS with the derates, ``clk`` leaves of
286.1 to 345.8 ps (308.3 to 323.3 ps nominal), SRAM clock pins of 295.5 to
345.5 ps and ``axi_clk`` leaves of 298.6 to 339.3 ps, all within the
window, so the gate plan was kept.

14.5 Gate placement and clock tree
----------------------------------

1.3.1 adds a window trim after the limits stage (section 15.3).

The placement stage (``flow/release_1_3/place.tcl``) finds every clock gate
by its master and puts it at the root of the part of the tree that it
serves, ten to a row. The six gates of the control strip (controller,
syndrome buffer and AXI slave) stand 1.0 um above the core's lower edge at
the ``clk`` pin, where the tree starts and their registers lie. The datapath
gate, the 16 entry gates and the 17 macro gates stand together at the mean
place of the datapath gate's registers after global placement (85.2,
106.2 um in run 31), so that the trunk from the pin is common to all their
branches. In the first layout (run 30) all 40 gates stood at the pin, so
the datapath's branches parted there and the derates acted on each of them
from the pin down. Hold repair put in 10,646 buffers, against 1.2's 2,069. The count did
not fall with the move (10,768 in run 33), for the reason of section 14.6.

After each tree, root buffers are added up to a target of mean arrival at SS
and turned to slower flavours, as in section 13.4, until the mean lies
within 1 ps of the target. Each clock has its own target. ``axi_clk`` has no
new gate and keeps 1.0's 316 ps, since at 327 ps its late end reached
352.4 ps (run 31). The target of ``clk`` was found over the attempts of
section 14.8. ``clk``'s routed leaves follow the estimated mean: their
early end some 15 ps below it, the stream registers first, then the
syndrome buffer and the edge store, and their late end about 1 ps above
it, the controller's registers. At 316 ps the window came out 6.8 ps early,
at 327, 323 and 322 ps 1.1, 0.6 and 0.5 ps late, and at 320 ps it passed
with 0.8 ps left at the early end. A turn of flavour moves the mean by some
5 ps, and smaller sizes of the root buffer gave no finer step, since they
sped the tree up. So where the turns leave the mean short of the target,
one root buffer takes the cell of a short list (``settings(delay_cells)``)
that brings the mean nearest it. With 320.5 ps that gave a mean of
319.3 ps and leaves of 281.9 to 346.2 ps with the derates (runs 36 and 37).
With each entry of the edge store a register of its own (section 14.6) the
placement and the tree came out otherwise, and the routed leaves spread
over 20 ps instead of 16: 320.5 ps then left the early end at 279.7 ps,
and 322 ps, the target of sign-off, gives 283.0 to 348.2 ps with the
derates (run 39), 3.0 ps inside at the early end and 1.8 ps at the late
end.

The nominal window of 301.8 to 326.6 ps comes from 1.2's two end leaves,
and the derates move each leaf by its own factor. In runs 31 and 32 the late
end failed with every nominal leaf under 326.6 ps, and in run 32 the latest
leaves with the derates were the controller's registers. Every tree is
therefore judged with the derates, and the nominal figures only set the
target.

14.6 Closure
------------

The stages are 1.0's, with 1.3's own copies of placement (release 1.1's
spare clusters, the gates, port buffers and repair), clock tree (4_1, with
setup repair alone) and hold in ``shift`` (5_3_hold_shift, the grade's),
and two stages of its own: hold behind the tree (4_2_tree_hold) and hold
mended after the limits stage (5_5_hold_eco).
Synthesis runs at 1.0 ns and no faster, with 1.0's script and leakage
price, so RVT comes first.

Hold behind the tree is a stage of its own with the fast corner alone, from
run 33 on. In run 32 the tree stage's hold repair with both corners loaded
found 3,720 endpoints under the 10 ps margin and put in 4,126 buffers. Of
those endpoints 3,373 are scan-data inputs (SI) whose chain hop runs from a
flop of one gated branch to a flop of another. A hop has no logic between
its flops, so the difference between the two branches' arrivals falls on
its hold slack. With FF alone the same repair still found 3,694 endpoints
(run 33), so the mixed corners were not the cause. Run 33's 10,768 hold
buffers take 0.171 mW at full load (measured), and they were left.

Hold is repaired at FF alone in both modes after the repair on extracted
wires, as in the 1.2 GHz grade. Runs 32 to 36 ran that repair with the
slow corner alone, and runs 34 to 36 let it also size down cells on paths
with more setup slack than 1% of the period above a margin, since a
smaller cell switches less capacitance. With no margin it saved 0.35 mW
(1.6% of the standard cells) and took the setup slack at SS from +49.8 to
+12.0 ps (run 34); above a 20 ps margin it saved 0.02 mW (run 36). The
saving doesn't pay for the setup margin that a chip team needs, so run 37,
the layout of the first sign-off, repairs on extracted wires with 1.0's
stage, both corners loaded, and ends at +65.7 ps of setup at SS on the
layout tool's extraction.

The first whole sign-off (run 38) failed on two counts of the design. Its
reading of the RTL kept each lane's edge store, one array whose entries 16
clocks write, as a memory that it can't model; each entry is now a
register of its own (``entry_store[i].data``), and the store a packed
vector of them for the read multiplexer, with the same function, cells and
area. And release 1.0's limits stage, which runs after the hold stages,
sized up the hold buffer that drives the long wire from ``scan_in[5]`` to
the first flop of chain 5 to mend its slew at SS, which left hold at FF
at -5.1 ps in sign-off. A stage after it (``5_5_hold_eco``) puts a delay
cell (``HB3xp67``) in front of each endpoint under 5 ps of hold slack at
FF, beside its pin, so that the sized-up driver keeps the wire; on run
37's database it took three endpoints to +5.2 ps. On the final layout (run
39) it took three data pins of ``u_posterior_2``'s memory from 3.5 to 4.7
ps to +5.1 ps on the layout tool's extraction; sign-off reads the worst
hold at FF at +3.4 ps, at another data pin of that memory, whose view is
typical only (run 40).

In 1.3 the tree stage's estimate of the ``clk`` leaves runs 11 to 15 ps
later than their routed arrivals at the early end (run 33 estimated 316.6
to 329.4 ps nominal and ended at 302.7 to 318.6 ps), so the clock-tree
check judges the window on extracted wires once the tree is routed
(5_1_route) and on the final layout.

Synthesis gave 62,104 cells (1.2: 76,067), 19,894 of them registers, in
11,815.2 um2 with scan flops, with 90.7% RVT, 8.7% LVT and 0.7% SLVT. With
the macros that is 48.8% of 1.2's core at the start, beside 1.0's 52.06%,
and the outline governs, as for the grade (finding 32). Run 37 holds 79,693
cells in 13,189.9 um2, and the signed-off layout (run 39, sign-off run 40)
79,120 cells in 13,143.9 um2 (1.2: 86,551 cells, 13,873.8 um2); the
floorplan check reads 50.4% utilization after placement. The shares of the
final cells in runs 30 to 37 are given with each attempt in section 14.8
(1.2: RVT 92.63%, LVT 4.67%, SLVT 2.70%). No cell was swapped by hand.

14.7 Scan
---------

The chains are eight by clock, stitched by location after the first global
placement, as in 1.0. The flops behind the new gates are in the ``clk``
chains, and every gated clock comes from ``clk``, so no lockup latch is
needed. ``scan_en`` opens every gate through its test enable, so the chains
shift through gated flops, and in capture the enables run as in function.
``test_mode`` takes the resets past their synchronizers and opens no gate
(section 7.5). A gate opened by ``test_mode`` would stay open in capture and
hide its clock from the hold repair of mode ``shift`` (finding 38). The scan
shift simulation through every chain is one of 1.3's own checks.

The mutant check of the first 1.3 RTL (run 29) caught 27 of 30 and 14 of 20,
against bars of 26 and 14 (*masirah_bpd Release 1.3 Mutant Check*, section
1). Five survivors are 1.2's. Three that 1.2's proof showed equivalent stand
unproved, since the proof can't model a store written by 16 clocks. Mutant
9, a regfile write gate's SE held at 1, is new and costs power only. The
whole sign-off of the final RTL, whose store is registers (run 40), caught
28 of 30 and 16 of 20: the proof settled the three that run 29 left
unproved, and mutant 9 still survives the bench.

The gate test (``tests/mutants_1_3``, ``make mutants-1.3``) binds a check
to each of 34 gates (the datapath gate, the 16 entry gates and the 17 macro
gates) in every bench run. A gated clock must rise exactly once in a cycle
whose enable was 1 and never in one whose enable was 0. The test passes on
1.3 and fails on each of six mutants of the gating (``make
mutants-1.3-bad``), of which the top-level bench catches only a shifted
entry decode. The bench passes on ``entry_fold_valid``, an entry gate that
opens without a fold, in all 11 runs. The write address then names the
entry that the next fold loads, and in none of the runs did an output read
an extra load. That holds for the test tables, not for every table, so
this enable rests on the gate test. Sign-off's mutant score doesn't count the gate test, which
reaches inside the design, and it checks the test enables only for staying
closed.

14.8 Sign-off and outcome
-------------------------

``signoff/masirah_bpd_1_3.toml`` includes 1.3's locked limits and freezes
ports, pins, pin order and outline against 1.2's final DEF. ``make
signoff-1.3`` runs the whole sign-off and every own check on 1.3, with the
pin shapes against 1.2's, the register-file test, the trial tree's window,
the gate test and its mutants, the paths by class and the power by group.

The attempts are given in the following table, with the final window of
``clk`` at SS with the derates, the project's power estimate at TT on the
full-load interval, and the flavour shares of the final cells (runs 30 to
37, ``runs/30_attempts_1_3.rst``). The macro views gave 20.05 mW in every
measured attempt.

=====  =========================================  ==============  ======  ==========  ============  ==================
Run    Change                                     ``clk`` (ps)    Window  Standard    Idle (mW,     RVT, LVT, SLVT
                                                                          cells (mW)  ratio)        (%)
=====  =========================================  ==============  ======  ==========  ============  ==================
30     All 40 gates above the ``clk`` pin,        273.2 to 334.9  Fail    22.105      2.879, 13.0%  92.38, 4.65, 2.98
       target 316 ps
31     34 gates at the datapath's centre,         287.8 to 351.1  Fail    22.023      2.815, 12.8%  92.33, 4.77, 2.90
       327 ps on both clocks
32     Targets 323 and 316 ps, repair after       286.0 to 350.6  Fail    not         not           93.22, 3.61, 3.17
       routing at SS alone                                                measured    measured
33     Hold behind the tree at FF alone,          280.8 to 343.6  Pass    22.231      2.842, 12.8%  94.08, 3.28, 2.64
       target 320 ps
34     Target 322 ps, sizing down after           287.0 to 350.5  Fail    21.877      2.750, 12.6%  95.71, 2.47, 1.82
       routing with no margin
35     Target 320.5 ps within 1 ps, sizing        280.7 to 343.6  Pass    not         not           95.27, 2.91, 1.82
       down above 20 ps                                                   measured    measured
36     One root buffer takes the nearest cell     281.9 to 346.2  Pass    22.212      2.840, 12.8%  93.83, 3.38, 2.79
37     1.0's repair after routing, no sizing      281.9 to 346.2  Pass    22.208      2.838, 12.8%  93.85, 3.38, 2.76
       down
39     Store entries as registers, hold after     283.0 to 348.2  Pass    21.731      2.699, 12.4%  93.41, 3.77, 2.82
       the limits stage, target 322 ps
=====  =========================================  ==============  ======  ==========  ============  ==================

Run 38, the first whole sign-off, on run 37's layout, is given in section
14.6. On run 37's figures the standard cells take 7.49 mW less than in run 27
(registers 12.202 against 17.158 mW, clock 5.205 against 7.397 mW, logic
4.801 against 5.145 mW) and the macro views 13.87 mW less, as section 14.2
estimated, 65.25 mW in all by the project's estimate.

Sign-off's figures of 1.3 (run 40, on run 39's layout) are given in the following table beside
release 1.2's (run 18). The power and IR drop rest on the typical-only SRAM
views.

=========================================  ======================  ======================
Figure                                     Release 1.2             Release 1.3
=========================================  ======================  ======================
Sign-off result                            SIGNOFF PASS            SIGNOFF PASS
Setup at SS, hold at FF (``func``)         +48.7 ps, +9.6 ps       +49.9 ps, +3.4 ps
``clk`` leaves with the derates at SS      281.5 to 347.0 ps       283.0 to 348.2 ps
Full load at TT, standard cells, views     86.29, 29.38, 33.91 mW  64.55, 21.49, 20.06 mW
Standard cells, idle against full load     8.7%                    12.4%
SLVT share of cells                        2.70%                   2.82%
Static IR drop, VDD and VSS                0.74%, 0.94%            0.58%, 0.82%
=========================================  ======================  ======================

If three different, well-founded attempts miss a goal, the best figure
stands in the pending list with what limits it, and the hand-off and the
release run go on from the best routed database.

15 Reset mend and window latency
================================

This section records a mend of the reset logic in every release's RTL and
the layouts of releases 1.3 and 2.0 that carry it, named 1.3.1 and 2.0.1,
with the ports, pins, pin order, outline, LEF, ID and configurations of 1.3
and 2.0. Both are signed off (runs 50 and 51). They keep the layer schedule
of the earlier releases, which section 16 replaces.

15.1 Window latency
-------------------

In the earlier schedule a layer read waited for the write of its word, which
landed 13 + ``i`` cycles after the decision of the last read of its slice
for the slice's ``i``-th edge, reads followed table order, and a post pass
of up to 120 reads followed each layer pass. On tables whose layers first
read the words that the layer before wrote last, each layer boundary waited
up to about 13 + ``d`` cycles, and a window took up to 1,946 cycles (run 44).
The cycle model ``scripts/latency_model.py`` keeps that schedule as its
policy ``table``.

15.2 Resets
-----------

Both stages of each reset synchronizer sample the pin, so the synchronized
resets change only at clock edges, and the AXI slave closes an access that
``rst_n`` cuts instead of clearing its toggle (sections 7.2 and 7.3). The
synchronizer registers and ``channel_live`` are scan registers, so chain 6
holds 2,829 registers and chain 7 holds 92. In mode ``func`` the reset pins
have no hold check and keep a bound of two periods of their clock from the
reference register's clock arrival, where their input delay starts (section
9.1). Each pin's only other reader is the kept bypass gate of section 7.3,
which ``test_mode`` at 0 holds at 0.

15.3 Layouts and window trim
----------------------------

1.3.1 and 2.0.1 run the flows of 1.3 and 2.0 on the mended RTL. In each the
routed tree of ``clk`` came out with one or two gated branches a little under
the window's early end, or its late end a little over 350 ps, although the
estimate fitted. A stage after the limits stage (``flow/window_trim.tcl``,
``5_4_window``) therefore takes each driver of ``clk`` leaves that lie under
281.5 ps at SS with the derates, a leaf buffer or a clock gate, and turns it
to the next slower flavour of its cell, which has the same footprint and pin
shapes, so no wire moves. A turn is kept only where that driver's leaves
then lie within 281.5 to 348.5 ps and the design keeps 10 ps of setup at SS
and 5 ps of hold at FF, or what it had before. The trim only lifts early
branches, so the tree target puts the late end inside the window: 1.3.1's
moves from 322 to 317 ps, where the late end came to 352.6 ps, and 2.0.1's
from 319 to 316 ps, where the estimated tree's late end came to 350.7 ps.
1.3.1's window check judges the trimmed routed tree and the final layout.
The results on the signed-off layouts are given in the following table
(run 49); run 46 gives the earlier attempts.

===========  ===========  ==============  =============================  ============================
Release      Tree target  Drivers turned  ``clk`` leaves with derates,   Layout tool, setup at SS
                                          final, extracted               and hold at FF after trim
===========  ===========  ==============  =============================  ============================
1.3.1        317 ps       0               281.7 to 345.8 ps              +101.5 ps, +10.8 ps
2.0.1        316 ps       88              281.2 to 344.9 ps              +54.2 ps, +11.0 ps
===========  ===========  ==============  =============================  ============================

16 Schedule mend and AXI reset: releases 1.3.2 and 2.0.2
========================================================

This section records the change of the layer schedule to that of sections
4 and 5, in every release's RTL, the mend of the AXI slave of every release
(section 7.2), and the layouts of releases 1.3 and 2.0 that carry both,
named 1.3.2 and 2.0.2, with the ports, pins, pin order, outline, LEF, ID and
configurations of 1.3 and 2.0.

16.1 Window latency
-------------------

The earlier schedule spent 528 reads of a window on post passes after the
layer passes, and on tables A and B of run 44 its layer passes stalled a
further 413 and 569 cycles. The new schedule forms each state from the
layer's last write of its word, so those reads go, and it orders the reads
of each slice for the layer that follows. The cycle model's policy
``lookahead`` reproduces the RTL's latency on every table compared (874
legal tables, seven of them cycle by cycle against a trace of the
controller). The latencies of the RTL are given in the following table
(run 54).

========================  =====================  ==========================
Table                     Earlier schedule       Schedule of sections 4, 5
========================  =====================  ==========================
Base                      1,373                  1,082
Stall                     1,451                  1,082
Degree 16                 1,419                  1,152
Saturation                1,371                  1,088
A (run 44)                1,771                  1,198
B (run 44)                1,946                  1,508
C (run 44)                1,742                  1,508
Longest found by search   1,941                  1,600
========================  =====================  ==========================

The search is the model's hill climb and annealing over legal tables,
started from random tables and from the tables of run 44 and the review. Its
longest tables take exactly 1,600 cycles, have layers of degree 10, 4, 6, 6,
7 and 7, and leave one column block unnamed, whose virtual pulses wait for
the recheck of the iteration before, so each iteration waits for that
recheck. The search is not a proof, and it leaves no margin. The bench holds
three of these tables, with A to C and three random tables, to 1,600 cycles
in every release's runs.

16.2 Layouts
------------

The controller's logic is about three times its earlier size, some 20,000
cells. Release 1.0's control strip fences the registers of its units, and
the fence keeps every other cell out, the controller's logic and its tree
and repair buffers included. That logic then piled against the fence's north
edge, where detailed routing left shorts with strips of 15 and 27 um. In
1.3.2 and 2.0.2 the controller is therefore placed without a fence, beside
the datapath that it drives, and the strip keeps the syndrome buffer, the
AXI slave and the reset synchronizers at 1.0's height of 15 um, in a file of
each release that the floorplan reads (run 56). The controller's clock
branch is then shorter, so the tree targets are 314 ps (1.3) and 316 ps
(2.0). The results are given in the following table, from the layout tool's
extraction.

===========  ===========  ==============  ======================  ==========================
Release      Tree target  Drivers turned  ``clk`` leaves with     Setup at SS, hold at FF
                                          the derates             at the limits stage
===========  ===========  ==============  ======================  ==========================
1.3.2        314 ps       377             281.3 to 341.5 ps       +101.8 ps, +12.0 ps
2.0.2        316 ps       0               283.7 to 339.7 ps       +21.4 ps, +11.8 ps
===========  ===========  ==============  ======================  ==========================

The first global route's overflow fell from 4,669 tracks with the fence to
1,739 without it (2.0.2), no area is above the router's capacity, and
detailed routing ends with no violation.

Release 1.0's flow places the controller without a fence too, in its own
floorplan settings, for release 1.0.2: fenced, its detailed routing left 29
violations (run 59). Its tree target stays at 316 ps, and ``clk`` leaves
282.8 to 340.0 ps with the derates. It also gains the hold stage of mode
shift that the flows of 1.3 and 2.0 have, since the reset pins' budgets in
that mode follow the mean clock arrival while each synchronizer's first
stage hangs on a late leaf. The route stage of every flow stops on any
violation that detailed routing leaves.
