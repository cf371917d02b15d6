.. ==========================================================================
.. 22_grade_1200mhz_a.rst  1.2 GHz grade, first attempt: synthesis at 833 ps
.. ==========================================================================

=====================================================================
Run 22: 1.2 GHz grade, attempt 1: synthesis at 833 ps, tree at 313 ps
=====================================================================

1 Run
=====

``make final-1200mhz`` on 2026-12-22 (17:26 to 17:29, on the files that
commit 771b1a7 then took, with the tree target of 313 ps and the grade's placement
stage holding the port nets): synthesis of release 1.2's RTL at 833 ps
with 1.0's script, then the grade's stages of the design specification's
section 13.3 in ``build/grade_1200mhz``. Paths by class after each stage
(``make paths-place-1200mhz paths-tree-1200mhz paths-final-1200mhz``), the
clock-tree and SLVT checks, and ``signoff run
signoff/masirah_bpd_1200mhz.toml --only
slack,clocks,electrical,sdc,constrained,exceptions,frozen,corners,parasitics``
(``--out build/signoff/g20_try``) on its final layout. A first run of the
same stages failed in the limits stage: the tree stage's setup repair had
removed ``test_mode``'s port buffer and hung a scan output gate on the pin
(``limits: port test_mode has 2 pins on its net, 0 of buffers``), so the
placement stage now holds every port's net from its pin to its buffer.

2 Changed and gained
====================

The lever was synthesis at 833 ps alone: 1.0's script, settings and
leakage price, with the grade's constraints. It met 833 ps by its own
estimate with 4 ps to spare.

.. code-block:: text

   synthesis:   75,888 cells, 19,894 registers; RVT 90.1%, LVT 6.7%, SLVT 3.1%
   placement:   82,778 cells; RVT 90.0%, LVT 7.5%, SLVT 2.5%
                func setup at SS -38.3 ps, 8 endpoints, all lane stages:
                  lane[16].u_lane.stage2_negative -> lane[16].u_lane.stage3_mixed[8]
                func hold at FF -3.6 ps (ideal clocks), 10 endpoints:
                  rst_n, axi_rst_n -> their synchronizers; lane message_out -> u_message_0 wdata_in
   clock tree:  clk mean 313.1 ps after 4 root buffers, 2 turned slower (target 313)
                func setup at SS +26.2 ps, hold at FF +9.2 ps
                shift hold at FF -6.2 ps: scan_en -> u_controller.read_index[3][2]/SE
   final:       func setup at SS +33.8 ps, hold at FF +11.0 ps (both modes),
                shift setup at SS +1,471.1 ps (layout tool's extraction)
   sign-off:    setup +44.74 ps, hold +10.45 ps; slack, clocks, electrical, sdc,
                constrained, exceptions, frozen, corners, parasitics: PASS (9 checks)
   checks:      SLVT 4.63% of 85,934 cells, floorplan and scan, reset-x, scan-shift: PASS
                clock-tree/4_1_clock_tree/clk 286.2 to 341.6 ps with the derates: PASS
                clock-tree/final/clk 276.7 to 340.8 ps with the derates
                  (nominal 298.2 to 317.5 ps): FAIL, 3.3 ps early

Timing met at 833 ps with margin in every class; the window did not.

3 Decided
=========

The routed tree of ``clk`` arrives some 6 ps earlier on average than its
estimate at the tree stage and spreads by 19 ps instead of 13, so the
target of the mean arrival moves from 313 to 319 ps (run 23). No cell was
swapped to another flavour by hand, and no RTL was changed.
