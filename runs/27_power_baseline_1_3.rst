.. ==========================================================================
.. 27_power_baseline_1_3.rst  Release 1.2's workload power by group, and the
..                            macro ports' duty
.. ==========================================================================

=====================================================================
Run 27: release 1.2's power on the workload by group, and port duty
=====================================================================

1 Run
=====

``make power-baseline-1.3`` on 2026-12-22, on release 1.2's final layout
(``build/release_1_2/flow/final.odb``, the layout of run 18) with the wires
of its export and the dump of the netlist's workload run, remade by 1.2's
own rules. ``scripts/power_groups.tcl`` reads the full-load interval of the
bench, 33,566 to 43,566 ns, at TT in mode ``func``, with 100% of 366,519
pins annotated from the dump; ``scripts/port_duty.py`` reads the same dump
and the exported netlist. The standard-cell figure is the project's own
estimate of the timer's power analysis; sign-off's figure of run 18 is
29.38 mW. ``make power-baseline-1.3-bad`` failed on four bad inputs, as it
must: a missing SPEF, an interval ahead of the dump, the bench's scope for
the design's, and the rule of a gate per macro clock pin on 1.2's shared
macro clocks.

2 Parts and groups
==================

Lines of ``build/release_1_3/power/baseline/power_groups.rpt``, with the macros of each memory, the two rotators and the memory wrappers' registers summed here:

.. code-block:: text

   Standard cells                             29.701  (internal 20.172, switching 9.466, leakage 0.063)
   Macros by their Liberty views              33.912
   Fixed macro figures (7 x 2.0 + 3 x 3.0)    23.000
   Total                                      86.613

   Group                         Cells Internal   Switch  Leakage    Total  Share
   u_posterior_0..3.u_macro          4   15.300    0.075    0.516   15.892  (views, 3.96 to 3.99 each)
   u_message_0..2.u_macro            3   11.469    0.012    0.387   11.868  (views, 3.96 each)
   u_weight_0..2.u_macro             3    5.733    0.033    0.387    6.153  (views, 2.05 to 2.06 each)
   clock buffers and inverters     597    2.607    4.745    0.026    7.378  24.8%
   clock gates ICG*                  7    0.011    0.008    0.001    0.019   0.1%
   registers, lane[*] edge store  7168    5.894    0.033    0.002    5.928  20.0%
   registers, lane[*] other       4640    4.397    0.392    0.002    4.791  16.1%
   registers, u_post_stage        2553    2.214    0.062    0.001    2.277   7.7%
   registers, u_controller        1709    1.077    0.097    0.003    1.177   4.0%
   registers, rotators            1028    1.086    0.199    0.000    1.287   4.3%
   registers, memory wrappers      832    0.790    0.091    0.000    0.880   3.0%
   registers, u_stream             326    0.541    0.124    0.000    0.664   2.2%
   logic, lane[*]                19527    0.628    0.994    0.010    1.632   5.5%
   logic, lane[*] edge store     16662    0.071    0.446    0.002    0.518   1.7%
   logic, u_syndrome_buffer       2446    0.129    0.591    0.000    0.720   2.4%
   logic, u_post_stage           11399    0.136    0.443    0.004    0.582   2.0%
   Timer's clock, registers, logic       7.397   17.158    5.145

   Leakage by flavour   Cells  Leakage  Share
   _R                   80168    0.011  17.6%
   _L                    4043    0.004   6.3%
   _SL                   2340    0.048  76.1%

The edge store's 7,168 flops take 5.93 mW, of which 0.033 mW is switching:
the rest is the internal power of their clock pins, which see every edge of
the datapath clock although one entry of 16 loads in a fold cycle. Their
hold multiplexers and write decode take 0.52 mW more. Logic cells that carry
no hierarchy in their names are charged to the unit that their outputs
reach most; the register and clock-tree groups are exact.

3 Port duty
===========

The interval holds 10,000 rising edges of ``clk`` and five windows, 2,000
cycles apart, each with one posterior initialization. An enable counts in a
cycle where it is 1 at the rising edge. The uses per window are given in
the following table, with the estimates of the design specification,
section 14.3.

====================  ===============  ========  ==========  ===========
Port                  Cycles in the    Share     Per window  Estimate
                      interval
====================  ===============  ========  ==========  ===========
Posterior read        6,360            63.6%     1,272       1,320
Posterior write       5,040            50.4%     1,008       1,008
Message read          3,000            30.0%     600         600
Message write         3,600            36.0%     720         720
Weight read (3 RAMs)  3,840            12.8%     768         768
                      (1,280 each)     each      (256 each)
Weight write          0                0%        0           0
====================  ===============  ========  ==========  ===========

Every macro clock pin of 1.2 sees 7,105 rising edges in the interval, 1,421
a window (71.0% of the cycles, the datapath gate's open share), whatever its
enable does.

4 Decided
=========

The edge store's clock and the macros' idle edges are the two largest parts
that the function does not need, so the levers are taken in the plan's
order: the trial tree (run 28), then the entry gates and the macro gates
together in the first RTL of 1.3.
