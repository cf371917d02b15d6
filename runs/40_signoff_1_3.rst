.. ==========================================================================
.. 40_signoff_1_3.rst  Release 1.3: whole sign-off and own checks
.. ==========================================================================

=============================================================
Run 40: Release 1.3, power recovery: sign-off and own checks
=============================================================

1 Run
=====

In the project folder, with an empty build folder, on 2026-12-23:

* ``make -j4 gds eco-1.1 eco-1.2 final-1200mhz`` (01:20 to 01:24) rebuilt
  releases 1.0 to 1.2 and 2.0 from committed files; their final DEFs and
  GDS are byte for byte those of runs 09, 13, 18 and 24 (the shas of run
  42).
* ``make -j4 final-1.3`` (01:22 to 01:25) built release 1.3 from synthesis
  to GDS on the files of commit d59372d's flow (no stage input of 1.3 has
  changed since). Its final DEF is byte for byte run 39's.
* ``make trial-tree-check-1.3`` on commit 83ab8c2 rebuilt the trial tree on
  1.2's placement: ``clk`` 286.1 to 345.8 ps with the derates, as run 28.
* ``make signoff-1.3`` on commit 83ab8c2 (01:28:33 to 02:20:00, 51 min
  27 s): the hand-off views, the picture, ``signoff run
  signoff/masirah_bpd_1_3.toml -j 6 --record`` whole in both modes (about
  01:34 to 02:05), then every own check of 1.0 on 1.3 and 1.3's own
  targets. The views it built equal, file for file, those committed in
  ``views/release_1_3`` (``rebuilt`` passed). The signoff command was
  version 1.6d; ``frozen`` compared 1.3 with release 1.2's final DEF of
  run 18, and ``lock`` compared the locked copy.

The layout that it signed off:

.. code-block:: text

   64fed1ae41565fdb1343d433d363aa6c12bb6fe169867c00e78da00ac2c1aca5  build/release_1_3/flow/final.def
   903853a83dfbcb8230b498e13cedc1b31a7fb36932fd8ea3ea5db1021988985e  build/release_1_3/flow/final.gds

2 Sign-off
==========

The verdict was SIGNOFF PASS, with 30 checks passed. Not applicable were
antenna (the kit has no rules), levels (no hardened block), faults (none
listed) and record (the 18 figures were written to ``runs/signoff.csv``
under ``masirah_bpd_1_3``, not compared). Lines of the run's output:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  lock         3 of 3 items passed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        48 of 48 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS masirah_bpd_1_3: 30 passed; not applicable: antenna, levels, faults, record

3 Figures
=========

From the run's report (``build/signoff/masirah_bpd_1_3/report.json``):

.. code-block:: text

   goals          power_mw 64.549 (at most 75), standard_cell_power_mw 21.493 (at most 25),
                  bench_window_cycles 1373 (at most 1600), die area 38560 um2 (38500 to 38600)
   power          64.55 mW on test=workload, mode func, TT, 33566 to 43566 ns;
                  macros 43.056 mW (views 20.056 mW, fixed 7 x 2.0 + 3 x 3.0 = 23.000 mW);
                  clock 4.819, sequential 11.954, combinational 4.720, leakage 1.370 mW
   setup, func    SS +49.9 ps (lane[26] min1_here -> weighted_product[6]), TT +255.7 ps, FF +321.6 ps
   hold, func     SS +32.6 ps, TT +21.3 ps (weight_select[0] -> read_mask_place[1][4]/SI),
                  FF +3.4 ps (u_write_rotator.data_out[132] -> u_posterior_2.u_macro/wdata_in[4])
   shift          setup SS +1,720.5 ps (scan_en -> u_post_stage.write_data[87]/SE), hold FF +3.4 ps
   clocks         19,904 clock pins; clk port skew 9.3 ps; clock slew 40.1 ps at TT
   ir             VDD 0.58% (4.07 mV), VSS 0.82% (5.76 mV at u_posterior_2.u_macro)
   routing        694,422 um, 0 opens, 0 shorts, 0 router violations, nothing above M7
   drc            0 violations (82 of 408 windows; 62,269 stock markers not judged)
   coverage       100% of 965 lines, 99.38% of 323 branches
   mutants        28 of 30 (93.3%), 16 of 20 in control logic (80%);
                  survivors 9, 20, 90, 101, 103, 108
   size           62,094 cells after synthesis, 19,894 registers
   frozen         ports, pins, pin order, outline: 0 changes against 1.2's final DEF

Mutant 9 ties the test enable of ``u_posterior_1.u_write_gate`` to 1; the
bench can't see it, since the gate then only passes edges that the macro
ignores. The gate test of ``tests/mutants_1_3`` fails on it: its mutant
``mutant_write_test_enable`` ties the test enables of all seven write gates,
``u_posterior_1``'s among them, and the check of each gate fails in 11 of
11 bench runs. Mutants 20, 90, 101, 103 and 108 are 1.2's survivors 20, 90,
101, 103 and 108, with the reasons of ``tb/mutants.rst``.

4 Own checks
============

Every own check passed (lines of ``make signoff-1.3``):

.. code-block:: text

   check_floorplan  PASS; utilization 50.4% at the start (cells 12,410 um2, macros 6,180 um2);
                    19,890 of 19,890 flops in 8 chains, 28 spares left out
   reset-x          PASS (RTL and netlist, clocked and unclocked)
   scan-shift       PASS, every chain
   clock-tree       5_1_route clk 283.0 to 348.1 ps, axi_clk 299.5 to 340.8 ps with derates
                    final     clk 283.0 to 348.2 ps, skew 65.2 ps (nominal 304.2 to 324.1, skew 19.9)
                              axi_clk 299.5 to 341.0 ps, skew 41.5 ps (nominal 318.5 to 321.5)
   vt-share         SLVT 2.82% of 79,120 cells (RVT 93.41%, LVT 3.77%), limit 25%
   idle-power       idle 2.699 mW is 12.4% of full load 21.731 mW, limit 15%
   models           worst setup 0.88, 0.99 and 1.02 ps, hold 0.61, 0.65 and 0.64 ps at SS, TT
                    and FF over 732 paths, limit 5 ps
   pins             382 pins and 661 shapes equal in table, LEF and GDS labels; 122 stream pairs
   handoff_sdc      within 0.72 ps of sign-off in both modes, limit 2 ps
   pins-1.2         661 pin shapes and the outline equal to release 1.2's; a stream pin moved by
                    0.144 um fails, as it must
   regfile_1_3      PASS in both simulators
   trial tree       clk 286.1 to 345.8 ps with derates (estimate, as run 28)
   mutants_1_3      34 gates checked; each of the six gating mutants fails the gate check
   paths            the layout tool's extraction: hold at FF 5.1 ps in both modes, shift setup
                    1,700.4 ps at SS
   power-groups     standard cells 21.731 mW, macro views 20.063 mW, fixed 23.000 mW, total
                    64.794 mW (the project's estimate)
   port-duty        a window: posterior read 1,272, write 1,008, message read 600, write 720,
                    weight read 768

The hold path at FF with the least slack (+3.4 ps in sign-off, 5.1 ps in
the layout tool's extraction) ends at a data pin of a posterior memory,
whose timing view is typical only, so its figure is an estimate. The
specification's 8 ps hold uncertainty is inside it.

5 Power by group against 1.2
============================

The project's estimate on the workload's full-load interval at TT (``make
power-final-1.3``, against run 27 on 1.2's final layout):

.. code-block:: text

   Group                               1.2 (run 27)   1.3 (run 40)
   Standard cells                          29.701         21.731
     clock buffers and inverters            7.378          4.728
     clock gates                            0.019 (7)      0.179 (40)
     registers, edge store                  5.928          0.833
     logic, edge store                      0.518          0.299
     registers, other                      11.230         11.166
     other logic                            4.627          4.526
   Macros by their views                   33.912         20.063
   Fixed macro figures                     23.000         23.000
   Total                                   86.613         64.794
   Leakage by flavour (cells)           R 80,168       R 73,907
                                        L  4,043       L  2,980
                                        SL 2,340       SL 2,233

The entry gates took 5.31 mW from the edge store's registers and logic; the
tree's buffers took 2.65 mW less, since the store's 7,168 clock pins and
the macro clock pins sit behind the gates; the 33 new gates cost 0.16 mW.
The macro gates took 13.85 mW from the views, an estimate on views that
charge an idle edge as much as an access.
