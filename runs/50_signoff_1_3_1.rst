.. ==========================================================================
.. 50_signoff_1_3_1.rst  Release 1.3.1: whole sign-off, passed
.. ==========================================================================

=====================================================================
Run 50: release 1.3.1, whole sign-off (passed)
=====================================================================

1 Run
=====

``make signoff-1.3`` on 2026-12-24 from 01:02 to 02:40, on the layout that
the files of commit 886c464 build (run 49, final DEF SHA-256 ``ac2c1e15``),
with the views of commit 867f8bb and release 1.2's final layout as released
(built at commit 98bea22, DEF ``a36e6912``) as the reference of
``[frozen]``. Commit 0d1d2fa holds the 19 figures that it recorded under
``masirah_bpd_1_3`` in ``signoff.csv`` and the picture of its layout
(``release_1_3_layout.png``). Commit 5ae75d6 changes only comments of 1.3's
constraints, and the flow rebuilt from it wrote the same final DEF; ``make
views-1.3`` rebuilt the same views. Lines of the log:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 429 s
   PASS  frozen       4 of 4 items passed, 615 s
   PASS  crossings    5 of 5 items passed, 683 s
   PASS  lvs          7 of 7 items passed, 1072 s
   PASS  slack        36 of 36 items passed, 3036 s
   PASS  rtl          7 of 7 items passed, 3272 s
   PASS  ir           2 of 2 items passed, 3348 s
   PASS  gatesim      22 of 22 items passed, 3768 s
   PASS  constrained  19 of 19 items passed, 3875 s
   PASS  sdc          21 of 21 items passed, 3876 s
   PASS  drc          3 of 3 items passed, 4018 s
   PASS  mutants      2 of 2 items passed, 4222 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS masirah_bpd_1_3: 30 passed; not applicable: antenna, levels, faults, record
   check_floorplan: PASS
   PASS reset-x
   PASS scan-shift
   PASS clock-tree/final/clk leaves insertion 281.7 to 345.8 ps, skew 64.1 ps with derates (nominal 302.6 to 322.0, skew 19.3) at ss, extracted, limits 280 to 350 and 80 ps
   PASS vt-share/final SLVT 3.22% of 79703 cells (3.05% of the cell area), limit 25%
   PASS idle-power/final idle 2.773 mW is 12.6% of full load 21.956 mW, limit 15%
   PASS models/ff setup worst difference -0.95 ps (output east_syn_data[4]), hold -0.59 ps (input west_cor_data[20]), over 732 paths, limit 5 ps
   PASS handoff_sdc/func/ff/setup worst slack 323.91 ps, sign-off 323.99 ps, difference -0.08 ps, limit 2 ps
   PASS pins-1.2 661 pin shapes and the outline equal to release 1.2's
   regfile_1_3: PASS
   PASS power-groups/final standard cells 21.956 mW, macro views 20.059 mW, fixed 23.000 mW, total 65.015 mW

Every own check of ``make signoff-1.3`` passed, and ``check-pins-1.3-bad``
and the mutants of the gate test failed, as they must.

2 Figures
=========

The figures of sign-off are given in the following table beside release
1.3's (run 40). Power and IR drop rest on the typical-only SRAM views.

==========================================  ==========================  ==========================
Figure                                      Release 1.3 (run 40)        Release 1.3.1 (run 50)
==========================================  ==========================  ==========================
Setup at SS, TT, FF (``func``)              +49.9, +255.7, +321.6 ps    +107.8, +261.5, +324.0 ps
Hold at SS, TT, FF                          +32.6, +21.3, +3.4 ps       +31.2, +21.1, +10.4 ps
Shift setup at SS                           +1,720.5 ps                 +1,511.9 ps
``clk`` leaves with the derates at SS       283.0 to 348.2 ps           281.7 to 345.8 ps
Port skew of ``clk`` at SS                  9.3 ps                      9.1 ps
Full load at TT, standard cells, macros     64.55, 21.49, 43.06 mW      64.76, 21.71, 43.05 mW
Idle against full load (own check)          12.4%                       12.6%
Static IR drop, VDD and VSS                 0.58%, 0.82%                0.77%, 0.82%
SLVT share (own check)                      2.82% of 79,120 cells       3.22% of 79,703 cells
Cells after synthesis, cell area            62,094; 13,143.9 um2        61,819; 13,178.6 um2
Mutants, all and control                    28 of 30, 16 of 20          28 of 30, 16 of 20
==========================================  ==========================  ==========================

The surviving mutants are 9, 20, 91, 102, 104 and 109, the draw of the
mended RTL (``tb/mutants.rst``, section 5). The power goals hold: at most
75.0 mW in all and 25.0 mW in the standard cells.
