.. ==========================================================================
.. 51_signoff_2_0_1.rst  Release 2.0.1: whole sign-off, passed
.. ==========================================================================

=====================================================================
Run 51: release 2.0.1, whole sign-off (passed)
=====================================================================

1 Run
=====

``make signoff-1200mhz`` on 2026-12-24 from 02:16 to 03:51 for the
sign-off and 04:25 for the own checks, on the layout that the files of
commit 886c464 build (run 49, final DEF SHA-256 ``50fd54a1``, rebuilt
unchanged at commit 2fd9ffe), with the views of commit e3fd64d and release
1.2's final layout as released (DEF ``a36e6912``) as the reference of
``[frozen]``. A clean clone's ``make ci`` ran beside it from 03:22. Commit
4fa9fd8 holds the 18 figures that it recorded under ``masirah_bpd_1200mhz``
in ``signoff.csv`` and the picture of its layout
(``grade_1200mhz_layout.png``). Lines of the log:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 359 s
   PASS  frozen       4 of 4 items passed, 519 s
   PASS  crossings    5 of 5 items passed, 930 s
   PASS  lvs          7 of 7 items passed, 1003 s
   PASS  slack        36 of 36 items passed, 1477 s
   PASS  constrained  19 of 19 items passed, 3070 s
   PASS  sdc          21 of 21 items passed, 3072 s
   PASS  gatesim      22 of 22 items passed, 3658 s
   PASS  rtl          7 of 7 items passed, 3718 s
   PASS  drc          3 of 3 items passed, 4244 s
   PASS  ir           2 of 2 items passed, 4338 s
   PASS  mutants      2 of 2 items passed, 4496 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS masirah_bpd_1200mhz: 30 passed; not applicable: antenna, levels, faults, record
   check_floorplan: PASS
   PASS reset-x
   PASS scan-shift
   PASS clock-tree/final/clk leaves insertion 281.2 to 344.9 ps, skew 63.6 ps with derates (nominal 303.6 to 321.6, skew 18.0) at ss, extracted, limits 280 to 350 and 80 ps
   PASS vt-share/final SLVT 4.78% of 84894 cells (3.87% of the cell area), limit 25%
   PASS idle-power/final idle 3.170 mW is 8.9% of full load 35.639 mW, limit 15%
   PASS models/ss setup worst difference -0.93 ps (output east_syn_data[56]), hold -0.67 ps (abutment west_syn_data[31]), over 732 paths, limit 5 ps
   PASS handoff_sdc/func/ff/setup worst slack 248.85 ps, sign-off 248.31 ps, difference 0.53 ps, limit 2 ps
   PASS pins 382 pins and 661 shapes equal in table, LEF and GDS labels; 122 west and east stream pairs at equal offsets and layers
   PASS pins-1.2 661 pin shapes and the outline equal to release 1.2's

Every own check of ``make signoff-1200mhz`` passed, and
``check-pins-1200mhz-bad`` failed, as it must.

2 Figures
=========

The figures of sign-off are given in the following table beside release
2.0's (run 24), both at 833 ps (``clk``) and 1,666 ps (``axi_clk``). Power
and IR drop rest on the typical-only SRAM views.

==========================================  ==========================  ==========================
Figure                                      Release 2.0 (run 24)        Release 2.0.1 (run 51)
==========================================  ==========================  ==========================
Setup at SS, TT, FF (``func``)              +55.0, +202.6, +259.1 ps    +60.3, +192.6, +248.3 ps
Hold at SS, TT, FF                          +30.4, +18.6, +10.2 ps      +29.8, +18.5, +10.7 ps
Shift setup at SS                           +1,503.7 ps                 +1,699.8 ps
``clk`` leaves with the derates at SS       283.8 to 348.0 ps           281.2 to 344.9 ps
Full load at TT, standard cells, macros     103.32, 35.33, 67.99 mW     103.28, 35.25, 68.03 mW
Idle against full load (own check)          8.6%                        8.9%
Static IR drop, VDD and VSS                 0.75%, 1.13%                0.95%, 1.13%
SLVT share (own check)                      5.18% of 85,968 cells       4.78% of 84,894 cells
Cells after synthesis, cell area            75,878; 13,870.6 um2        75,547; 13,853.8 um2
Mutants, all and control                    28 of 30, 16 of 20          28 of 30, 16 of 20
==========================================  ==========================  ==========================

The surviving mutants are 10, 20, 91, 102, 104 and 109: the draw of the
mended RTL, with the mutant of ``u_datapath_gate`` numbered 10
(``tb/mutants.rst``, section 5).
