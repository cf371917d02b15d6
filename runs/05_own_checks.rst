.. ==========================================================================
.. 05_own_checks.rst  The project's own layout checks on the first final layout
.. ==========================================================================

=====================================
Run 05: Own layout checks
=====================================

The project's own scripts were run on the final layout of 2026-12-21 09:13
(commit 70cd313 with the checks of commit 537f42d). Each was first seen to
fail on a bad input (the ``-bad`` targets). The results are given in the
following table.

=====================  ==================================================  ========
Check                  Result                                              Verdict
=====================  ==================================================  ========
Clock tree, SS         ``clk`` leaves 296.9 to 318.6 ps, skew 21.8 ps;     PASS
                       ``axi_clk`` 305.3 to 307.0 ps
SLVT share             2.11% of 85,437 cells (limit 25%)                   PASS
Idle power, TT         2.323 mW against 28.639 mW, 8.1% (limit 15%)        PASS
Timing models          Liberty against flat pair timing: worst 0.95,       PASS
                       1.11 and 0.93 ps at SS, TT and FF (limit 5 ps)
Reset, four-state      no control output unknown after reset               PASS
Scan shift             chains 0 to 5 of 2,827 flops, chain 6 of 2,823,    PASS
                       chain 7 of 89 on ``axi_clk``, patterns flushed
Floorplan and scan     utilization, keep-outs, pin sides and offsets,      PASS
                       orientations, chains, routing layers
=====================  ==================================================  ========

The clock-tree check judges every leaf, SRAM clock pins included, on its
nominal arrival at SS, without the timing derates; clock gates are reported
but not judged, since they are not sinks.
