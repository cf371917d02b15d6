.. ==========================================================================
.. 39_attempt_9_1_3.rst  Release 1.3, attempt 9: the store's registers, hold
..                       after the limits stage, the tree's target
.. ==========================================================================

=====================================================================
Run 39: release 1.3, attempt 9, the layout of sign-off
=====================================================================

1 Run
=====

``make -j4 final-1.3`` and ``make window-1.3`` on 2026-12-23 (00:15 to
00:24), with the fixes of run 38: each edge-store entry a register of its
own (commit d3ec8aa) and the hold stage after the limits stage. The new
netlist has the same cells and area but other register names, so
placement and the tree came out otherwise: with the target of run 37
(320.5 ps, mean 318.8 ps) ``clk``'s routed leaves spread over 20.9 ps
nominal and came out 279.7 to 345.6 ps with the derates, 0.3 ps early. The
target then moved to 322 ps (commit d59372d). A rebuild after a change of
comments alone gave the same final DEF (sha256 64fed1ae...), so the flow
repeats exactly.

2 Result
========

.. code-block:: text

   synthesis   62,104 cells, 19,894 registers, R 90.7%, L 8.7%, SL 0.7%
   clock_tree  clk mean arrival 322.2 ps after 4 root buffers, 4 of them turned (target 322.0)
               axi_clk mean arrival 316.6 ps after 12 root buffers, 1 of them turned (target 316.0)
   hold_eco    3 endpoints under 5 ps of hold slack at FF, each given a HB3xp67 delay cell:
               u_posterior_2.u_macro/wdata_in[28] 3.5 ps, [52] 3.6 ps, [20] 4.7 ps;
               hold slack at FF then 5.1 ps
   window      5_1_route  clk 283.0 to 348.1 ps with derates (nominal 304.2 to 324.0, skew 19.8)
               final      clk 283.0 to 348.2 ps with derates (nominal 304.2 to 324.1, skew 65.2 derated)
                          axi_clk 299.5 to 341.0 ps with derates (nominal 318.5 to 321.5)

The window holds with 3.0 ps at its early end and 1.8 ps at its late end.
The other figures of this layout are sign-off's, in run 40.
