.. ==========================================================================
.. 09_signoff.rst  make signoff from a clean checkout, passed
.. ==========================================================================

=================================================
Run 09: make signoff from a clean checkout, passed
=================================================

1 Run
=====

Commit 1844754 was cloned into a new folder with no build folder, and
``make -j 4 signoff`` rebuilt it from synthesis to GDS, wrote the hand-off
views and the layout picture, ran ``signoff run signoff/masirah_bpd.toml -j 6
--record`` whole in both modes, ``func`` and ``shift``, and then the
project's own checks and the worst paths by class. It started at 17:36 and
took 107 minutes, 74 of them in the sign-off run. The final layout is the one of trial A of
run 08, which it equals byte for byte (``final.def``).

The verdict was SIGNOFF PASS, with 28 checks passed and six not applicable.
The ``lock`` check had no locked copy beside the new folder to compare with
(the release run, run 10, compared it and passed). The kit has no antenna
rules, the configuration freezes nothing, the design has no hardened block,
no project fault is listed, and the figures were written to
``runs/signoff.csv`` rather than compared.

An earlier start on commit b14b749 stopped in sign-off's ``design`` check,
which fails a testbench that reaches inside the design: the bench then bound
a probe to the datapath clock gate (``tb/mutants.rst``, section 2.2). The
probe was taken out (commit 1844754), and this run started again from a new
clone.

Excerpt of the sign-off report:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        48 of 48 items passed
   PASS  power        4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   figures: bench_window_cycles=1373 synth_cells=76518 die_area_um2=38560
   core_area_um2=36859 cell_area_um2=13822 wire_length_um=7.4714e+05
   power_mw=86.287 period_ns=1 setup_slack_ns=0.04887 hold_slack_ns=0.009596
   timed_endpoints=81800 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS masirah_bpd: 28 passed; not applicable: lock, frozen, antenna,
   levels, faults, record

2 Figures
=========

The main figures of sign-off are given in the following table, against run
07. Paths into and out of the SRAM macros, power and IR drop rest on the
kit's typical-only SRAM views, so they are estimates.

===========================================  ======================  ======================
Figure                                       Run 07                  Run 09
===========================================  ======================  ======================
Setup slack, ``func``, SS, TT, FF            +48.9, +282.9, +340.7   +48.9, +286.9, +341.5
Hold slack, ``func``, SS, TT, FF             +31.6, +20.2, +10.8     +29.9, +18.6, +9.6
Setup slack, ``shift``, SS                   +2,230.3                +2,191.4
Hold slack, ``shift``, FF                    +10.8                   +9.6
Total negative slack, every mode and corner  0                       0
Clock latency, skew, port skew               305.6, 23.9, 14.5 ps    312.4, 18.1, 10.6 ps
Clock slew, worst                            39.2 ps                 29.6 ps (limit 60 ps)
Power at full load, TT                       85.35 mW                86.29 mW, 56.91 mW in
                                                                     the macros
Static IR drop, VDD and VSS                  0.63%, 0.94%            0.72%, 0.94% (limit 2%)
DRC violations                               0                       0 (63,377 markers of
                                                                     stock rules)
Coverage, lines and branches                 100%, 99.38%            100%, 99.38%
Mutants caught, all and control              28 of 30, 16 of 20      28 of 30, 16 of 20
Cells after synthesis, placed                76,518, 85,671          76,518, 86,127
Cell area, utilization                       13,774.1 um2, 54.5%     13,821.8 um2, 54.6%
Die                                          38,560 um2              38,560 um2 (goal 38,500
                                                                     to 38,600)
===========================================  ======================  ======================

The flow's own figures by stage are given in the following table (the
flow's extraction, SS for setup, FF for hold, mode ``func``). Sign-off's
extraction reads setup 9 ps better than the flow's.

======================  ==========  ==========  ==========  =============
Stage                   WNS ps      TNS ps      Hold ps     Cell area um2
======================  ==========  ==========  ==========  =============
Placement               -14.4       -20.5       -0.9 SS     13,449.8
Clock trees             +29.6       0           +10.0       13,736.3
Routed                  +39.6       0           +7.8        13,781.9
Repaired on extraction  +39.6       0           +10.0       13,821.4
Final                   +39.6       0           +10.0       13,821.8
======================  ==========  ==========  ==========  =============

3 Project checks
================

Every own check passed on the final layout, with the figures of the
following table.

=====================  ========================================================
Check                  Result
=====================  ========================================================
Clock tree, SS         ``clk`` leaves 281.4 to 346.7 ps with derates, skew
                       65.3 ps (nominal 303.3 to 323.5 ps); ``axi_clk`` 290.9
                       to 330.6 ps with derates (nominal 309.4 to 311.6 ps)
SLVT share             2.72% of 86,127 cells
Idle power, TT         2.593 mW against 29.698 mW at full load, 8.7%
Timing models          setup worst 0.86, 0.79, 0.96 ps; hold 0.62, 0.58,
                       0.61 ps at SS, TT and FF, over 732 paths
Hand-off SDC alone     within 0.09 ps of sign-off in both modes at SS and FF
Pin table              382 pins, 661 shapes equal in table, LEF and GDS; 122
                       stream pairs matched
Reset, four-state      no control output unknown after reset
Scan shift             every chain flushed on the final netlist
Floorplan and scan     every item passed; chains 2,827 x 6, 2,823 and 89
=====================  ========================================================

4 Worst paths
=============

The ten worst setup paths at SS and hold paths at FF of mode ``func`` are
given below by class, from ``make report-paths``. The report times the
final database with the flow's extraction, so its setup slacks lie 9 ps
under sign-off's. No path inside a lane, through a rotator, at an SRAM or
at a port is among the ten worst of setup. The worst setup paths end in the
post-stage, from its own registers or from the controller's post-stage
controls, and the worst hold paths are scan paths into ``SI`` pins, which
hold repair left at its 10 ps margin.

.. code-block:: text

   setup at ss, func
   inside a unit        39.6  u_post_stage.write_data[159] -> u_post_stage.decision_count[4]
   inside a unit        43.5  u_post_stage.write_data[159] -> u_post_stage.decision_count[3]
   inside a unit        53.6  u_controller.kind[0] -> u_controller.sequence_start[1]
   between units        39.7  u_controller.post_mask_high_buffer[1] -> u_post_stage.flips[3]
   between units        47.3  u_controller.post_mask_low_entry[0] -> u_post_stage.flips[2]
   between units        48.1  u_controller.post_state_factor[2] -> u_post_stage.mixed[120]
   between units        49.4  u_controller.post_state_factor[2] -> u_post_stage.mixed[197]
   between units        51.7  u_controller.post_state_factor[2] -> u_post_stage.mixed[119]
   between units        53.0  u_controller.post_state_factor[2] -> u_post_stage.mixed[76]
   between units        53.9  u_controller.post_state_factor[2] -> u_post_stage.mixed[43]

   hold at ff, func
   scan                 10.0  u_syndrome_buffer.window_0[15] -> u_syndrome_buffer.window_1[135]/SI
   scan                 10.1  u_syndrome_buffer.window_0[407] -> u_syndrome_buffer.window_1[523]/SI
   scan                 10.3  u_syndrome_buffer.window_0[308] -> u_syndrome_buffer.window_1[403]/SI
   scan                 10.5  u_syndrome_buffer.window_0[157] -> u_syndrome_buffer.window_1[515]/SI
   scan                 10.5  u_controller.sequence_entry[2] -> u_controller.posterior_write_address[0]/SI
   scan                 10.8  u_syndrome_buffer.window_0[1] -> u_syndrome_buffer.window_1[268]/SI
   scan                 10.9  u_syndrome_buffer.window_0[522] -> u_syndrome_buffer.window_1[23]/SI
   scan                 10.9  u_syndrome_buffer.window_0[143] -> u_syndrome_buffer.window_1[287]/SI
   scan                 11.1  u_syndrome_buffer.window_0[472] -> u_syndrome_buffer.window_1[472]/SI
   scan                 11.2  u_syndrome_buffer.window_0[466] -> u_syndrome_buffer.window_1[466]/SI

In mode ``shift`` the ten worst setup paths at SS run from the port
``axi_rst_n`` into the AXI configuration registers (+2,168.0 ps and more),
and the ten worst hold paths at FF are the scan paths above.

5 Global-route congestion
=========================

Global routing ended with no overflow on any layer, and detailed routing
left no violation. The lines of the route stage are given below. The last
overflow before the final round lay on the west edge of the control fence
(run 08, section 2), and the tightest area at the end lies on the north edge
of the control strip beside the clock pins.

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 565 tracks on 484 gcell edges
   [INFO GRT-9038] Overflow: 9 tracks on 8 gcell edges
   [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges
   Layer   Resource   Demand    Usage    Max H / Max V / Total Congestion
   M2      1011325     94607    9.35%    0 / 0 / 0
   M3      1469646    329927   22.45%    0 / 0 / 0
   M4      1118317    261926   23.42%    0 / 0 / 0
   M5      1247648    234577   18.80%    0 / 0 / 0
   M6       927776    199887   21.54%    0 / 0 / 0
   M7       927565    174590   18.82%    0 / 0 / 0
   Total   6702277   1295514   19.33%    0 / 0 / 0
   [INFO GRT-9011] Tightest area (88.9, 16.0) (91.2, 18.2) um: 110% of what
                   detailed routing can fill; 0.3% of the die is above 100%.

6 Not checked
=============

The window of the clock trees leaves 1.4 ps at its early end and 3.3 ps at
its late end. Power and IR drop rest on typical-only SRAM views. Six mutants
survive the testbench (``tb/mutants.rst``); two equivalence proofs of them
ended without an answer. The picture ``runs/final_layout.png`` was drawn by
this run.
