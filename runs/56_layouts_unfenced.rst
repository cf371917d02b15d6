.. ==========================================================================
.. 56_layouts_unfenced.rst  Layouts of 1.3.2 and 2.0.2, controller unfenced
.. ==========================================================================

=====================================================================
Run 56: layouts of 1.3.2 and 2.0.2 with the controller unfenced
=====================================================================

1 Fenced controller
===================

The flows of commit bbe2d28, with the mend of run 55 and the control strip
of 27 um, left shorts and spacing errors after detailed routing along the
strip's north edge, at y of 28 to 30 um and x of 65 to 95 um: 23 in 2.0.2
and 5 in 1.3.2. The later repair stages kept some of them, and the limits
stage stopped in extraction on shorts (RCX-0577, 8 faults in 2.0.2 and 2
in 1.3.2).

The strip's fence holds the registers of its units alone, since synthesis
keeps no names on their logic, and keeps every other cell out, the tree and
repair buffers of those registers included. A count of cell area in rows
of 2.16 um across x of 60 to 100 um on 2.0.2's tree database read 33% to
40% inside the strip, 72% in the row on its north edge and 35% to 64% above
it. The controller, some 20,000 cells since the schedule change, had its
logic piled against the fence.

2 Controller unfenced
=====================

Commit 1f33b39 places the controller without a fence. The strip holds the
syndrome buffer, the AXI slave and the reset synchronizers at release 1.0's
15 um (1,643 cells in 2,212 um2). The results are given in the following
table, from the layout tool's logs.

==================================  ==================  ==================  ==================
Figure (2.0.2 unless named)         Fenced, 27 um       Unfenced, 313 ps    Unfenced, 316 ps
==================================  ==================  ==================  ==================
First global route's overflow       4,669 tracks        1,404 tracks        1,739 tracks
Tightest area, share over capacity  132%, 4.9%          107%, 0.0%          105%, 0.0%
Detailed routing                    1,268 s, 23 left    48 s, 0 left        0 left
Limits stage                        stopped (shorts)    +37.1 / +12.2 ps    +21.4 / +11.8 ps
``clk`` leaves after the trim       n/a                 281.3 to 337.1 ps   283.7 to 339.7 ps
Drivers turned by the trim          n/a                 15                  0
==================================  ==================  ==================  ==================

Setup is at SS and hold at FF, in the layout tool's extraction. For 1.3.2
the tree target moved from 307 ps (276.4 to 341.6 ps after 858 turns, the
early branches out of slower flavours) to 312 ps (280.7 to 342.2 ps, 577
turns) and 314 ps (commit 0398ec1): 281.3 to 341.5 ps after 377 turns,
setup +101.8 ps at SS and hold +12.0 ps at FF, first overflow 1,647 tracks
and detailed routing clean in 28 s. No endpoint was under the hold stage's
bound of 5 ps.

The final DEFs of the files of commit 0398ec1 have SHA-256 ``e9870d37``
(2.0.2) and ``1a7349c5`` (1.3.2). Their views are committed in 172faf6 and
75147f8. Synthesis gave 91,144 cells (2.0.2, met at 833 ps with 4 ps to
spare by its estimate) and 76,208 cells (1.3.2, 1 ps to spare).
