.. ==========================================================================
.. 61_signoff_2_0_2.rst  Release 2.0.2: whole sign-off, passed
.. ==========================================================================

=====================================================================
Run 61: release 2.0.2, whole sign-off (passed)
=====================================================================

1 Run
=====

``make signoff-1200mhz`` on 2026-12-25 from 10:41 to 11:35 for the
sign-off, with patience 6, from a build folder in which the flows of
commit d5a1f15 had rebuilt 2.0.2's layout: the final DEF is that of run 56
byte for byte (SHA-256 ``e9870d37``), and ``make views-1200mhz`` rebuilt
the committed views unchanged. The own checks of run 60 (release 1.3.2) ran
beside it until 11:03; no other sign-off ran. Lines of the log:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 272 s
   PASS  bench        16 of 16 items passed, 958 s
   PASS  crossings    5 of 5 items passed, 1085 s
   PASS  coverage     3 of 3 items passed, 1111 s
   PASS  slack        36 of 36 items passed, 1298 s
   PASS  gatesim      24 of 24 items passed, 2370 s
   PASS  power        4 of 4 items passed, 2442 s
   PASS  drc          3 of 3 items passed, 2646 s
   PASS  ir           2 of 2 items passed, 2716 s
   PASS  rtl          7 of 7 items passed, 2956 s
           note: not a full proof: 20 of 68140 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 3094 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS masirah_bpd_1200mhz: 30 passed; not applicable: antenna, levels, faults, record

The RTL check kept its unoptimised reading of the RTL. The run recorded its
figures in ``signoff.csv`` (rows ``masirah_bpd_1200mhz``), and
``grade_1200mhz_layout.png`` is its picture.

2 Figures
=========

The figures are those of run 57, on the same layout: setup +32.8 ps at SS
at 833 ps, +176.4 ps at TT and +240.9 ps at FF; hold +29.2, +18.7 and
+10.9 ps; shift setup +1,420.0 ps at SS; 92.93 mW at TT on the workload,
60.02 mW of it in the SRAM macros (estimate); IR drop 0.65% on VDD and
0.98% on VSS (estimate); 91,134 cells after synthesis and 102,898 placed;
coverage 99.91% of lines and 99.21% of branches; 26 of 30 mutants and 16 of
20 in control logic (survivors 10, 17, 21, 30, 94, 103, 109 and 111).

3 Own checks
============

Every own check of ``make signoff-1200mhz`` passed, and the utilization is
open with the pending row. Lines of the log:

.. code-block:: text

   check_floorplan: OPEN utilization  59.7% (cells 15821 um2, macros 6180 um2); listed in signoff/pending
   PASS reset-x
   PASS scan-shift
   PASS clock-tree/final/clk leaves insertion 283.7 to 339.7 ps, skew 56.0 ps with derates
        (nominal 305.7 to 317.5, skew 11.8) at ss, extracted, limits 280 to 350 and 80 ps
   PASS clock-tree/final/axi_clk leaves insertion 297.3 to 339.5 ps, skew 42.2 ps with derates
   PASS vt-share/final SLVT 5.14% of 102898 cells (4.14% of the cell area), limit 25%
   PASS idle-power/final idle 2.997 mW is 9.0% of full load 33.278 mW, limit 15%
   PASS models/ss setup worst difference -0.83 ps, hold -0.60 ps, over 732 paths, limit 5 ps
   PASS models/tt setup worst difference -0.84 ps, hold -0.43 ps, over 732 paths, limit 5 ps
   PASS models/ff setup worst difference -0.84 ps, hold -0.44 ps, over 732 paths, limit 5 ps
   PASS pins 382 pins and 661 shapes equal in table, LEF and GDS labels
   PASS handoff_sdc/... eight items, at most 0.59 ps from sign-off
   PASS pins-1.2 661 pin shapes and the outline equal to release 1.2's

The pin check's bad copy failed, as it must.
