.. ==========================================================================
.. 16_rebuild_1_0_1_1.rst  Releases 1.0 and 1.1 rebuilt and signed off
.. ==========================================================================

=================================================================
Run 16: Releases 1.0 and 1.1 rebuilt and signed off, layouts kept
=================================================================

1 Run
=====

Commit 34081b6, the last commit of release 1.1's records, was cloned into a
new folder with no build folder. In the clone, ``make -j4 signoff
SIGNOFF_JOBS=6`` rebuilt release 1.0 from synthesis to GDS, the hand-off
views and the picture, ran the whole sign-off of 1.0 with its figures
recorded and every own check (03:26 to 04:47, 80 min 52 s). ``make -j4
signoff-1.1 SIGNOFF_JOBS=6`` then ran release 1.1's ECO stages on that
layout, its views and picture, its whole sign-off and every own check
(04:47 to 06:18, 90 min 58 s). Both ran beside the work on release 1.2 in
the project folder.

No input of 1.0's or 1.1's stages changes after commit 34081b6: ``rtl/``,
``rtl_1_1/``, ``flow/eco.tcl``, ``flow/setup.tcl``, ``flow/settings/`` and
``flow/eco_1_1/`` are byte-identical in every later commit.

2 Layouts
=========

The final DEFs and GDS of both releases are byte for byte those of runs 09
and 13:

.. code-block:: text

   cdde5028f9f67d6be960e6027ee0cbe13e4aa173335f0ad18fac650227d15b4f  run 09  build/flow/final.def
   cdde5028f9f67d6be960e6027ee0cbe13e4aa173335f0ad18fac650227d15b4f  run 16  build/flow/final.def
   33d6d51649f5e00224963d96e94eb71e2c61dae9d5981de1e3467d072b8fddde  run 16  build/flow/final.gds (as run 09)
   86c3fa53c507d1d15a7b99269c7ac7e880109cc7e3dfeebadbd49fd49ddf9d46  run 13  build/release_1_1/flow/final.def
   86c3fa53c507d1d15a7b99269c7ac7e880109cc7e3dfeebadbd49fd49ddf9d46  run 16  build/release_1_1/flow/final.def
   a714c63a5eb135ce1433afb3355e2bb336d91d7df312eb7923208139f350f162  run 16  build/release_1_1/flow/final.gds (as run 13)

3 Sign-off
==========

Both whole runs gave SIGNOFF PASS. ``lock`` was not applicable, since a
clone outside the project folder has no locked copy beside it (runs 10 and
14 compared it); the record check wrote the figures, and the clone's
``runs/signoff.csv`` and pictures did not change, so every recorded figure
equals runs 09 and 13.

.. code-block:: text

   SIGNOFF PASS masirah_bpd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   figures: synth_cells=76518 cell_area_um2=13822 power_mw=86.287 setup_slack_ns=0.04887
            hold_slack_ns=0.009596 timed_endpoints=81800
   SIGNOFF PASS masirah_bpd_1_1: 29 passed; not applicable: lock, antenna, levels, faults, record
   figures: synth_cells=76173 cell_area_um2=13874 power_mw=86.289 setup_slack_ns=0.0487
            hold_slack_ns=0.009597 timed_endpoints=81864
           frozen       7 of 7 items passed (1.1 against 1.0's final DEF)

4 Own checks
============

Release 1.0's own checks all passed, with run 09's figures:

.. code-block:: text

   PASS clock-tree/final/clk leaves insertion 281.4 to 346.7 ps, skew 65.3 ps with derates
        (nominal 303.3 to 323.5, skew 20.2) at ss, extracted, limits 280 to 350 and 80 ps
   PASS clock-tree/final/axi_clk leaves insertion 290.9 to 330.6 ps, skew 39.7 ps with derates
   PASS vt-share/final SLVT 2.72% of 86127 cells (2.37% of the cell area), limit 25%
   PASS handoff_sdc/func/ff/setup worst slack 341.40 ps, sign-off 341.50 ps, difference -0.09 ps, limit 2 ps
   PASS pins 382 pins and 661 shapes equal in table, LEF and GDS labels
   PASS models/ff setup worst difference -0.96 ps (output east_syn_data[58]), over 732 paths, limit 5 ps
   PASS idle-power/final idle 2.593 mW is 8.7% of full load 29.698 mW, limit 15%
   PASS reset-x, PASS scan-shift, check_floorplan: PASS

Release 1.1's own checks all passed, with run 13's figures:

.. code-block:: text

   PASS clock-tree/final/clk leaves insertion 281.5 to 346.9 ps, skew 65.4 ps with derates
        (nominal 303.4 to 323.7, skew 20.3) at ss, extracted, limits 280 to 350 and 80 ps
   PASS clock-tree/final/axi_clk leaves insertion 291.0 to 330.6 ps, skew 39.6 ps with derates
   PASS vt-share/final SLVT 2.70% of 86551 cells (2.36% of the cell area), limit 25%
   PASS handoff_sdc/shift/ss/setup worst slack 2160.76 ps, sign-off 2160.86 ps, difference -0.10 ps, limit 2 ps
   PASS pins 382 pins and 661 shapes equal in table, LEF and GDS labels
   PASS models/ff setup worst difference -0.97 ps (output east_syn_data[58]), over 732 paths, limit 5 ps
   PASS idle-power/final idle 2.594 mW is 8.7% of full load 29.700 mW, limit 15%
   PASS reset-x, PASS scan-shift, check_floorplan: PASS
