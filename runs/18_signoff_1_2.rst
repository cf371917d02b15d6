.. ==========================================================================
.. 18_signoff_1_2.rst  Release 1.2: the metal-only fix and its sign-off
.. ==========================================================================

=========================================================================
Run 18: Release 1.2, the metal-only fix on 1.1's layout and its sign-off
=========================================================================

1 Run
=====

In the project folder, with an empty build folder, ``make -j4 eco-1.2`` on
the files of commit de82eca (committed while the stages ran, no file
changed) rebuilt release 1.0's and 1.1's final databases (final DEFs byte
for byte those of runs 09 and 13) and built release 1.2 from 1.1's
``build/release_1_1/flow/final.odb``: the synthesis of the 1.2 RTL, stages
8_1_trim and 8_2_route, the final database and the GDS, 13:12:45 to 13:15:58
on 2026-12-22. ``make signoff-1.2 SIGNOFF_JOBS=8`` then ran on commit
de82eca, on that layout (13:17:32 to 14:06:18, 48 min 46 s): the hand-off
views, ``signoff run signoff/masirah_bpd_1_2.toml -j 8 --record`` whole in
both modes (13:24 to 13:51, 27 min), every own check on 1.2, the timing of
the stage (``make timing-1.2``), the worst paths by class, the mask list and
the register file tests. The first minutes ran beside run 17. The views it
built equal, file for file, those committed in ``views/release_1_2`` by
commit ac077b0, which also holds the figures it recorded and the picture;
the signoff command was version 1.6d.

The layout that it signed off:

.. code-block:: text

   a36e691234dd8ef4c3099110feca7c5afc3ee37a3722e826024a42f8d30e74ea  build/release_1_2/flow/final.def
   4c29b725ed4990eb12f021306631ae321c7605aaab457307a88528c920ee4084  build/release_1_2/flow/final.gds

The verdict was SIGNOFF PASS, with 30 checks passed. Not applicable were
antenna (the kit has no rules), levels (no hardened block), faults (none
listed) and record (the figures were written to ``runs/signoff.csv`` under
``masirah_bpd_1_2``, not compared). ``lock`` compared the locked copy, and
``frozen`` compared the final layout with 1.1's final DEF.

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       17 of 17 items passed
   PASS  bench        15 of 15 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        48 of 48 items passed
   PASS  corners      11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  rtl          7 of 7 items passed
           registers 19874 of 19894 registers' next states proved equal to the RTL
           random 0 differences from the RTL in 64 random runs of 20000 cycles
   PASS  gatesim      22 of 22 items passed
   PASS  power        4 of 4 items passed
   PASS  macros       11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_window_cycles=1373 synth_cells=76067 die_area_um2=38560
   core_area_um2=36859 cell_area_um2=13874 wire_length_um=7.4853e+05
   power_mw=86.29 period_ns=1 setup_slack_ns=0.048654 hold_slack_ns=0.009597
   timed_endpoints=81864 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS masirah_bpd_1_2: 30 passed; not applicable: antenna, levels, faults, record

``equiv`` proved the final netlist equal to the 1.2 RTL synthesized with
1.0's settings (``build/release_1_2/synth/masirah_bpd.v``, 76,067 cells), and
``rtl`` to the 1.2 RTL; as in 1.1, 20 registers of the post-stage rest on
the random runs.

2 Change list
=============

The change is ``flow/eco_1_2/change_list.txt`` (*masirah_bpd Design
Specification*, section 12.2). Every spare that it uses is in cluster
``datapath_2``:

=========================================  ===============================  ===========================================
Spare                                      Inputs                           Output and its loads
=========================================  ===============================  ===========================================
``spare_datapath_2_nand3x1_0``             ``eco11_net_mux_fin``,           ``eco12_net_fail_read_n``: the
                                           ``_019488_``,                    inverter and the AND2 below
                                           ``eco11_net_mux_k10``
``spare_datapath_2_invx2_0``               ``eco12_net_fail_read_n``        ``eco12_net_fail_read``: AO22 B2, OR2 B
``spare_datapath_2_nand2x1_1``             ``eco11_net_fail_p15``,          ``eco12_net_fail_full_n``: AO22 A2
                                           ``eco11_net_fail_f15``
``spare_datapath_2_ao22x1_0``              A1, B1 ``_001481_``; A2          ``eco12_net_fail_count_n``: pin C of
                                           ``eco12_net_fail_full_n``; B2    ``eco11_fail_en_n``
                                           ``eco12_net_fail_read``
``spare_datapath_2_or2x2_0``               ``eco11_q0``,                    ``eco12_net_fail_keep0_n``: pin A of
                                           ``eco12_net_fail_read``          ``eco11_fail_x0``
``spare_datapath_2_and2x2_0``              ``eco11_net_fail_rst``,          ``eco12_net_fail_rst_read``: pin A of
                                           ``eco12_net_fail_read_n``        ``eco11_fail_d1`` to ``eco11_fail_d15``
=========================================  ===============================  ===========================================

The pins of 1.1's cells that move are given in the following table. Every
input of a used spare leaves the tie net; none stays on it, and none is
joined to another input of its gate.

=============================================  =========================  ===========================
Pin                                            From                       To
=============================================  =========================  ===========================
``eco11_fail_en_n/C``                          ``_001481_``               ``eco12_net_fail_count_n``
``eco11_fail_x0/A``                            ``eco11_q0``               ``eco12_net_fail_keep0_n``
``eco11_fail_d1/A`` to ``eco11_fail_d15/A``    ``eco11_net_fail_rst``     ``eco12_net_fail_rst_read``
(15 pins)
``eco11_mux_d0/A2``                            ``eco11_net_mux_m0_n``     ``_067165_`` (the net of A1)
=============================================  =========================  ===========================

3 Frozen figures and masks
==========================

``[frozen]`` keeps ports, pins, pin order, outline, placement, base layers
and clock tree against 1.1's final DEF, and the wires of V4 and M5 to M9,
with no exception. Every item reported 0 changes.

=======================================  ======================================
Figure                                   Run 18
=======================================  ======================================
Cells added, removed, resized, moved     0, 0, 0, 0
Nets rerouted                            17: the 6 new nets and 11 of 1.1's
                                         (the 10 that gain or lose a pin and
                                         the tie net of ``datapath_2``)
Clock nets with changed wires (the       0 of 606
stages' own comparison of shapes)
Shapes above M4 changed (own check)      0, on every net
Router's check after the stage           0 violations, 0 wiring faults
=======================================  ======================================

``make mask-list-1.2`` compared 1.1's GDS with 1.2's. Seven masks change,
all within M1 to M4 and their vias:

.. code-block:: text

   Layer                 GDS      Added    Removed    Changed  Allowed
   M1                   19/0         23         16         39  yes
   M2                   20/0        237         58        295  yes
   V1                   21/0         23         16         39  yes
   V2                   25/0        126         14        140  yes
   M3                   30/0        394         35        429  yes
   V3                   35/0        131          4        135  yes
   M4                   40/0        202          6        208  yes
   Total                           1136        149       1285
   mask_list: PASS 7 changed layers, all within M1 M2 M3 M4 V1 V2 V3

M1 and V1 change only where a via V1 lands on a pin, since a via's
enclosure on M1 is drawn with it.

4 Timing and clock window at SS, 1.1 against 1.2
================================================

Sign-off figures; the window is the project's clock-tree check on extracted
wires with the 5% derates, on ``8_2_route`` and on the final database, which
agree.

===========================================  ======================  ======================
Figure                                       1.1 (run 13)            1.2 (run 18)
===========================================  ======================  ======================
Setup slack, ``func``, SS, TT, FF            +48.7, +287.1, +341.1   +48.7, +286.8, +341.2
Hold slack, ``func``, SS, TT, FF             +29.9, +18.6, +9.6      +29.9, +18.6, +9.6
Setup slack, ``shift``, SS, TT, FF           +2,160.9, n/r, n/r      +2,160.7, +2,428.8,
                                                                     +2,567.6
Hold slack, ``shift``, SS, TT, FF            +29.9, n/r, +9.6        +29.9, +18.6, +9.6
``clk`` leaves with the derates              281.5 to 346.9 ps       281.5 to 347.0 ps
``clk`` leaves, nominal                      303.4 to 323.7 ps       303.4 to 323.8 ps
``axi_clk`` leaves with the derates          291.0 to 330.6 ps       291.1 to 330.7 ps
Port skew, ``clk`` in ``shift``              10.7 ps                 10.7 ps
Power at full load, TT                       86.29 mW                86.29 mW
Static IR drop, VDD and VSS                  0.94% worst             0.74% and 0.94%
Cell area                                    13,873.8 um2            13,873.8 um2
===========================================  ======================  ======================

n/r: not recorded in run 13. The worst setup path at SS in sign-off is
1.0's and 1.1's (``u_controller.post_mask_low_entry[0]`` to
``u_post_stage.flips[3]``). The change's own paths, from bit 0 of FAILURES
through the lookahead, the spare NAND2 and AO22, the enable and a carry to
bit 6, keep +37.3 ps at SS in the layout tool's extraction, which reads
1.1's worst path 9 ps lower than sign-off does, and at least +48.7 ps in
sign-off. The ``clk`` window moved by 0.1 ps at its late end, through the
extracted coupling of the new wires, although no clock net changed.

The stage's own timing (``make timing-1.2``, the layout tool's extraction,
one corner a session) is given in the following table, in ps. It reads
slightly lower than sign-off, as it does for 1.1's layout.

==========  =============  ============  ==============  =============
Corner      ``func``       ``func``      ``shift``       ``shift``
            setup          hold          setup           hold
==========  =============  ============  ==============  =============
SS          +37.3          +30.4         +2,134.8        +30.4
TT          +281.4         +18.9         +2,411.1        +18.9
FF          +340.0         +10.0         +2,557.8        +10.0
==========  =============  ============  ==============  =============

5 Spares left
=============

The change uses 6 of the 252 spares; 246 stay tied, with every cluster's
tie cell.

=================================  ============  ===========================================
Cluster                            Spares left   Used by 1.2
=================================  ============  ===========================================
``datapath_2``                     12 of 18      ``nand3x1_0``, ``invx2_0``, ``nand2x1_1``,
                                                 ``ao22x1_0``, ``or2x2_0``, ``and2x2_0``
The other 13 clusters              18 of 18      none
=================================  ============  ===========================================

``datapath_2`` keeps ``INVx1``, ``BUFx2``, ``BUFx4``, ``HB1xp67``, one
``NAND2x1``, two ``NOR2x1``, ``XOR2x1``, ``AOI21x1``, ``OAI21x1`` and both
``SDFHx1``; it has no ``NAND3x1``, ``AND2x2``, ``OR2x2`` or ``AO22x1`` left.

6 Own checks on 1.2
===================

Every own check passed; the whole target took 48 min 46 s.

.. code-block:: text

   check_floorplan: ok   utilization   54.8% (cells 14014 um2, macros 6180 um2)
   check_floorplan: ok   scan_chains   19890 of 19890 flops in chains of
                         2827/2827/2827/2843/2827/2827/2823/89, 28 spares left out
   check_floorplan: PASS
   PASS reset-x
   scan_shift: chain 3, 2843 flip-flops, inverting, 257 bits compared, 0 mismatches
   PASS scan-shift
   PASS clock-tree/8_2_route/clk leaves insertion 281.5 to 347.0 ps, skew 65.4 ps with derates
   PASS clock-tree/final/clk leaves insertion 281.5 to 347.0 ps, skew 65.4 ps with derates
        (nominal 303.4 to 323.8, skew 20.3) at ss, extracted, limits 280 to 350 and 80 ps
   PASS clock-tree/final/axi_clk leaves insertion 291.1 to 330.7 ps, skew 39.6 ps with derates
   PASS vt-share/final SLVT 2.70% of 86551 cells (2.36% of the cell area), limit 25%
   PASS idle-power/final idle 2.594 mW is 8.7% of full load 29.701 mW, limit 15%
   PASS models/ss setup worst difference -0.87 ps, hold -0.61 ps, over 732 paths, limit 5 ps
   PASS models/tt setup worst difference -0.80 ps, hold -0.58 ps, over 732 paths, limit 5 ps
   PASS models/ff setup worst difference -0.96 ps, hold -0.62 ps, over 732 paths, limit 5 ps
   PASS pins 382 pins and 661 shapes equal in table, LEF and GDS labels
   PASS handoff_sdc/func/ss/setup worst slack 48.65 ps, sign-off 48.65 ps, difference 0.00 ps
   PASS handoff_sdc/shift/ss/setup worst slack 2160.60 ps, sign-off 2160.70 ps, difference -0.10 ps
   mask_list: PASS 7 changed layers, all within M1 M2 M3 M4 V1 V2 V3
   regfile_1_1: PASS
   regfile_1_2: PASS
   regfile_1_2_bad: PASS, the test fails on rtl_1_1/bpd_axi_slave.sv with BPD_RELEASE_1_2 as it must

The worst paths by class (``make report-paths-1.2``, the layout tool's
extraction at SS) put the change's own path first inside a unit:

.. code-block:: text

   class            slack ps  start -> end
   inside a unit        37.3  u_axi_slave.failures[0]$_DFFE_PP_/QN -> u_axi_slave.failures[6]$_DFFE_PP_/D
   inside a unit        39.6  u_post_stage.write_data[159]$_DFF_P_/QN -> u_post_stage.decision_count[4]$_DFF_P_/D
   between units        39.5  u_controller.post_mask_high_buffer[1]$_DFF_P_/QN -> u_post_stage.flips[3]$_DFF_P_/D

7 Picture
=========

``runs/release_1_2_layout.png`` draws the final layout as 1.1's picture
does, with the six spares in use in red, in the ``datapath_2`` cluster just
above the control strip, the other spares in white and 1.1's change in
cyan.
