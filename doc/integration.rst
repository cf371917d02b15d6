.. ==========================================================================
.. integration.rst  Notes for integrating the macro in the row
.. ==========================================================================

================================
masirah_bpd Integration Notes
================================

1 Macro
=======

masirah_bpd is a hardened ASAP7 macro that decodes the syndrome windows of
one logical-qubit patch. Eight instances are abutted in one row, in the same
orientation, and each one is given its patch number over AXI. Both streams
enter each instance on the west edge and leave it on the east edge exactly
two cycles later. AXI4-Lite, clocks, resets and scan use the south edge, and
the north edge has no pins.

The core is a rectangle 1.4 times as tall as it is wide, and the outline
adds a margin of 2.16 um on every side, which gives 166.644 x 231.390 um
(run 07). The outline of the hand-off LEF is the one that counts.
Behaviour at the ports and registers is given in the *masirah_bpd Interface
Specification*, and the design in the *masirah_bpd Design Specification*.

2 Abutment
==========

The instances are placed at a pitch equal to the outline width, all in R0.
Every east pin then meets the west pin of the same name in the next instance,
since pin ``east_X[b]`` and pin ``west_X[b]`` have the same offset and layer.
Stream pins are on M4 and M6, in the south part of both side edges. A flipped
instance would break this match, so no instance is mirrored.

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
at identical offsets, so they join across each abutment into lines along the
whole row. These lines are thin and only join neighbours, so the chip feeds
every instance through its own supply pins, the vertical M9 straps, which run
every 10.8 um for each net.
Signals use M1 to M7, and the chip routes no signal over the macro.

3 Clocking
==========

Both clocks enter at the center of the south edge. ``clk`` is 1.0 GHz, half
the DAC clock. ``axi_clk`` is 500 MHz, made from ``clk`` by a divider outside
the macro, and every rising edge of ``axi_clk`` must coincide with a rising
edge of ``clk`` at the pins. The macro times the paths between the two clocks
as synchronous, one ``clk`` period long, and has no synchronizer between them,
so the two pins must be balanced like two sinks of one tree.

The clock insertion inside the macro is built to lie between 280 and 350 ps
at SS, read without the derates of the timing analysis, with at most 80 ps of
skew, for both clocks. The eight instances are identical, so
their insertions are equal at any corner, and the row balances when ``clk``
arrives at the eight ``clk`` pins together, and ``axi_clk`` likewise. The
stream pass-through between two instances is a register-to-register path
across the abutment. Its hold slack, read from the Liberty models at FF,
bounds how much later ``clk`` may arrive at an instance than at its west
neighbour. The measured figures are given in the following table.

=============================================  =====================  ======================
Figure                                         Value                  Source
=============================================  =====================  ======================
Mean insertion of ``clk``, SS and FF           296.5 ps, 193.6 ps     Run 07, sign-off
Mean insertion of ``axi_clk``, SS and FF       305.6 ps, 195.0 ps     Run 07, sign-off
Leaves of ``clk`` at SS, nominal               285.8 to 308.2 ps      Run 07, own check
Leaves of ``clk`` at SS with 5% derates        264.6 to 330.9 ps      Run 07, own check
Hold slack across an abutment at FF, flat      89.3 ps, 89.2 ps       Run 07, Liberty model
timing and Liberty models                                             check
=============================================  =====================  ======================

The insertion is raised to its window by buffers between each clock pin and
its tree, so the chip sees the same insertion on both clocks of every
instance. The hold slack across an abutment is 135 ps at TT and 214 ps at SS
in the same check, so at FF ``clk`` may reach an instance up to about 89 ps
later than its west neighbour before the pass-through fails hold.

4 Resets
========

``rst_n`` and ``axi_rst_n`` are active low. Each may be asserted
asynchronously, and each is released inside the macro through a two-flop
synchronizer on its own clock, so the chip need not synchronize them. A reset
of one domain alone has the effect given in the *masirah_bpd Interface
Specification* (section 6). The stream pass-through is never reset, so the
row keeps passing beats while any instance is in reset. After power-up the
pass-through registers hold unknown values until ``clk`` has made two rising
edges, so the east outputs of the row are valid after two cycles per
instance. In ``test_mode`` the reset pins act directly on the flops.

5 Scan
======

The macro has eight scan chains. The ports are given in the following table.

=================  =====================================================
Port               Use
=================  =====================================================
``scan_en``        1 to shift, 0 in functional mode
``test_mode``      1 in test, 0 in functional mode
``scan_in[6:0]``   Chains 0 to 6, flops on ``clk``
``scan_in[7]``     Chain 7, flops on ``axi_clk``
``scan_out[7:0]``  Chain outputs, 0 in functional mode
=================  =====================================================

Chains are shifted at 200 MHz, with both clock pins at 5.0 ns and every scan
port timed to 2.0 ns. Each chain holds the flops of one clock, so the chip can
join the same chain of several instances without lockup latches, as long as
the clocks of the row are balanced as in section 3. In run 07 chains 0 to 5
held 2,827 flops each, chain 6 held 2,823 and chain 7 held 89.
The chain lengths of the hand-off are given in the pin table.

6 Power
=======

The macro has one supply, VDD, at 0.7 V typical and 0.63 V at the slow
corner, and one ground, VSS. The SRAM macros are the kit's fakeram views,
which carry no real power data, so each is counted at the specification's
2.0 mW (``fakeregfile_128x64``) or 3.0 mW (``fakeram_256x128``). Figures that
include them are estimates.

The static drop inside the macro is at most 2% of the supply on each rail,
measured from the M9 pins. The chip's grid up to those pins adds its own drop,
so the chip's budget for that part is its limit less the macro's figure below.
The macro's own drop is designed to stay under 1% (estimate).

The power figures come from the sign-off power analysis at TT, with
parasitics extracted from the routed layout and the activity of the
testbench's sustained workload run on the final netlist. The full-load
figures cover windows decoded back to back, and the idle figures an interval
between windows with the row passing other patches' beats. They are given in
the following table.

=========================================  ===================  ======================
Figure                                     Value                Source
=========================================  ===================  ======================
Total power, full load                     to be measured       sign-off power
Standard-cell power, full load             30.38 mW             idle-power check, 08:28
Macro power                                23 mW (estimate)     7 x 2.0 + 3 x 3.0 mW
Standard-cell leakage at TT                0.06 mW              idle-power check, 08:28
Standard-cell power, idle                  5.35 mW              idle-power check, 08:28
Idle standard-cell power, share of full    17.6%, limit 15%     idle-power check, 08:28
load
Static IR drop, VDD and VSS                to be measured,      sign-off IR
                                           limit 2%
=========================================  ===================  ======================

7 Hand-off views
================

The views handed to the chip team are given in the following table. The
Makefile builds all of them from a clean checkout.

================  =================================================================
View              Contents
================  =================================================================
GDS               Layout of the macro, with the fakeram macros as their kit views
LEF               Outline, pins with layers and offsets, obstructions on M1 to M8,
                  M9 supply pins
Liberty           Timing models at SS 0.63 V 100 C, TT and FF, one corner each,
                  written without the clock pins' driving cell
Netlist           Routed Verilog netlist with scan chains
SPEF              Parasitics of the routed layout
SDC               Constraints of the ``func`` and ``shift`` modes
Pin table         Every pin with its edge, layer and offset, and the scan chain
                  lengths
================  =================================================================

The Liberty models time two abutted instances' pass-through paths within 5 ps
of flat timing, which the model check on two abutted instances records.

8 Known limits
==============

* The SRAMs are the kit's fakeram macros, with abstract layouts and a typical
  timing view only. Their timing is derated by 10% at every corner, and the
  figures that rest on them are estimates.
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
