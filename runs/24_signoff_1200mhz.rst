.. ==========================================================================
.. 24_signoff_1200mhz.rst  Release 2.0, the 1.2 GHz grade: whole sign-off
.. ==========================================================================

==================================================================
Run 24: Release 2.0, the 1.2 GHz grade: sign-off and own checks
==================================================================

1 Run
=====

``make signoff-1200mhz`` on 2026-12-22 (18:17 to 19:04, 47 min), on the
files of commit a94ba9a with the path script and the pin comparison's
message as commit 87043a1 took them (no stage input differs): the grade's
layout of run 23 (no stage ran again), the hand-off views, the layout
picture, ``signoff run signoff/masirah_bpd_1200mhz.toml -j 6 --record``
whole in both modes (18:17 to 18:50), then every own check on the grade
and the grade's own targets: the pin shapes against 1.2's and the same on a
moved pin, the baseline of run 21 and the paths by class after placement,
the tree and on the final layout. The views it built equal those committed
in ``views/grade_1200mhz`` ([[rebuilt]]), and commit 9d6e7f8 holds the
figures it recorded. The signoff command was version 1.6d; ``frozen``
compared the grade with release 1.2's final DEF of run 18.

The layout that it signed off:

.. code-block:: text

   13087285d7425b03470693d801bdc1315f56d14a2b1ecdfce4bcc9e418cdd0a1  build/grade_1200mhz/flow/final.def
   e3980114536b5ecccbafdf5f68e5f91c9496ed6671e1df4d4b131f1053b9659e  build/grade_1200mhz/flow/final.gds

The verdict was SIGNOFF PASS, with 30 checks passed. Not applicable were
antenna (the kit has no rules), levels (no hardened block), faults (none
listed) and record (the figures were written to ``runs/signoff.csv`` under
``masirah_bpd_1200mhz``, not compared).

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
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        48 of 48 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    5 of 5 items passed
   PASS  bench        15 of 15 items passed
   PASS  macros       11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS masirah_bpd_1200mhz: 30 passed; not applicable: antenna, levels, faults, record

2 Figures
=========

.. code-block:: text

   setup, func:   SS +54.97 ps (lane[11] stage2_negative -> stage3_mixed[8]), TT +202.6 ps, FF +259.1 ps
   hold:          SS +30.4 ps, TT +18.6 ps, FF +10.2 ps (both modes)
   setup, shift:  SS +1,503.7 ps, from scan_en to u_write_rotator.coarse_data[193]/SE
   clocks:        port skew of clk 9.2 ps at SS in func (limit 41.65), 10.1 ps in shift; clock slew 29.2 ps at TT
   power:         103.32 mW at TT on the workload at 1.2 GHz, 67.99 mW of it in the SRAM macros
   IR drop:       VDD 0.75%, VSS 1.13% (limit 2%)
   coverage:      100% of lines, 99.38% of branches
   mutants:       28 of 30, 16 of 20 in control logic; survivors 11, 20, 90, 101, 103, 108
   size:          75,878 cells after synthesis, 19,894 registers; 85,968 placed with buffers and spares
   bench:         window 1,373 cycles at 0.834 ns

The survivors are the six of releases 1.0 to 1.2, each listed with its
reason in ``tb/mutants.rst``; the grade's RTL and bench are 1.2's, so no new
mutant arises.

3 Own checks
============

.. code-block:: text

   check_floorplan: PASS
   PASS reset-x
   PASS scan-shift
   PASS clock-tree/4_1_clock_tree/axi_clk leaves insertion 300.1 to 341.2 ps, skew 41.2 ps with derates (nominal 319.5 to 321.6, skew 2.1) at ss, estimated, limits 280 to 350 and 80 ps
   PASS clock-tree/4_1_clock_tree/clk leaves insertion 293.3 to 349.7 ps, skew 56.4 ps with derates (nominal 315.2 to 327.8, skew 12.6) at ss, estimated, limits 280 to 350 and 80 ps
   PASS clock-tree/final/axi_clk leaves insertion 299.7 to 341.6 ps, skew 41.9 ps with derates (nominal 318.9 to 322.0, skew 3.1) at ss, extracted, limits 280 to 350 and 80 ps
   PASS clock-tree/final/clk leaves insertion 283.8 to 348.0 ps, skew 64.1 ps with derates (nominal 305.8 to 324.3, skew 18.5) at ss, extracted, limits 280 to 350 and 80 ps
   PASS vt-share/final SLVT 5.18% of 85968 cells (4.12% of the cell area), limit 25%
   PASS idle-power/final idle 3.068 mW is 8.6% of full load 35.695 mW, limit 15%
   PASS models/ss setup worst difference -1.01 ps (output east_syn_tag[1]), hold -0.61 ps (abutment west_syn_data[52]), over 732 paths, limit 5 ps
   PASS models/tt setup worst difference -1.00 ps (output east_syn_data[8]), hold -0.64 ps (input west_cor_data[20]), over 732 paths, limit 5 ps
   PASS models/ff setup worst difference -1.00 ps (output east_cor_data[22]), hold -0.63 ps (input west_cor_data[20]), over 732 paths, limit 5 ps
   PASS pins 382 pins and 661 shapes equal in table, LEF and GDS labels; 122 west and east stream pairs at equal offsets and layers
   PASS handoff_sdc/func/ss/setup worst slack 54.97 ps, sign-off 54.97 ps, difference 0.00 ps, limit 2 ps
   PASS handoff_sdc/func/ss/hold worst slack 30.41 ps, sign-off 30.41 ps, difference -0.00 ps, limit 2 ps
   PASS handoff_sdc/func/ff/setup worst slack 259.16 ps, sign-off 259.11 ps, difference 0.05 ps, limit 2 ps
   PASS handoff_sdc/func/ff/hold worst slack 10.18 ps, sign-off 10.18 ps, difference -0.00 ps, limit 2 ps
   PASS handoff_sdc/shift/ss/setup worst slack 1503.63 ps, sign-off 1503.70 ps, difference -0.07 ps, limit 2 ps
   PASS handoff_sdc/shift/ss/hold worst slack 30.41 ps, sign-off 30.41 ps, difference -0.00 ps, limit 2 ps
   PASS handoff_sdc/shift/ff/setup worst slack 2214.88 ps, sign-off 2214.83 ps, difference 0.05 ps, limit 2 ps
   PASS handoff_sdc/shift/ff/hold worst slack 10.18 ps, sign-off 10.18 ps, difference -0.00 ps, limit 2 ps
   PASS pins-1.2 661 pins and the outline equal to release 1.2's
   FAIL pins-1.2 2 lines differ from release 1.2's:
   the pin comparison failed on a stream pin moved by 0.144 um, as it must

The ``FAIL pins-1.2`` line is the check on a copy of the pin table with one
stream pin moved by 0.144 um, which must fail, and did. The floorplan and
scan check gave 53.8% utilization at placement (13,633 um2 of cells,
6,180 um2 of macros), 19,890 flops in the eight chains (2,829 on chains 0
to 5, 2,827 on chain 6, 89 on chain 7) and 28 spare flops left out.
