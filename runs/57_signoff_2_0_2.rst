.. ==========================================================================
.. 57_signoff_2_0_2.rst  Release 2.0.2: whole sign-off, failed on the RTL check
.. ==========================================================================

=====================================================================
Run 57: release 2.0.2, whole sign-off (failed on ``rtl``)
=====================================================================

1 Run
=====

``make signoff-1200mhz`` on 2026-12-24 from 18:02 to 19:51 for the
sign-off and 20:40 for the own checks, on the layout that the files of
commit 0398ec1 build (run 56, final DEF SHA-256 ``e9870d37``), with the
views of commit 172faf6 and the sign-off configuration of patience 3. A
clean clone's ``make ci`` (commit 050b9a6) ran beside it from 18:05 to
18:57. Lines of the log:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 608 s
   PASS  frozen       4 of 4 items passed, 675 s
   PASS  crossings    5 of 5 items passed, 780 s
   PASS  lvs          7 of 7 items passed, 1443 s
   PASS  slack        36 of 36 items passed, 2549 s
   PASS  bench        16 of 16 items passed, 2868 s
   PASS  ir           2 of 2 items passed, 4475 s
   PASS  clocks       16 of 16 items passed, 4655 s
   PASS  gatesim      24 of 24 items passed, 5263 s
   PASS  drc          3 of 3 items passed, 5648 s
   PASS  mutants      2 of 2 items passed, 6064 s
   FAIL  rtl          5 of 6 items passed, 6473 s
           fail registers: 580 of 21580 registers' next states differ from the RTL:
           u_controller.candidate_column[0], ...
           note: 602 registers of the RTL have no partner: ..., u_controller.table_entry[597], ...
           note: 600 registers of the final netlist have no partner: u_controller.table_entry[0][0], ...
   SIGNOFF FAIL masirah_bpd_1200mhz (not signed off): 29 passed; failed: rtl

Release 2.0.2 is therefore not signed off by this run. The figures that it
recorded were taken out of ``signoff.csv`` again.

2 Cause of the RTL check's failure
==================================

The RTL check reads the RTL first without optimisation. That reading left
an empty log and no result after about six minutes, beside the sign-off's
other checks and the CI run, and the check went on with a reading that
optimises the RTL first. That reading names the graph table's 600
registers by flat bit (``table_entry[597]``), where the netlist names them
by entry and field (``table_entry[0][0]``), so they had no partner, and the
580 registers whose next state reads the table (the picker, the scoreboard
copies, the table flags and masks) could not be proved. The unoptimised
reading of the same command, run alone, finished in 3 min 3 s of wall time
and 4.1 GB. In run 58 the same reading of 1.3.2's RTL took about seven
minutes. The configurations of 1.3 and the grade now give patience 6 (commit
bdd2ff1). No design file changed.

The RTL check was run again alone on the same layout, after the change of
patience (section 4).

3 Own checks and figures
========================

Every own check passed, and the bad input of the pin check failed as it
must. The floorplan check printed the placed utilization, 59.7%, as open
with the row of ``signoff/pending``.

.. code-block:: text

   PASS clock-tree/final/clk leaves insertion 283.7 to 339.7 ps, skew 56.0 ps with derates
        (nominal 305.7 to 317.5, skew 11.8) at ss, extracted, limits 280 to 350 and 80 ps
   PASS clock-tree/final/axi_clk leaves insertion 297.3 to 339.5 ps, skew 42.2 ps with derates
   PASS vt-share/final SLVT 5.14% of 102898 cells (4.14% of the cell area), limit 25%
   PASS idle-power/final idle 2.997 mW is 9.0% of full load 33.278 mW, limit 15%
   PASS models/ss setup worst difference -0.83 ps (abutment west_syn_data[33]),
        hold -0.60 ps (abutment west_cor_data[7]), over 732 paths, limit 5 ps
   PASS handoff_sdc/func/ff/hold worst slack 10.72 ps, sign-off 10.88 ps, difference -0.16 ps, limit 2 ps
   PASS pins-1.2 661 pin shapes and the outline equal to release 1.2's

The figures of sign-off are given in the following table beside release
2.0.1's (run 51), at 833 ps (``clk``) and 1,666 ps (``axi_clk``). Power and
IR drop rest on the typical-only SRAM views.

==========================================  ==========================  ==========================
Figure                                      Release 2.0.1 (run 51)      Release 2.0.2 (run 57)
==========================================  ==========================  ==========================
Setup at SS, TT, FF (``func``)              +60.3, +192.6, +248.3 ps    +32.8, +176.4, +240.9 ps
Hold at SS, TT, FF                          +29.8, +18.5, +10.7 ps      +29.2, +18.7, +10.9 ps
Shift setup at SS                           +1,699.8 ps                 +1,420.0 ps
``clk`` leaves with the derates at SS       281.2 to 344.9 ps           283.7 to 339.7 ps
Port skew of ``clk`` at SS                  6.5 ps                      6.8 ps
Full load at TT, standard cells, macros     103.28, 35.25, 68.03 mW     92.93, 32.91, 60.02 mW
Idle against full load (own check)          8.9%                        9.0%
Static IR drop, worst rail                  1.13%                       0.98%
SLVT share (own check)                      4.78% of 84,894 cells       5.14% of 102,898 cells
Cells after synthesis, cell area            75,547; 13,853.8 um2        91,134; 16,141.4 um2
Window latency on the workload              1,373 cycles                1,082 cycles
Coverage, lines and branches                100%, 99.38%               99.91%, 99.21%
Mutants, all and control                    28 of 30, 16 of 20          26 of 30, 16 of 20
==========================================  ==========================  ==========================

The layer schedule reads the SRAM macros less often, which lowers their
power by 8.0 mW on the workload. The macro figure, like 2.0.1's, is the
views' estimate.

4 RTL check alone
=================

``signoff run signoff/masirah_bpd_1200mhz.toml --only rtl --out
build/signoff/rtl_1200mhz -j 2``, with patience 6, on the same layout,
from 20:58 beside run 58 and a CI run, passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1872 s
           note: not a full proof: 20 of 68140 compare points rest on 20000 random cycles
           (u_post_stage.decision_count[0], ... and 17 more)
   SIGNOFF PARTIAL masirah_bpd_1200mhz (not signed off): 1 passed

Every check of the configuration has thus passed on 2.0.2's layout, but in
two runs: a whole sign-off with ``SIGNOFF PASS`` was not made, so 2.0.2 is
not signed off.
