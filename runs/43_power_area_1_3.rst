.. ==========================================================================
.. 43_power_area_1_3.rst  Power by group with cell area, releases 1.2 and
..                        1.3: what the edge store's hold multiplexers took;
..                        1.3's hold inside two abutted instances
.. ==========================================================================

=======================================================================
Run 43: power by group with cell area; hold in two abutted instances
=======================================================================

1 Run
=====

On 2026-12-23, from an empty build folder, at commit 65559b8, which adds a
cell-area column to ``scripts/power_groups.tcl``:

- ``make gds eco-1.1 eco-1.2 final-1200mhz final-1.3`` rebuilt the layouts.
  Their final DEFs equal those of runs 09, 13, 18, 24 and 40 (SHA-256
  ``cdde5028``, ``86c3fa53``, ``a36e6912``, ``13087285`` and ``64fed1ae``
  at their starts).
- ``make power-baseline-1.3`` read release 1.2's final layout (run 18) and
  ``make power-final-1.3`` release 1.3's (run 40), each with its own export
  and netlist workload dump, at TT in mode ``func`` over the full-load
  interval, 33,566 to 43,566 ns, with 100.0% of the pins annotated.
- ``make power-baseline-1.3-bad`` failed on its four bad inputs, as it
  must: a missing SPEF, an interval ahead of the dump, the bench's scope in
  place of the design's, and macro clocks held to their enables.

The power figures equal those of runs 27 and 40: 29.701 mW of standard
cells on 1.2 and 21.731 mW on 1.3, 33.912 and 20.063 mW of macro views.
Only the area column is new.

2 The edge store
================

Lines of ``build/release_1_3/power/baseline/power_groups.rpt`` (1.2) and
``build/release_1_3/power/final/power_groups.rpt`` (1.3):

.. code-block:: text

   1.2  Group                         Cells Internal   Switch  Leakage    Total  Share  Area um2
        clock gates ICG*                  7    0.011    0.008    0.001    0.019   0.1%       4.5
        registers lane[*] edge store   7168    5.894    0.033    0.002    5.928  20.0%    2612.8
        logic lane[*] edge store      16662    0.071    0.446    0.002    0.518   1.7%    1344.8

   1.3  Group                         Cells Internal   Switch  Leakage    Total  Share  Area um2
        clock gates ICG*                 40    0.077    0.100    0.002    0.179   0.8%      21.3
        registers lane[*] edge store   7168    0.810    0.021    0.002    0.833   3.8%    2621.2
        logic entry_gate[*]              37    0.001    0.005    0.000    0.006   0.0%       3.7
        logic lane[*] edge store       8282    0.044    0.255    0.001    0.299   1.4%     493.2

3 Outcome
=========

- **Hold multiplexers and write decode:** the logic charged to the edge
  store fell by 8,380 cells and 851.6 um2, from 16,662 cells of 1,344.8 um2
  to 8,282 of 493.2 um2.
- **What replaces them:** the 16 entry gates, 4.8 um2 as repair sized them
  in the final DEF (one ``ICGx2``, eight ``ICGx3``, one ``ICGx4`` and six
  ``ICGx5``, SLVT; areas from the kit's LEF), and the 37 cells of the
  gates' enables, 3.7 um2.
- **Registers:** 7,168 flops in both, 2,612.8 um2 and 2,621.2 um2.
- **Limit of the split:** the report charges a logic cell without
  hierarchy in its name to the unit whose inputs it reaches most, so the
  cell counts of a unit are that rule's, not a count by function.

4 Hold inside two abutted instances of 1.3
==========================================

``make pair-hold-1.3`` at commit 11c46a5 (``scripts/report_pair_hold.tcl``,
which that commit adds) reads two abutted instances of 1.3 flat at FF, as the Liberty models'
check does, with the pair's constraints (``scripts/masirah_pair.sdc``,
clock pins with no driving cell), and lists the worst hold endpoints of
paths that start at a register. It is a report, not a check: it fails only
where it finds no path. Lines of
``build/release_1_3/checks/pair/final/hold_ff.rpt``:

.. code-block:: text

   u_west/u_posterior_2.u_macro/wdata_in[4]                              3.98
   u_east/u_posterior_2.u_macro/wdata_in[4]                              3.98
   u_west/u_posterior_2.u_macro/wdata_in[2]                              4.93
   u_west/u_posterior_2.u_macro/wdata_in[10]                             6.02
   u_west/u_axi_slave.access_strobe$_DFFE_PP_/SI                        19.12

Both instances keep the block's worst hold endpoint, the data pin of the
posterior memory that sign-off reads at +3.4 ps (run 40); the router's
timer gives it +3.98 ps in the pair. The pair's clock pins are driven
ideally, while the block's constraints drive them with a ``BUFx4``; a
top whose clock reaches the pin with another slew or through its own tree
was not timed here.
