.. ==========================================================================
.. 58_signoff_1_3_2.rst  Release 1.3.2: whole sign-off, failed on the RTL check
.. ==========================================================================

=====================================================================
Run 58: release 1.3.2, whole sign-off (failed on ``rtl``)
=====================================================================

1 Run
=====

``make signoff-1.3`` on 2026-12-24 from 20:43 to 22:34 for the sign-off,
with patience 6 (commit bdd2ff1), on the layout that the files of commit
0398ec1 build (run 56, final DEF SHA-256 ``1a7349c5``) and the views of
commit 75147f8. A first start at 20:24 with patience 3 was stopped after
its RTL check's first reading had been cut off. The RTL check of run 57 ran
alone beside it from 20:58, and a clean clone's ``make ci`` (commit
087f835) from 21:01; that CI run passed in 63 min 48 s. Lines of the log:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 549 s
   PASS  frozen       4 of 4 items passed, 563 s
   PASS  crossings    5 of 5 items passed, 764 s
   PASS  slack        36 of 36 items passed, 1924 s
   PASS  bench        16 of 16 items passed, 2613 s
   PASS  clocks       16 of 16 items passed, 4117 s
   PASS  gatesim      24 of 24 items passed, 4748 s
   PASS  power        4 of 4 items passed, 4781 s
   PASS  drc          3 of 3 items passed, 5397 s
   PASS  ir           2 of 2 items passed, 5471 s
   PASS  mutants      2 of 2 items passed, 5863 s
   FAIL  rtl          5 of 6 items passed, 6667 s
           fail registers: 581 of 21596 registers' next states differ from the RTL: ...
           note: 602 registers of the RTL have no partner: ..., u_controller.table_entry[597], ...
           note: 600 registers of the final netlist have no partner: u_controller.table_entry[0][0], ...
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL masirah_bpd_1_3 (not signed off): 29 passed; failed: rtl

Release 1.3.2 is therefore not signed off. The figures that the run recorded
were taken out of ``signoff.csv`` again, and the picture that it made was
not kept.

2 The RTL check
===============

The failure is that of run 57. The check's unoptimised reading of the RTL
wrote its log at 20:53, seven minutes after it started, and began its
result, but the check went on with the optimised reading, which names the
graph table's registers apart from the netlist's. Patience 6 did not cure
it in a whole run beside the CI run, while the same check of 2.0.2 passed
alone in the same hours. Why the first reading is dropped was not found. The
RTL check of 1.3.2 was not run alone.

3 Figures
=========

The figures of sign-off are given in the following table beside release
1.3.1's (run 50). Power and IR drop rest on the typical-only SRAM views.

==========================================  ==========================  ==========================
Figure                                      Release 1.3.1 (run 50)      Release 1.3.2 (run 58)
==========================================  ==========================  ==========================
Setup at SS, TT, FF (``func``)              +107.8, +261.5, +324.0 ps   +107.5, +289.3, +338.6 ps
Hold at SS, TT, FF                          +31.2, +21.1, +10.4 ps      +32.8, +20.5, +10.8 ps
Shift setup at SS                           +1,511.9 ps                 +1,634.2 ps
Full load at TT, standard cells, macros     64.76, 21.71, 43.05 mW      62.89, 21.42, 41.47 mW
Static IR drop, worst rail                  0.82%                       0.76%
Cells after synthesis, placed               61,819; 79,703              76,198; 97,110
Cell area                                   13,178.6 um2                15,466.9 um2
Window latency on the workload              1,373 cycles                1,082 cycles
Mutants, all and control                    28 of 30, 16 of 20          26 of 30, 16 of 20
==========================================  ==========================  ==========================

Both power goals of 1.3 are met (at most 75.0 mW, and 25.0 mW in the
standard cells). Of the own checks of ``make signoff-1.3``, these had
passed when this record was written; the rest were still running and are
not given here:

.. code-block:: text

   PASS clock-tree/final/clk leaves insertion 281.3 to 341.5 ps, skew 60.2 ps with derates
        (nominal 302.2 to 319.3, skew 17.1) at ss, extracted, limits 280 to 350 and 80 ps
   PASS clock-tree/final/axi_clk leaves insertion 299.1 to 340.7 ps, skew 41.6 ps with derates
   PASS vt-share/final SLVT 4.06% of 97110 cells (3.46% of the cell area), limit 25%
   check_floorplan: OPEN utilization  56.3% (cells 14556 um2, macros 6180 um2); listed in signoff/pending
