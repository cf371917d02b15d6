.. ==========================================================================
.. 60_signoff_1_3_2.rst  Release 1.3.2: whole sign-off, passed
.. ==========================================================================

=====================================================================
Run 60: release 1.3.2, whole sign-off (passed)
=====================================================================

1 Run
=====

``make signoff-1.3`` on 2026-12-25 from 09:50 to 10:41 for the sign-off,
with patience 6, from a build folder in which the flows of commit d5a1f15
had rebuilt 1.3.2's layout: the final DEF is that of run 56 byte for byte
(SHA-256 ``1a7349c5``), the route stage's new violation count included,
and ``make views-1.3`` rebuilt the committed views unchanged. Nothing else
ran beside the sign-off. Lines of the log:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 249 s
   PASS  bench        16 of 16 items passed, 361 s
   PASS  crossings    5 of 5 items passed, 377 s
   PASS  slack        36 of 36 items passed, 949 s
   PASS  coverage     3 of 3 items passed, 1422 s
   PASS  power        4 of 4 items passed, 1979 s
   PASS  ir           2 of 2 items passed, 2417 s
   PASS  gatesim      24 of 24 items passed, 2452 s
   PASS  drc          3 of 3 items passed, 2495 s
   PASS  mutants      2 of 2 items passed, 2882 s
   PASS  rtl          7 of 7 items passed, 2885 s
           note: not a full proof: 24 of 68156 compare points rest on 20000 random cycles
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS masirah_bpd_1_3: 30 passed; not applicable: antenna, levels, faults, record

The RTL check kept its unoptimised reading of the RTL, which runs 57 and 58
had lost beside other runs. The run recorded its figures in
``signoff.csv`` (rows ``masirah_bpd_1_3``), and ``release_1_3_layout.png``
is its picture.

2 Figures
=========

The figures are those of run 58, on the same layout: setup +107.5 ps at
SS, +289.3 ps at TT and +338.6 ps at FF; hold +32.8, +20.5 and +10.8 ps;
shift setup +1,634.2 ps at SS; 62.89 mW at TT on the workload, 21.42 mW of
it in the standard cells and 41.47 mW in the SRAM macros (estimate); IR
drop 0.47% on VDD and 0.76% on VSS (estimate); 76,198 cells after
synthesis and 97,110 placed; coverage 99.91% of lines and 99.21% of
branches; 26 of 30 mutants and 16 of 20 in control logic (survivors 9, 17,
21, 30, 94, 103, 109 and 111). Both power goals of 1.3 are met.

3 Own checks
============

Every own check of ``make signoff-1.3`` passed, and the utilization is open
with the pending row. Lines of the log:

.. code-block:: text

   check_floorplan: OPEN utilization  56.3% (cells 14556 um2, macros 6180 um2); listed in signoff/pending
   PASS reset-x
   PASS scan-shift
   PASS clock-tree/final/clk leaves insertion 281.3 to 341.5 ps, skew 60.2 ps with derates
        (nominal 302.2 to 319.3, skew 17.1) at ss, extracted, limits 280 to 350 and 80 ps
   PASS clock-tree/final/axi_clk leaves insertion 299.1 to 340.7 ps, skew 41.6 ps with derates
   PASS vt-share/final SLVT 4.06% of 97110 cells (3.46% of the cell area), limit 25%
   PASS idle-power/final idle 2.898 mW is 13.4% of full load 21.672 mW, limit 15%
   PASS models/ss setup worst difference -0.81 ps, hold -0.68 ps, over 732 paths, limit 5 ps
   PASS models/tt setup worst difference -0.76 ps, hold -0.51 ps, over 732 paths, limit 5 ps
   PASS models/ff setup worst difference -0.90 ps, hold -0.54 ps, over 732 paths, limit 5 ps
   PASS pins 382 pins and 661 shapes equal in table, LEF and GDS labels
   PASS handoff_sdc/... eight items, at most 0.70 ps from sign-off
   PASS pins-1.2 661 pin shapes and the outline equal to release 1.2's
   regfile_1_3: PASS
   PASS power-groups/final standard cells 21.672 mW, macro views 18.473 mW, fixed 23.000 mW, total 63.144 mW
   PASS port-duty 5 windows in 10000 cycles

The pin check's bad copy (a stream pin moved by 0.144 um) failed, as it
must, and so did each mutant of the gate test of ``tests/mutants_1_3``.
The trial tree on release 1.0.2's placement, which the own checks of 1.3
build, passed its window check.
