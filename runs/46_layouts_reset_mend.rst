.. ==========================================================================
.. 46_layouts_reset_mend.rst  Layouts of 1.3.1 and 2.0.1: the reset
..                            constraint, the window misses and the trim
.. ==========================================================================

=====================================================================
Run 46: layouts of 1.3.1 and 2.0.1 with the reset mend
=====================================================================

1 Attempts
==========

The flows of releases 1.3 and 2.0 ran on the mended RTL (commit cecae6c)
from synthesis to GDS, on 2026-12-23, with ``make final-1.3`` and ``make
final-1200mhz``, and variants of the tree target in worktrees of their own.
The clock window check (``make window-1.3``, and ``check-clock-tree`` with
2.0's settings) judged each. The attempts are given in the following table,
with ``clk``'s leaves at SS with the derates on the extracted final layout.

=======  ======================================  ======================  ===========================
Attempt  Change                                  1.3.1                   2.0.1
=======  ======================================  ======================  ===========================
1        Reset pins bound by ``set_max_delay``   284.1 to 353.1 ps,      283.1 to 354.4 ps,
         (commit c3c2f15), targets 322 and 319   fail; setup -201.8 ps   fail
2        As 1, targets 318.2 to 321 and 313 to   279.3 to 349.1 ps at    279.7 to 348.3 ps at best
         317 ps                                  best (318.7 ps), fail   (317 ps), fail
3        Reset pins keep their input delay's     281.4 to 344.6 ps,      estimate 293.8 to 350.7 ps,
         setup check (commit 2c69f8a), window    pass                    fail
         trim (commit 7ce1e62), targets 322
         and 319 ps
4        As 3, 2.0.1's target 316 ps (commit     (as 3)                  281.0 to 339.3 ps, pass;
         ac5c8cb)                                                        estimate 290.1 to 346.4 ps
5        Reset pins bound by ``set_max_delay``   not measured            281.2 to 341.9 ps, pass;
         of one period plus 400 ps (commit                               the reset paths worst at
         0b08d90), which sign-off's                                      +3.5 ps, functional paths
         constrained check requires                                      +28.5 ps
6        Bound of two periods (commit 7aa5f74)   283.1 to 352.6 ps,      282.4 to 341.9 ps, pass,
                                                 fail                    no turn
7        As 6, 1.3.1's target 317 ps (commit     281.3 to 349.1 ps,      (as 6)
         c79804c)                                pass, 41 turns
=======  ======================================  ======================  ===========================

2 The reset constraint of attempts 1 and 2
==========================================

``set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]`` left
the reference register's clock arrival in the path's arrival (the input
delay counts from it) but took the capture clock's out of the requirement.
The timer also follows the pin into the logic that the test bypass was
merged into, where ``test_mode``'s case value does not stop it. Every reset
path therefore read about -200 ps, and repair worked on those paths, which
left real paths of the post-stage and the controller at -62 ps at SS in the
layout tool's extraction. Lines of 1.3.1's log of attempt 2:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -201.776, total -223036.086, hold slack 6.107, pins at or over limits 0.
   u_controller.fold_syndrome[1]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  977.9 1179.5 -201.7 (VIOLATED)

Attempt 3 kept the setup check of the input delay as the pin's bound and
removed only its hold check. Repair then read +116.97 ps on 1.3.1 and
+50.19 ps on 2.0.1 after routing, but sign-off's constrained check failed the
first whole sign-off of 1.3.1 on it (``port_hold``: a port timed for setup
with its hold cut needs a ``set_max_delay``). Attempt 5 bounded the pins at
one period plus 400 ps from the reference register's clock arrival, where
the input delay starts, which left the paths into the merged bypass logic
2.0.1's worst at +3.5 ps in the layout tool's extraction. Attempt 6 bounds
them at two periods. 1.3.1's netlist is the same under every bound, and
2.0.1's differs between no bound and any bound.

3 The window
============

The nominal spread of ``clk``'s routed leaves grew from 18.5 to 20.2 ps in
the released layouts to 21.5 to 25.9 ps in attempts 1 and 2, about the
window's room. In attempt 2 the early end lay in one gated branch (entry
gate 11's store registers in lanes 20 and 23 of 1.3.1) and the late end in
the control strip's gated registers (the controller's, or the graph table's
in 2.0.1). Targets move both ends together, so none fitted. The window trim
(design specification, section 15.3) turns the drivers of the early leaves
to a slower flavour. Lines of the stage's logs of attempts 3 and 4:

.. code-block:: text

   1.3.1  window_trim: 7 drivers turned; clk leaves 281.4 to 344.6 ps at SS with the derates; setup 116.8 ps, hold -12.8 ps
   2.0.1  window_trim: 145 drivers turned; clk leaves 281.0 to 339.3 ps at SS with the derates; setup 84.3 ps, hold 10.8 ps
   1.3.1  window_trim: 41 drivers turned; clk leaves 281.3 to 349.1 ps at SS with the derates; setup 101.1 ps, hold 0.3 ps   (attempt 7)
   2.0.1  window_trim: 0 drivers turned; clk leaves 282.4 to 341.9 ps at SS with the derates; setup 65.5 ps, hold 10.0 ps     (attempt 6)

1.3.1's hold stage after the trim mended the -12.8 ps, which the limits
stage had left (``hold_eco: hold slack at FF 6.8 ps``). In 2.0.1 the
estimated tree of target 319 ps reached 350.7 ps, and 316 ps gave 290.1 to
346.4 ps. The layouts that runs 47 and 48 sign off are those of attempt 7 (1.3.1)
and attempt 6 (2.0.1). Release 1.0's flow with the mended RTL left ``clk`` at 277.2 to 342.7
ps with its target of 316 ps; 1.0 has no window trim and was not laid out
further.
