.. ==========================================================================
.. 20_signoff_1_0_1_1.rst  Releases 1.0 and 1.1 signed off again beside 1.2
.. ==========================================================================

=======================================================================
Run 20: Releases 1.0 and 1.1 signed off again with release 1.2 in place
=======================================================================

1 Run
=====

In the project folder, on commit daaf32b (release 1.2 and its records in
place), with the layouts that run 18's ``make -j4 eco-1.2`` had rebuilt
from an empty build folder, two whole sign-offs ran one after the other,
alone on the machine, with signoff version 1.6d:

- ``make signoff-1.1 SIGNOFF_JOBS=8``: release 1.1's views and picture, the
  whole ``signoff run signoff/masirah_bpd_1_1.toml -j 8 --record``, every
  own check and the worst paths by class, 15:00:23 to 15:45:33 on
  2026-12-22 (45 min 10 s).
- ``make signoff SIGNOFF_JOBS=8``: release 1.0's GDS, views and picture, the
  whole ``signoff run signoff/masirah_bpd.toml -j 8 --record``, every own
  check and the worst paths by class, 15:46:14 to 16:36:34 (50 min 20 s).

Both final DEFs and GDS are byte for byte those of runs 09 and 13:

.. code-block:: text

   cdde5028f9f67d6be960e6027ee0cbe13e4aa173335f0ad18fac650227d15b4f  build/flow/final.def
   33d6d51649f5e00224963d96e94eb71e2c61dae9d5981de1e3467d072b8fddde  build/flow/final.gds
   86c3fa53c507d1d15a7b99269c7ac7e880109cc7e3dfeebadbd49fd49ddf9d46  build/release_1_1/flow/final.def
   a714c63a5eb135ce1433afb3355e2bb336d91d7df312eb7923208139f350f162  build/release_1_1/flow/final.gds

2 Sign-off
==========

Both whole runs gave SIGNOFF PASS. The record check wrote the figures of
each release to ``runs/signoff.csv``, and the file did not change, so every
recorded figure equals runs 09 and 13. The views rebuilt by both runs equal
the committed ones in ``views/`` and ``views/release_1_1/``, and the layout
pictures did not change.

.. code-block:: text

   SIGNOFF PASS masirah_bpd_1_1: 30 passed; not applicable: antenna, levels, faults, record
   figures: synth_cells=76173 cell_area_um2=13874 wire_length_um=7.483e+05 power_mw=86.289
            setup_slack_ns=0.0487 hold_slack_ns=0.009597 timed_endpoints=81864
           frozen       7 of 7 items passed (1.1 against 1.0's final DEF)
   SIGNOFF PASS masirah_bpd: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: synth_cells=76518 cell_area_um2=13822 wire_length_um=7.4714e+05 power_mw=86.287
            setup_slack_ns=0.04887 hold_slack_ns=0.009596 timed_endpoints=81800

3 Own checks
============

Every own check of both releases passed, with the figures of runs 09 and
13:

.. code-block:: text

   1.1  PASS clock-tree/final/clk leaves insertion 281.5 to 346.9 ps, skew 65.4 ps with derates
             (nominal 303.4 to 323.7, skew 20.3) at ss, extracted, limits 280 to 350 and 80 ps
   1.1  PASS clock-tree/final/axi_clk leaves insertion 291.0 to 330.6 ps, skew 39.6 ps with derates
   1.1  PASS vt-share/final SLVT 2.70% of 86551 cells (2.36% of the cell area), limit 25%
   1.1  PASS idle-power/final idle 2.594 mW is 8.7% of full load 29.700 mW, limit 15%
   1.1  PASS handoff_sdc/shift/ss/setup worst slack 2160.76 ps, sign-off 2160.86 ps, difference -0.10 ps
   1.1  PASS models/ff setup worst difference -0.97 ps, hold -0.62 ps, over 732 paths, limit 5 ps
   1.1  PASS pins, check_floorplan, reset-x, scan-shift
   1.0  PASS clock-tree/final/clk leaves insertion 281.4 to 346.7 ps, skew 65.3 ps with derates
             (nominal 303.3 to 323.5, skew 20.2) at ss, extracted, limits 280 to 350 and 80 ps
   1.0  PASS clock-tree/final/axi_clk leaves insertion 290.9 to 330.6 ps, skew 39.7 ps with derates
   1.0  PASS vt-share/final SLVT 2.72% of 86127 cells (2.37% of the cell area), limit 25%
   1.0  PASS idle-power/final idle 2.593 mW is 8.7% of full load 29.698 mW, limit 15%
   1.0  PASS handoff_sdc/func/ff/setup worst slack 341.40 ps, sign-off 341.50 ps, difference -0.09 ps
   1.0  PASS models/ff setup worst difference -0.96 ps, hold -0.61 ps, over 732 paths, limit 5 ps
   1.0  PASS pins, check_floorplan, reset-x, scan-shift

Not run here: the release runs of 1.0 and 1.1 (runs 10 and 14 hold them).
