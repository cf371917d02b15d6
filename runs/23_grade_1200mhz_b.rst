.. ==========================================================================
.. 23_grade_1200mhz_b.rst  1.2 GHz grade, second attempt: the tree target
.. ==========================================================================

=================================================================
Run 23: 1.2 GHz grade, attempt 2: tree target 319 ps, the layout
=================================================================

1 Run
=====

``make final-1200mhz`` on 2026-12-22 (17:55 to 17:57), on the files that
commit a94ba9a then took: run 22's flow with the tree target at 319 ps. Synthesis,
floorplan, placement and chains were unchanged from run 22 (their inputs
did not change), so the stages from the tree on ran again. This is the
layout that run 24 signed off. The paths by class after each stage come
from ``make paths-place-1200mhz paths-tree-1200mhz paths-final-1200mhz``
and the clock-tree check from ``make check-clock-tree`` with the grade's
folders; the threshold shares are counted from each stage's DEF (cells
other than fillers, taps and macros, by the flavour suffix of their
master).

2 Changed and gained
====================

.. code-block:: text

   placement:   as run 22; 82,778 cells, RVT 90.0%, LVT 7.5%, SLVT 2.5%; setup -38.3 ps, 8 lane endpoints
   clock tree:  clk mean 320.3 ps after 4 root buffers, 4 turned slower (target 319)
                axi_clk mean 317.2 ps after 12 root buffers, 2 turned slower
                84,040 cells, RVT 88.1%, LVT 8.3%, SLVT 3.7%
                func setup at SS +20.6 ps, hold at FF +9.8 ps
                shift hold at FF -6.1 ps: scan_en -> u_controller.read_index[3][2]/SE
                clk 293.3 to 349.7 ps with the derates (nominal 315.2 to 327.8 ps)
   routed:      85,054 cells, RVT 87.2%, LVT 7.6%, SLVT 5.2%
   final:       85,968 cells, RVT 87.3%, LVT 7.5%, SLVT 5.2%
                func setup at SS +51.1 ps, hold at FF +11.2 ps (both modes)
                scan enable: setup at SS +1,474.3 ps, hold at FF +18.2 ps, 19,897 endpoints
                clk 283.8 to 348.0 ps with the derates (nominal 305.8 to 324.3 ps, skew 18.5)
                axi_clk 299.7 to 341.6 ps with the derates (nominal 318.9 to 322.0 ps)

The final layout's margins by class, setup at SS in mode ``func`` on the
layout tool's extraction (``scripts/grade_paths.tcl`` with
``REPORT_SLACK=833``, by hand on the final database), are those of the
design specification's section 13.2: lane stages +51.1 ps, the controller
to the lanes +52.9 ps, the post-stage +57.6 ps, the controller to the
post-stage +80.5 ps, ``axi_clk`` to ``clk`` +96.2 ps, half-period pins
+102.1 ps, SRAM paths +169.1 ps, the AXI slave +178.7 ps, stream ports
+191.9 ps, clock-gate enables +211.0 ps and ``clk`` to ``axi_clk``
+280.5 ps.

3 Decided
=========

The window holds with 3.8 ps at its early end and 2.0 ps at its late end,
and setup has 51 ps to spare at SS, so no further lever was pulled: no
cell was swapped by hand, no placement group was fenced, and no module was
restructured. The layout went to sign-off (run 24).
