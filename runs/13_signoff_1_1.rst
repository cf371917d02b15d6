.. ==========================================================================
.. 13_signoff_1_1.rst  Release 1.1: the ECO and its whole sign-off, passed
.. ==========================================================================

=====================================================================
Run 13: Release 1.1, the ECO on 1.0's layout and its sign-off, passed
=====================================================================

1 Run
=====

In the project folder, with release 1.0's layout rebuilt from committed
files (run 11's flow, final DEF equal to run 09's), ``make views-1.1`` and
then ``make signoff-1.1 SIGNOFF_JOBS=8`` ran on commit 9a5e2cf: the ECO
stages 7_1 to 7_6 and the final database from 1.0's ``build/flow/final.odb``,
the GDS, the 1.1 hand-off views, the layout picture, ``signoff run
signoff/masirah_bpd_1_1.toml -j 8 --record`` whole in both modes, every own
check on 1.1 and the worst paths by class. The ECO stages take about five
minutes from the edit to the final database; the whole target took 72
minutes, 61 of them in the sign-off run.

The verdict was SIGNOFF PASS, with 30 checks passed. Not applicable were
antenna (the kit has no rules), levels (no hardened block), faults (none
listed) and record (the figures were written to ``runs/signoff.csv`` under
``masirah_bpd_1_1``, not compared). The ``lock`` check compared the
specification's limits with the locked copy and passed, and ``frozen``
compared the final layout with 1.0's final DEF and passed.

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 45 changes
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        48 of 48 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 20 of 61282 compare points rest on 20000
           random cycles (u_post_stage.decision_count[0] and 19 more)
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   figures: bench_window_cycles=1373 synth_cells=76173 die_area_um2=38560
   core_area_um2=36859 cell_area_um2=13874 wire_length_um=7.483e+05
   power_mw=86.289 period_ns=1 setup_slack_ns=0.0487 hold_slack_ns=0.009597
   timed_endpoints=81864 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS masirah_bpd_1_1: 30 passed; not applicable: antenna, levels,
   faults, record

2 Change list
=============

The change is the hand-written list of ``flow/eco_1_1/change_list.py``
(*masirah_bpd Design Specification*, section 11.2), which the edit stage
wrote as ``build/release_1_1/flow/change.txt``: 141 cells, 16 registers and
17 rewired pins, and one leaf buffer of the edit stage.

=========================  =========================================================
Part                       Cells
=========================  =========================================================
Resets with test bypass    ``eco11_crst*``, ``eco11_arst*``: 4
FAILURES                   ``u_axi_slave.failures[15:0]`` (16 ``SDFHx1``),
                           ``eco11_fail_*``: 84 (16 inverters, 17 AND gates of the
                           carry lookahead, 15 NAND2, 16 XOR2, 16 AND2, three
                           cells of the enable and a reset buffer)
Read mux and response      ``eco11_mux_*``: 53, on the data pins of
                           ``reply_data[15:0]`` and ``reply_error``
Clock leaf                 ``eco11_clkbuf_failures`` (``BUFx8``, SLVT)
Spares                     ``spare_*``: 252 spares and 14 tie cells in 14 clusters
=========================  =========================================================

``equiv`` proved the final netlist equal to the resynthesized 1.1 netlist
(``build/release_1_1/synth/masirah_bpd.v``, 76,173 cells), and ``rtl`` to the
1.1 RTL.

3 Frozen figures
================

``[frozen]`` keeps ports, pins, pin order, outline, placement and clock tree
against 1.0's final DEF, with the exceptions ``u_axi_slave.failures*``,
``eco11_*`` and ``spare_*``.

==========================================  ===================================
Figure                                      Run 13
==========================================  ===================================
Cells added                                 424 (16 registers, 142 of the
                                            change with the leaf buffer, 266
                                            spare and tie cells)
Cells removed, resized, moved               0, 0, 0
Nets rerouted                               430
Clock-tree changes allowed by the except    45 (16 registers, the leaf buffer,
                                            28 spare flops' tied clock pins)
1.0's fillers taken out (not counted by     1,849 of 558,791; 89 new fillers
the check)                                  (``eco11_fill_*``) fill what was
                                            left open
Clock nets with changed wiring (own         12 of 606, among them the new leaf;
comparison of shapes)                       judged by the window check below
==========================================  ===================================

4 Timing and clock window at SS, before and after
==================================================

Sign-off figures; the window is the project's clock-tree check on extracted
wires with the 5% derates, on ``7_5_limits`` (before fill) and on the final
database, which agree.

===========================================  ======================  ======================
Figure                                       1.0 (run 09)            1.1 (run 13)
===========================================  ======================  ======================
Setup slack, ``func``, SS, TT, FF            +48.9, +286.9, +341.5   +48.7, +287.1, +341.1
Hold slack, ``func``, SS, TT, FF             +29.9, +18.6, +9.6      +29.9, +18.6, +9.6
Setup slack, ``shift``, SS                   +2,191.4                +2,160.9
Hold slack, ``shift``, FF                    +9.6                    +9.6
``clk`` leaves with the derates              281.4 to 346.7 ps       281.5 to 346.9 ps
``clk`` leaves, nominal                      303.3 to 323.5 ps       303.4 to 323.7 ps
``axi_clk`` leaves with the derates          290.9 to 330.6 ps       291.0 to 330.6 ps
New registers' leaf with the derates         n/a                     297.1 to 342.2 ps
Clock latency, skew, port skew               312.4, 18.1, 10.6 ps    312.6, 18.2, 10.7 ps
Power at full load, TT                       86.29 mW                86.29 mW
Static IR drop, worst rail                   0.94%                   0.94%
Cell area                                    13,821.8 um2            13,873.8 um2
===========================================  ======================  ======================

The clock nets whose wiring the route changed, from the edit stages' own
comparison of every clock net's shapes before and after
(``build/release_1_1/flow/reports/clock_wiring_final.rpt``): the gated
clock of the register file ``_020711_``, which now also feeds the new leaf
buffer; the new leaf ``eco11_clknet_failures``; the clock ports' nets
``clk`` and ``axi_clk``; and eight leaf and branch nets, ``clknet_leaf_41__020713_``,
``clknet_leaf_171__020713_``, ``clknet_leaf_26__020712_``,
``clknet_leaf_30__020712_``, ``clknet_0__020715_``,
``clknet_leaf_5__020711_``, ``clknet_leaf_9__020711_`` and
``clknet_leaf_7__020715_``. The window check above judges them on extracted
wires.

The window keeps 1.5 ps at its early end and 3.1 ps at its late end. The
shift setup slack falls by 30.5 ps because the change's reset bypass reads
``axi_rst_n`` behind its port buffer; that path has over 2 ns to spare at the
shift clock of 5 ns.

Two trials before this run were dropped. Copying the new registers' cone from
the resynthesized netlist missed setup by 128 ps (section 11.2 of the design
specification), and hanging the new registers on 1.0's leaves, four to a
leaf, put the late end of the window at 350.4 ps (section 11.4).

5 Own checks on 1.1
===================

.. code-block:: text

   check_floorplan: ok   utilization   54.8% (cells 14014 um2, macros 6180 um2)
   check_floorplan: ok   scan_chains   19890 of 19890 flops in chains of
                         2827/2827/2827/2843/2827/2827/2823/89, 28 spares left out
   check_floorplan: PASS
   PASS reset-x
   scan_shift: chain 3, 2843 flip-flops, inverting, 257 bits compared, 0 mismatches
   PASS scan-shift
   PASS clock-tree/7_5_limits/clk leaves insertion 281.5 to 346.9 ps, skew 65.4 ps with derates
   PASS clock-tree/final/clk leaves insertion 281.5 to 346.9 ps, skew 65.4 ps with derates
   PASS clock-tree/final/axi_clk leaves insertion 291.0 to 330.6 ps, skew 39.6 ps with derates
   PASS vt-share/final SLVT 2.70% of 86551 cells (2.36% of the cell area), limit 25%
   PASS idle-power/final idle 2.594 mW is 8.7% of full load 29.700 mW, limit 15%
   PASS models/ss setup worst difference -0.87 ps, hold -0.62 ps, over 732 paths, limit 5 ps
   PASS models/tt setup worst difference -0.80 ps, hold -0.59 ps, over 732 paths, limit 5 ps
   PASS models/ff setup worst difference -0.97 ps, hold -0.62 ps, over 732 paths, limit 5 ps
   PASS pins 382 pins and 661 shapes equal in table, LEF and GDS labels
   PASS handoff_sdc/func/ss/setup worst slack 48.70 ps, sign-off 48.70 ps
   PASS handoff_sdc/shift/ss/setup worst slack 2160.76 ps, sign-off 2160.86 ps, difference -0.10 ps

The spare cells' leakage at TT is 31.5 nW, 0.055% of the standard cells'
56.79 uW (``make spare-leakage-1.1``, on the same layout).

6 Picture
=========

``runs/release_1_1_layout.png`` draws the final layout as
``runs/final_layout.png`` does, with the change's cells (``eco11_*``) in
cyan, the new registers in magenta and the spare clusters in white. The
change sits in the AXI slave's part of the control strip, near the clock
pins at the middle of the south edge.
