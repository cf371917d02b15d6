.. ==========================================================================
.. 02_first_placement.rst  First placements and the RTL paths they found
.. ==========================================================================

=================================
Run 02: First placements
=================================

The first placements of the real RTL used the derived outline, the macro
placement of the plan and fences for the stream edge registers and the south
control strip. Timing was read at SS with scan flops, clock gates, 5% OCV and
the specification's uncertainty, with ideal clocks.

The first run met the target of no worse than -50 ps, but its worst paths
showed where the RTL and the floorplan had to move. They are given in the
following table.

=========  =====================================================
Slack ps   Path
=========  =====================================================
-4.1       post-stage decision bits, then a 32-bit count of ones
           in one cycle
+12.3      AXI address decode into the controller's read mux
+33        576-bit syndrome select, XOR with the recheck and a
           96-bit slice count in one cycle
=========  =====================================================

The RTL was changed at each of these paths, and none of them is among the
worst paths of the later placements.

The second run moved the north band's spare width into the gap between the
backs of weight RAM 1 and message regfile 0, where no pins face, so that every
pin channel is exactly 20 um. Global routing of the placed cells used 18.3% of
M2 to M7 with 4 tracks of overflow, and the worst spot (106%) lay in the south
control strip.

The results are given in the following table.

=======================  ========  ========  ===========  ============
Run                      WNS ps    TNS ps    Hold ps      Utilization
=======================  ========  ========  ===========  ============
02a first placement      -8.3      -17.1     -24.6        53.7%
02b band rebalanced      +41.6     0         -27.0        53.7%
=======================  ========  ========  ===========  ============

Hold was read against ideal clocks before the tree, on reset removal at the
synchronizer flops, and is repaired after clock tree synthesis. Shift mode had
over 2 ns of slack in both runs.
