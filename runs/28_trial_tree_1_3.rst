.. ==========================================================================
.. 28_trial_tree_1_3.rst  The planned gates on release 1.2's placement, and
..                        their tree
.. ==========================================================================

===============================================================
Run 28: trial tree of release 1.3 on release 1.2's placement
===============================================================

1 Run
=====

``make trial-tree-1.3`` and the clock window check on its tree on
2026-12-22 (21:58), before any other lever of release 1.3 was pulled.
``flow/release_1_3/trial_gates.tcl`` reads release 1.0's placed database
(``build/flow/3_3_place.odb``), whose cells keep their places in release 1.2,
and puts in the 16 edge-store entry gates and the 17 macro clock gates of
the plan, each an ``ICGx2_ASAP7_75t_SL`` fed from ``clk``. It moved 7,185
sinks from the datapath clock: 7,168 edge-store flops, 448 to a gate, and
the 17 macro clock pins. All 40 gates then stood in rows above the ``clk``
pin, and 1.3's clock tree stage of that day built the tree with the target
of 1.0, 316 ps, for both clocks. The hold multiplexers stay in this
database, and the gates' enables are tied to nets that are already there;
only the tree is judged.

2 Result
========

.. code-block:: text

   trial_gates: 33 gates, 7185 sinks moved from the datapath clock
   clock_tree: clk mean arrival 313.5 ps after 3 root buffers, 3 of them turned slower (target 316.0)
   clock_tree: axi_clk mean arrival 315.5 ps after 12 root buffers, 2 of them turned slower (target 316.0)

   clk at ss: insertion 145.0 to 345.8 ps, skew 200.8 ps (nominal 155.1 to 323.3, skew 168.2)
       flop    19787 sinks  286.1 to 345.8 ps (nominal 308.3 to 323.2)
       gate       40 sinks  145.0 to 295.0 ps (nominal 155.1 to 276.7)
       macro      17 sinks  295.5 to 345.5 ps (nominal 317.7 to 323.3)
   PASS clock-tree/4_1_clock_tree/axi_clk leaves insertion 298.6 to 339.3 ps, skew 40.7 ps with derates
   PASS clock-tree/4_1_clock_tree/clk leaves insertion 286.1 to 345.8 ps, skew 59.7 ps with derates
        (nominal 308.3 to 323.3, skew 15.0) at ss, estimated, limits 280 to 350 and 80 ps

The gates' own clock pins are nodes near the root and are reported but not
judged, as for 1.2. The leaves, flops and macro pins, lie within 280 to
350 ps with the derates on the placement estimate, with 6.1 and 4.2 ps to
spare, and within the nominal 301.8 to 326.6 ps of the design
specification, section 14.5. The gates at the root therefore do not push
the leaves out of the window, as 512 gates beside the leaves would have.

3 Decided
=========

The plan's gates stand: one per edge-store entry index and one per macro
clock pin, each fed from ``clk`` at depth one. The window is judged on
routed wires in the attempts that follow (runs 30 to 37), since the tree
stage's estimate runs ahead of the routed tree.

``make trial-tree-check-1.3`` rebuilds this trial with the clock tree stage
and settings of the commit it runs on; the figures above are those of the
first run, with the stage of that day.
