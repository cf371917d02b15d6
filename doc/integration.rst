.. ==========================================================================
.. integration.rst  Notes for integrating the macro in the row
.. ==========================================================================

================================
masirah_bpd Integration Notes
================================

1 Outline
=========

masirah_bpd is a hardened ASAP7 macro that decodes the syndrome windows of
one logical-qubit patch. The qubit controller abuts eight instances in one
row and gives each its patch number over AXI. Behaviour at the ports and
registers is given in the *masirah_bpd Interface Specification*, and the
design in the *masirah_bpd Design Specification*.

The core is a rectangle 1.4 times as tall as it is wide, and the outline
adds a margin of 2.16 um on every side for the supply ring. The instances
are placed side by side at a pitch of one outline width, all in R0. The
sizes of run 09 are given in the following table. The outline of the
hand-off LEF is the one that counts.

=====================  ==========================================
Item                   Value
=====================  ==========================================
Outline                166.644 x 231.390 um, 38,560 um2
Core                   162.324 x 227.070 um
Row pitch              166.644 um
Row of eight           8 x 166.644 = 1,333.152 um
Orientation            R0, no instance mirrored
=====================  ==========================================

2 Pins and abutment
===================

Both streams enter each instance on the west edge and leave it on the east
edge two cycles later. AXI4-Lite, clocks, resets and scan use the south
edge, and the north edge has no signal pins. The pin groups of run 09 are
given in the following table, counted per edge, with offsets from the
outline's lower-left corner.

==========================================  =====  =====  ==========  ==================================
Pins                                        Count  Layer  Edge        Position
==========================================  =====  =====  ==========  ==================================
``west_syn_*`` and ``east_syn_*``           81     M4     West, east  y 24.7 to 55.5 um, 0.384 um pitch
``west_cor_*`` and ``east_cor_*``           41     M6     West, east  y 29.8 to 50.3 um, 0.512 um pitch
AXI and test inputs                         83     M5     South
AXI and test outputs, clocks and resets     53     M7     South       ``clk`` at x 82.2 um
==========================================  =====  =====  ==========  ==================================

Pin ``west_X[b]`` and pin ``east_X[b]`` have the same offset, size and
layer, so at the row pitch each east pin meets the west pin of the same name
in the next instance. The floorplan check of run 09 found all 122 stream
pairs matched. A mirrored instance would break the match. The pin table
(``views/pins.csv``) lists every pin shape with its edge, layer, offset and
size, the clock and budget of each port in both modes, and the scan chain
lengths, in the columns given in *Hand-off views* (section 4).
``make check-pins`` holds the table to the LEF and the GDS, and each
``west_X`` pin to its ``east_X`` partner.

The ends of the row are connected as given in the following table.

======================================  ==============================================
Pins                                    Connection
======================================  ==============================================
``west_syn_*`` of the first instance    Syndrome source of the controller
``west_cor_*`` of the first instance    ``west_cor_valid`` tied to 0, data to any value
``east_syn_*`` of the last instance     Unused, or a monitor
``east_cor_*`` of the last instance     Correction sink of the controller
======================================  ==============================================

A syndrome beat takes two cycles per instance, 16 cycles along the row. A
correction beat takes two cycles for each instance that it still has to
cross, after it waits for a free slot in its own instance (*masirah_bpd
Interface Specification*, section 3.5).

The supply grid of the macro uses M8 and M9 above the cell rails. Its
horizontal M8 straps, 0.144 um wide with the nets alternating every 5.4 um,
and the M8 sides of a ring in the outline margin run out to both side edges
at the same offsets, so they join across each abutment into lines along the
row. These lines are thin and only join neighbours, so the chip feeds each
instance through its supply pins, the vertical M9 straps, which run every
5.4 um for each net with the two nets 2.7 um apart (section 7). Signals use
M1 to M7, and the chip routes no signal over the macro.

3 Clocks
========

Both clocks enter at the center of the south edge. ``clk`` is 1.0 GHz, half
the DAC clock. ``axi_clk`` is 500 MHz, made from ``clk`` by a divider outside
the macro, and each rising edge of ``axi_clk`` must coincide with a rising
edge of ``clk`` at the pins. The macro times the paths between the two clocks
as synchronous, one ``clk`` period long, and has no synchronizer between them,
so the chip must balance the two pins like two sinks of one tree.

Buffers between each clock pin and its tree raise the insertion into the
specification's window of 280 to 350 ps at SS, with at most 80 ps of skew,
with the 5% derates of the timing analysis counted. The earliest leaf must
arrive no sooner than 280 ps on its early arrival and the latest no later
than 350 ps on its late arrival. The nominal arrival is the mean of the two.
The insertion of run 09, extracted after routing, is given in the following
table. The leaves are the flops and the
SRAM clock pins (clock-tree check, ``make check-clock-tree``). The mean
arrival at the registers, and the largest distance of a port register from
that mean, are those of the sign-off run.

===========  ======  ================  =================  ========  ==============
Clock        Corner  Leaves, nominal   Leaves, with the   Mean      Port register
                     (ps)              5% derates (ps)    (ps)      from mean (ps)
===========  ======  ================  =================  ========  ==============
``clk``      SS      303.3 to 323.5    281.4 to 346.7     312.4     9.7
``clk``      TT      231.3 to 250.0    215.0 to 267.5     240.6     7.0
``clk``      FF      192.7 to 211.1    179.6 to 225.7     202.6     5.1
``axi_clk``  SS      309.4 to 311.6    290.9 to 330.6     309.7     1.2
``axi_clk``  TT      236.9 to 238.8    223.1 to 253.0     237.5     1.2
``axi_clk``  FF      196.9 to 198.6    185.6 to 210.2     197.7     1.2
===========  ======  ================  =================  ========  ==============

The eight instances are identical, so their insertions are equal at each
corner, and the row balances when ``clk`` reaches the eight ``clk`` pins at
the same time, and ``axi_clk`` the eight ``axi_clk`` pins. Each instance
counts its port budgets (350 ps for the streams, 1.1 ns for AXI) from its own
mean clock arrival, and its port registers lie within the last column of the
table from that mean. Two abutted neighbours therefore clock their stream
registers at the same mean arrival, each within that distance of it, and the
cycle across the abutment is shared between the east pin path of one
instance and the west pin path of the next. Both paths are short, because the stream registers sit
at the edges. A difference between the arrivals at two neighbours' ``clk``
pins adds to the path across the abutment, and section 4 gives how much of
it the path can take.

4 Hold across an abutment
=========================

The stream pass-through between two instances is a register-to-register path
across the abutment. The model check of run 09 (``make check-models``)
timed two abutted instances, with one clock source on both clock pins, flat
and with the Liberty models, with 5% OCV and the specification's
uncertainty. The worst slacks across the abutment are given in the following
table.

======  ========================  ========================
Corner  Setup, flat and model     Hold, flat and model
        (ps)                      (ps)
======  ========================  ========================
SS      528.5, 527.7              216.4, 216.0
TT      678.4, 678.2              134.8, 134.8
FF      762.3, 761.9              87.9, 87.8
======  ========================  ========================

Hold at FF is the binding case. ``clk`` may reach an instance later than its
west neighbour by at most the FF hold slack of the table before the
pass-through fails hold, and earlier by at most the SS setup slack. The
chip's clock tree must keep the skew between neighbouring ``clk`` pins within
these bounds, less its own margins.

5 Resets
========

``rst_n`` and ``axi_rst_n`` are active low. Each may fall and rise at any
time, and each is sampled inside the macro by a two-flop synchronizer on its
own clock, so the chip need not synchronize them. ``rst_n`` must stay low for
at least two periods of ``clk``, and ``axi_rst_n`` for at least four periods
of ``axi_clk``, so that a response pending when it falls is withdrawn before
a master on the same reset leaves its reset. Both hold while the clocks run,
so a power-up reset is held until the clocks have started. The logic behind
a pin is cleared three to four edges after the pin falls. What a
reset of one domain alone does at the ports is summarized in the following
table. The *masirah_bpd Interface Specification* (section 6) gives the
complete rules.

=============  ==========================================  ==================================================
Reset alone    Stream ports                                AXI ports
=============  ==========================================  ==================================================
``rst_n``      Beats keep passing from west to east. No    An access in flight answers SLVERR. AWREADY,
               syndrome beat is captured, and queued       WREADY and ARREADY stay low until both resets are
               correction beats are dropped.               released. Registers read their reset values.
``axi_rst_n``  Unchanged, and decoding goes on.            An access in flight gets no response and may or
                                                           may not have taken effect. The ready outputs stay
                                                           low until both resets are released. Registers and
                                                           memories are unchanged.
=============  ==========================================  ==================================================

An access made in the first cycle after a reset ends is carried out
normally. After power-up the pass-through registers hold unknown values
until ``clk`` has made two rising edges, so the east outputs of the row are
valid after two cycles per instance. With ``test_mode`` at 1 and ``scan_en``
at 0 the reset pins act directly on the flops.

6 Power
=======

The macro has one supply, VDD, at 0.7 V at TT and 0.63 V at SS, and one
ground, VSS. The SRAMs are the kit's fakeram macros, whose typical-only
Liberty views carry power figures that are not those of a real memory, so
every figure that includes them is an estimate.

6.1 Full load and idle
----------------------

Full load and idle are compared on one basis, the idle-power check of run 09
(``make check-idle-power``). It analyses the final netlist at TT, with
parasitics extracted from the routed layout and the activity of the
testbench's sustained workload run on that netlist. The full-load interval
(33,566 to 43,566 ns) holds windows decoded back to back, and the idle
interval (43,766 to 47,766 ns) lies between windows, with the row passing
other patches' beats. The results are given in the following table.

==============================  ============  ============
Part                            Full load     Idle
                                (mW)          (mW)
==============================  ============  ============
Standard cells                  29.698        2.593
SRAM macros, Liberty views      33.912        1.289
==============================  ============  ============

Idle standard-cell power is 8.7% of full load, within the specification's
15%. The idle power of the SRAM macros is the leakage of their views.

6.2 Supply budget
-----------------

The chip should size the supply of each instance for the 86.29 mW of
sign-off's power analysis of run 09, at TT over the same full-load interval.
Sign-off counts each SRAM macro with the power of its Liberty view and adds
the specification's 2.0 mW for each ``fakeregfile_128x64`` and 3.0 mW for
each ``fakeram_256x128``. The parts are given in the following table.

=====================================  ============  ================================================
Part                                   Power (mW)    Basis
=====================================  ============  ================================================
Standard cells                         29.38         Kit's Liberty, sequential, combinational and
                                                     clock parts
SRAM macros, Liberty views             33.91         Typical-only fakeram views, workload activity
SRAM macros, specification's figures   23.00         7 x 2.0 + 3 x 3.0 mW
Total                                  86.29         56.91 mW of it in the SRAM macros
=====================================  ============  ================================================

The macros should be budgeted at the 56.91 mW of sign-off, not at the 23 mW
of the specification alone. The specification gives its figures only for
the IR drop analysis. The Liberty views alone already put more than that into
the macros, and neither figure rests on a real memory. The larger figure is
the conservative one for sizing the supply, and it is the power at which the
drop of section 7 was computed.
Sign-off analyses full load only, so the idle figures are those of
section 6.1.

7 IR drop
=========

The specification limits the static drop to 2% of the supply on each rail.
In the chip the drop of its grid up to the macro's M9 pins and the drop
inside the macro add, so the 2% is shared between the two levels. The
macro's share is the drop that sign-off measured in run 09, by a static
analysis at the power of section 6.2 with ideal sources on the macro's M9
pin shapes (96 on VDD, 93 on VSS). The chip's grid keeps the rest. The
shares at 0.7 V (TT) are given in the following table.

======  =============  ===================  ===========================
Rail    Limit          Macro, run 09        Chip's grid to the M9 pins
======  =============  ===================  ===========================
VDD     2% (14 mV)     0.72% (5.05 mV)      1.28% (8.95 mV)
VSS     2% (14 mV)     0.94% (6.59 mV)      1.06% (7.41 mV)
======  =============  ===================  ===========================

The macro's share rests on the estimated SRAM power of section 6.2. The
analysis took every M9 pin shape as a source, so the chip's grid must
connect to all of them for the macro's share to hold.

8 Scan chains
=============

The macro has eight scan chains. Their ports are given in the following
table.

=================  =====================================================
Port               Use
=================  =====================================================
``scan_en``        1 to shift, 0 in functional mode
``test_mode``      1 in test, 0 in functional mode
``scan_in[6:0]``   Chains 0 to 6, flops on ``clk``
``scan_in[7]``     Chain 7, flops on ``axi_clk``
``scan_out[7:0]``  Chain outputs, 0 in functional mode
=================  =====================================================

The chain lengths of run 09 are given in the following table. The pin table
of the hand-off gives those of the delivered layout.

=========  ============  ==================
Chain      Clock         Flops
=========  ============  ==================
0 to 5     ``clk``       2,827 each
6          ``clk``       2,823
7          ``axi_clk``   89
=========  ============  ==================

Chains are shifted at 200 MHz, with both clock pins at 5.0 ns and each scan
port timed to 2.0 ns. Each chain holds the flops of one clock, so the chip can
join the same chain of several instances without lockup latches, as long as
the clocks of the row are balanced as in section 3. The kit's scan flop has
an inverted output only, so a pattern is inverted at each stage.

9 Hand-off views
================

The views handed to the chip team are built from the final layout into
``build/handoff`` by ``make handoff handoff-models``, and ``make signoff``
builds them from a clean checkout. ``make views`` copies the LEF, the
Liberty models, the SDC and the pin table into ``views/``, where they are
committed. The views, with the target and script that build each, are given
in the following table.

================  ===================================================  ==========================================
View              Contents                                             Built by
================  ===================================================  ==========================================
GDS               Layout of the macro, with the fakeram macros as      ``make handoff``, merged by
                  empty cells                                          ``flow/gds.py``
LEF               Outline, pins with layers and offsets, obstructions  ``make handoff``, ``flow/handoff.tcl``
                  on M1 to M8, M9 supply pins
Liberty           Timing models at SS 0.63 V 100 C, TT and FF, one     ``make handoff-models``,
                  corner each, written from constraints without        ``scripts/write_models.tcl``
                  driving cells
Netlist           Routed Verilog netlist with scan chains, with and    ``make handoff``, ``flow/handoff.tcl``
                  without supply pins
SPEF              Parasitics of the routed layout, one extraction for  ``make handoff``,
                  SS, TT and FF, since the kit has one set of rules    ``flow/handoff_spef.tcl``
SDC               Constraints of the ``func`` and ``shift`` modes in   ``make handoff``,
                  plain SDC, with each port budget counted from a      ``flow/handoff_sdc.tcl``
                  named register's clock pin
Pin table         Every pin shape with its edge, layer, offset and     ``make handoff``,
                  size, the clock and budget of each port in both      ``flow/pin_table.tcl``
                  modes, and the scan chain lengths
================  ===================================================  ==========================================

The Liberty models time two abutted instances' pass-through paths within 5 ps
of flat timing, which the model check on two abutted instances records. The
hand-off netlist, SPEF and SDC timed alone in OpenSTA give the sign-off
run's worst setup and hold slack within 2 ps. In shift mode OpenSTA needs
the kit's flip-flop files without the condition ``(ENA) + (!ENA * SE)`` on
the clock gates' clock arcs, or it passes no rising edge through a gate
whose test enable is held at 1. The views, their checks and the figures of
run 09 are given in *Hand-off views*.

10 Known limits
===============

* The SRAMs are the kit's fakeram macros, with abstract layouts and a typical
  view only. Their timing is derated by 10% at every corner, and the timing,
  power and IR drop figures that rest on them are estimates.
* The insertion window is met with the 5% derates, but narrowly: in run 09
  the earliest ``clk`` leaf at SS arrives 1.4 ps after 280 ps and the latest
  3.3 ps before 350 ps (section 3).
* Only the ``func`` and ``shift`` modes are constrained and signed off.
  Capture timing and test patterns are not part of the hand-off.
* The decode latency is at most 1,600 cycles only while windows arrive no
  more often than one every 2,000 cycles and the correction stream has free
  slots. A local correction beat waits while beats pass from the west, and is
  dropped with ERRORS.QUEUE_FULL when its queue of two is full.
* Each instance must be given a patch number of its own. Two instances with
  one number both decode that patch's windows.
* A graph table that breaks the rules of the *masirah_bpd Interface
  Specification* (section 4.4) gives an undefined result, though every window
  still finishes.
* The macro has one supply with no power switch or retention.
* The sign-off state of the macro, with any open item, is given in the
  README.

11 Release 1.1
==============

Release 1.1 is a functional ECO on the layout of release 1.0 (*masirah_bpd
Design Specification*, section 11). For the row it changes only the
following; outline, pins, pin order, clocks, budgets, resets, streams and
supplies are 1.0's, and ``[frozen]`` of its sign-off holds them so (run 62).

* The register file gains FAILURES at 0x0028, and ID reads 0x4250_4402
  (*masirah_bpd Interface Specification*, sections 4.2 and 4.3). Software
  tells the releases apart by ID.
* Chain 1 holds 3,169 flops, 16 more than in 1.0; the other chains are
  unchanged. The pin table of 1.1 gives the lengths.
* The views of 1.1 are in ``views/release_1_1/``, beside 1.0's, and are built
  by ``make handoff-1.1 handoff-models-1.1`` into ``build/release_1_1/handoff``.
* The figures of 1.1 (run 62): setup +88.1 ps and hold +10.5 ps at SS and
  FF; ``clk`` leaves 282.9 to 341.1 ps at SS with the derates (nominal 304.3
  to 318.9 ps), ``axi_clk`` 288.5 to 329.0 ps; clock latency 313.4 ps at SS;
  77.45 mW at TT; static IR drop 0.82% on the worst rail; the Liberty models
  within 0.87 ps of flat timing.
* The macro holds 266 spare cells named ``spare_*`` in 14 clusters, with
  inputs tied low and outputs open, for later metal-only fixes. Their two
  flops per cluster are in no scan chain.

12 Release 1.2
==============

Release 1.2 is a metal-only fix on the layout of release 1.1 (*masirah_bpd
Design Specification*, section 12): only M1 to M4 and the vias V1 to V3
differ from 1.1, so a wafer lot held before metal can take it. For the row
it changes only the following; everything else is as in 1.1, and
``[frozen]`` of its sign-off holds ports, pins, pin order, outline,
placement, base layers, the clock tree and the wires from V4 up.

* FAILURES holds at 0xFFFF and clears when read, and a failing beat counted
  in the cycle of the read is the first of the new count; ID reads
  0x4250_4403 (*masirah_bpd Interface Specification*, sections 4.2 and 4.3).
  Software that polls FAILURES reads the count since its last read, and
  0xFFFF means 65,535 or more.
* The scan chains are 1.1's. Six of the 252 spare cells are in use, all in
  cluster ``control_m``; the clusters keep the rest.
* The views of 1.2 are in ``views/release_1_2/`` and are built by ``make
  handoff-1.2 handoff-models-1.2`` into ``build/release_1_2/handoff``.
* The figures of 1.2 (run 63): setup +29.4 ps at SS, on the change's own
  saturation path, and hold +10.4 ps at FF; ``clk`` leaves 282.9 to 341.2 ps
  at SS with the derates; power, IR drop and the Liberty models as in 1.1.

13 Release 2.0, the 1.2 GHz grade
=================================

Release 2.0 is a second grade of the macro (*masirah_bpd Design
Specification*, section 13), level ``masirah_bpd_1200mhz``, for a row whose
DAC runs at 2.4 GS/s. It has release 1.2's function, registers, ID
(0x4250_4403), streams and cycle counts, and release 1.2's outline, pins and
pin order: its LEF equals 1.2's, and its pin table has the same shapes
(``make check-pins-1200mhz``), so it takes 1.2's place in the row with the
same abutment and the same supply pins. The placement, the clock tree and
the chains are its own. Everything of sections 1 to 10 holds as for 1.0,
except the following, whose figures are those of run 24.

* **Clocks.** ``clk`` runs at 1.2 GHz (833 ps) and ``axi_clk`` at 600 MHz
  (1,666 ps), divided from ``clk`` outside with the same fixed phase; scan
  shift stays at 200 MHz on both pins. The budgets outside the ports stay
  350 ps for the streams and 1.1 ns for AXI, and the test and reset pins
  take half their clock's period, 416.5 and 833 ps. The insertion of the
  grade is given in the following table (the leaves are the flops and the
  SRAM clock pins; means and port registers from the sign-off run).

  ===========  ======  ================  =================  ========  ==============
  Clock        Corner  Leaves, nominal   Leaves, with the   Mean      Port register
                       (ps)              5% derates (ps)    (ps)      from mean (ps)
  ===========  ======  ================  =================  ========  ==============
  ``clk``      SS      305.8 to 324.3    283.8 to 348.0     318.0     9.2
  ``clk``      TT      229.7 to 245.9    213.6 to 263.5     240.0     7.9
  ``clk``      FF      187.5 to 203.0    174.7 to 217.1     197.1     7.3
  ``axi_clk``  SS      318.9 to 322.0    299.7 to 341.6     320.3     1.8
  ``axi_clk``  TT      242.5 to 245.2    228.3 to 259.8     243.8     1.5
  ``axi_clk``  FF      200.0 to 202.4    188.5 to 214.2     201.2     1.4
  ===========  ======  ================  =================  ========  ==============

  The grade's mean arrival of ``clk`` at SS is 318.0 ps, against 312.4 ps
  in release 1.0 (run 09). A row takes eight instances of one grade, whose
  insertions are equal; a row that mixed grades would have to balance the
  pins of each grade apart by these means.
* **Hold across an abutment.** The grade's Liberty models time two abutted
  instances at 833 ps within 1.01 ps of flat timing for setup and 0.64 ps
  for hold, over 732 paths at SS, TT and FF, and the hand-off netlist, SPEF
  and SDC timed alone lie within 0.07 ps of sign-off. Hold inside the grade
  is +10.2 ps at FF.
* **Power.** 103.32 mW per instance at full load at TT (sign-off's
  estimate on the workload at 1.2 GHz), 67.99 mW of it in the SRAM macros
  taken at 2.4 and 3.6 mW each; the standard cells take 35.70 mW at full
  load and 3.07 mW idle (8.6%).
* **IR drop.** The macro takes 0.75% on VDD and 1.13% on VSS, which leaves
  1.25% and 0.87% of the 2% for the chip's grid.
* **Scan.** Eight chains by clock as in section 8, of 2,829 flops each on
  chains 0 to 5, 2,827 on chain 6 (``clk``) and 89 on chain 7
  (``axi_clk``); the 28 spare flops are in no chain. The grade's
  constraints time ``scan_en`` live in mode ``shift`` against its 2.0 ns
  budget, with ``test_mode`` at 1: its worst setup path at SS has
  +1,503.7 ps and its hold at FF is met, so the chip's tester may move it
  anywhere within 2.0 ns after the clock edge.
* **Views.** ``views/grade_1200mhz/`` holds the grade's LEF, Liberty at SS,
  TT and FF, SDC of both modes and pin table, built by ``make
  handoff-1200mhz handoff-models-1200mhz`` into
  ``build/grade_1200mhz/handoff`` with the GDS, netlists and SPEF.

14 Release 1.3
==============

Release 1.3 is a lower-power implementation of release 1.2's function at
1.0 GHz (*masirah_bpd Design Specification*, section 14), level
``masirah_bpd_1_3``, and a drop-in for 1.2. Its function, registers, ID
(0x4250_4403), streams, cycle counts, clocks and budgets are 1.2's, and so
are its outline, pins, pin order and LEF. ``[frozen]`` of its sign-off holds
ports, pins, pin order and outline against 1.2's final layout, and ``make
check-pins-1.3`` compares every pin shape and the outline with 1.2's pin
table, so it takes 1.2's place in the row with the same abutment and supply
pins. Both passed on the final layout (run 40): ``frozen`` found no change
of ports, pins, pin order or outline, and all 661 pin shapes and the
outline equal 1.2's. The
placement, the clock tree and the chains are its own. Everything of
sections 1 to 12 holds as for 1.2, except the following.

* **Identity.** ID reads 0x4250_4403 in 1.2 and 1.3 alike, so software
  can't tell the two releases apart by ID.
* **Clocks.** The insertion window stays 280 to 350 ps at SS with the
  derates, on a tree of 1.3's own with clock gates at every SRAM clock pin
  and at the lanes' edge stores. Its mean arrival of ``clk`` at SS is
  315.9 ps (241.1 ps at TT, 200.4 ps at FF; sign-off, run 40), against
  312.4 ps in releases 1.0 to 1.2 (run 09), and its leaves lie within 283.0
  to 348.2 ps with the derates; its port registers lie within 9.3 ps of
  the mean at SS. ``axi_clk``'s mean at SS is 319.7 ps. A row that mixes
  1.2 and 1.3 instances must balance each instance's ``clk`` pin by its own release's mean, within the bounds of
  section 4.
* **Power.** Sign-off counts the parts of section 6.2 in the same way, on
  the same full-load interval in mode ``func``, and 1.3's locked limits
  hold the total to at most 75.0 mW and the standard cells to at most
  25.0 mW. The chip should size each instance's supply at sign-off's figure
  of run 40, given in the following table beside 1.2's.

  =====================================  ============  ============  ==========================================
  Part                                   1.2, run 18   1.3, run 40   Basis
                                         (mW)          (mW)
  =====================================  ============  ============  ==========================================
  Standard cells                         29.38         21.49         Kit's Liberty
  SRAM macros, Liberty views             33.91         20.06         Typical-only fakeram views, an estimate
  SRAM macros, specification's figures   23.00         23.00         7 x 2.0 + 3 x 3.0 mW
  Total                                  86.29         64.55
  =====================================  ============  ============  ==========================================

  Every SRAM clock pin of 1.3 sees an edge only in a cycle of its own
  access. The views charge an idle clock edge as much as an access, so the
  fall of their part, some 13.9 mW, is an estimate and rests on no real
  memory. The standard-cell part rests on no SRAM view. By the
  project's estimate on the signed-off layout (run 40) the standard cells
  take 21.731 mW and the views 20.063 mW at full load.
* **Idle.** Between windows, with the row passing other patches' beats,
  the standard cells of the signed-off layout (run 40) take 2.699 mW,
  12.4% of their full load of 21.731 mW by the same estimate, against
  2.594 mW and 8.7% in 1.2.
* **IR drop.** The drop is computed as in section 7, at 1.3's sign-off
  power. The macro's share on VDD and VSS is 0.58% and 0.82% (run 40), against
  0.74% and 0.94% in 1.2, and the chip's grid keeps the rest of the 2%.
* **Scan.** Eight chains by clock, as in section 8, with 1.3's lengths in
  its pin table. ``scan_en`` opens every clock gate, the new ones too,
  through its test enable, so the chains shift through gated flops, and
  ``test_mode`` opens no gate. The released constraints of 1.0 to 1.2 hold
  ``scan_en`` at 0 in ``func`` and at 1 in ``shift``, so its change between
  shift and capture stays untimed in those releases. The constraints of
  1.3, like those of 2.0, time it live in mode ``shift`` against its 2.0 ns
  budget, with ``test_mode`` at 1.
* **Views.** ``make views-1.3`` builds the LEF, the Liberty models at SS, TT
  and FF, the SDC of both modes and the pin table into
  ``build/release_1_3/handoff``, with the GDS, netlists and SPEF, and
  copies them to ``views/release_1_3/``.
