.. ==========================================================================
.. 59_signoff_1_0_2.rst  Release 1.0.2: flow of 1.0 on the mended RTL, signed off
.. ==========================================================================

=====================================================================
Run 59: release 1.0.2, 1.0's flow on the mended RTL, signed off
=====================================================================

1 Runs
======

Release 1.0.2 is release 1.0's RTL with every mend of the README's faults
table, laid out by release 1.0's flow (``make signoff``) with the outline,
pins, pin order, LEF and sign-off configuration of 1.0. The runs were made
on 2026-12-25 from an empty build folder.

The flow of commit 83787ae stopped in its limits stage:

.. code-block:: text

   [ERROR RCX-0577] 32 faults of the layout; no parasitics are kept.
   Error: limits.tcl, 69 RCX-0577

Its route stage, whose control strip still fenced the controller, had run
64 iterations of detailed routing and ended with 29 violations (shorts on
M3, M5 and M7 and spacing errors), and had saved the layout all the same.
The controller, some 20,000 cells since the layer schedule, piled against
the strip's north edge, as run 56 found in 1.3.2 and 2.0.2, whose flows
already place it without a fence; 1.0's flow had kept the fence.

2 Mends of the flow
===================

* Commit 6dbb54e places the controller without a fence in 1.0's flow, with
  the strip of 15 um for the syndrome buffer, the AXI slave and the reset
  synchronizers. Detailed routing then closed in 16 s with no violation, and
  the limits stage passed (37 pins repaired, setup +74.7 ps at SS and hold
  +11.7 ps at FF in the layout tool's extraction).
* The same commit has the route stage count the router's violation report
  and stop on any left. On a route cut to one iteration it stopped with
  4,434; a missing report fails. The final DEFs of 1.3.2 and 2.0.2 rebuilt
  after it byte for byte (``1a7349c5`` and ``e9870d37``).
* The first whole sign-off of 1.0.2, on 6dbb54e's flow, failed ``slack``
  alone (28 checks passed):

  .. code-block:: text

     FAIL  slack        33 of 36 items passed, 829 s
             fail hold/shift/SS: -0.010095 ns (at least 0), rst_n to u_core_reset.first_stage$_DFF_P_/D
             fail hold/shift/TT: -0.010945 ns (at least 0), axi_rst_n to u_axi_reset.first_stage$_DFF_P_/D
             fail hold/shift/FF: -0.010116 ns (at least 0), axi_rst_n to u_axi_reset.first_stage$_DFF_P_/D

  In mode shift the reset pins' budgets follow the mean clock arrival,
  while each synchronizer's first stage hangs on a late leaf (325.0 ps
  against 288.8 ps at the reference register, SS). 1.0's flow repaired hold
  in mode func alone. Commit 5897a99 adds the stage ``5_3_hold_shift``,
  hold repair of mode shift at FF alone, as in the flows of 1.3 and 2.0: 61
  hold buffers, and ``signoff run --only slack`` then passed 36 of 36 items.

3 Sign-off
==========

``make signoff`` on the flows of commit 5897a99, with patience 6, from 08:44
to 09:45 (sign-off 43 min, then the own checks). Nothing else ran beside
the sign-off. Lines of the log:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1183 s
   PASS  power        4 of 4 items passed, 1290 s
   PASS  coverage     3 of 3 items passed, 1343 s
   PASS  drc          3 of 3 items passed, 2209 s
   PASS  rtl          7 of 7 items passed, 2519 s
           note: not a full proof: 20 of 68092 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 2563 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS masirah_bpd: 29 passed; not applicable: frozen, antenna, levels, faults, record

The RTL check's unoptimised reading of the RTL took about two minutes here
and was kept. The run recorded its figures in ``signoff.csv`` (rows
``masirah_bpd``), and ``final_layout.png`` is its picture; the views in
``views/`` were rebuilt from this layout by ``make views`` before the run,
with the LEF unchanged.

The own checks of ``make signoff``:

.. code-block:: text

   PASS reset-x
   PASS scan-shift
   PASS clock-tree/final/clk leaves insertion 282.8 to 340.0 ps, skew 57.2 ps with derates
        (nominal 304.3 to 318.4, skew 14.1) at ss, extracted, limits 280 to 350 and 80 ps
   PASS clock-tree/final/axi_clk leaves insertion 288.4 to 328.9 ps, skew 40.5 ps with derates
   PASS vt-share/final SLVT 3.40% of 101604 cells (3.01% of the cell area), limit 25%
   PASS idle-power/final idle 2.523 mW is 9.2% of full load 27.534 mW, limit 15%
   PASS models/ss setup worst difference -0.62 ps, hold -0.51 ps, over 732 paths, limit 5 ps
   PASS models/tt setup worst difference -0.66 ps, hold -0.38 ps, over 732 paths, limit 5 ps
   PASS models/ff setup worst difference -0.87 ps, hold -0.42 ps, over 732 paths, limit 5 ps
   PASS pins 382 pins and 661 shapes equal in table, LEF and GDS labels
   PASS handoff_sdc/... eight items, at most 0.12 ps from sign-off
   check_floorplan: OPEN utilization  59.4% (cells 15707 um2, macros 6180 um2); listed in signoff/pending

4 Figures
=========

The figures of sign-off are given in the following table beside release
1.0's (run 09). Power and IR drop rest on the typical-only SRAM views.

==========================================  ==========================  ==========================
Figure                                      Release 1.0 (run 09)        Release 1.0.2 (run 59)
==========================================  ==========================  ==========================
Setup at SS, TT, FF (``func``)              +48.9, +286.9, +341.5 ps    +88.1, +277.8, +335.1 ps
Hold at SS, TT, FF                          +29.9, +18.6, +9.6 ps       +32.8, +19.9, +10.8 ps
Shift setup at SS                           +2,191.4 ps                 +2,136.7 ps
Port skew of ``clk`` at SS                  10.6 ps                     6.1 ps
Full load at TT, standard cells, macros     86.29, n/r, 56.91 mW        77.45, 27.23, 50.22 mW
Static IR drop, VDD and VSS                 0.72%, 0.94%                0.55%, 0.82%
Cells after synthesis, placed               76,518; 86,127              90,509; 101,604
Cell area                                   13,821.8 um2                15,930.8 um2
Window latency on the workload              1,373 cycles                1,082 cycles
Coverage, lines and branches                100%, 99.38%                99.91%, 99.21%
Mutants, all and control                    28 of 30, 16 of 20          26 of 30, 16 of 20
==========================================  ==========================  ==========================

The mutants that survive are 10, 17, 21 and 30 of all modules and 94, 102,
108 and 110 of the control logic, those of ``tb/mutants.rst``, section 6.
