.. ==========================================================================
.. 08_clock_window.rst  Insertion window with derates, global-route overflow
.. ==========================================================================

=====================================================
Run 08: Insertion window with derates, route crowding
=====================================================

1 Insertion window with the derates
===================================

The targets hold at SS with 5% OCV, and the clock-tree check judged only the
nominal arrival of each leaf (the mean of its early and late arrival). It
now judges the earliest leaf on its early arrival against 280 ps, the latest
leaf on its late arrival against 350 ps, and the skew between the two against
80 ps, for ``clk`` and ``axi_clk`` with the SRAM clock pins. On the final
layout of run 07 it fails, as it must:

.. code-block:: text

   PASS clock-tree/final/axi_clk leaves insertion 286.1 to 325.3 ps, skew 39.2 ps
        with derates (nominal 304.6 to 306.4, skew 1.9) at ss, extracted
   FAIL clock-tree/final/clk leaves insertion 264.6 to 330.9 ps, skew 66.3 ps
        with derates (nominal 285.8 to 308.2, skew 22.5) at ss, extracted

Each leaf's early arrival lies about 7% before its nominal one and the late
arrival 7% after. That is more than the 5% derates of cells and wires give
alone, and the rest was not traced. The window of 280 to 350 ps therefore holds the
nominal arrivals only between about 302 and 326 ps, which leaves 24 ps for
the spread of the tree. Run 07 had its mean arrival at 295 ps (the first root
buffer over the target) and a spread of 22.5 ps, so its earliest leaves lay
16 ps too early.

The trials were made in a copy of the project, from run 07's placement, which
the copy reproduced exactly. Their figures are given in the following table
(``clk`` leaves at SS, extracted, and the flow's own setup and hold slack).

=================================  ============  ==============  =========  ========
Trial                              Nominal ps    Derated ps      Setup ps   Hold FF
=================================  ============  ==============  =========  ========
Run 07: target 295, skew bound 50  285.8..308.2  264.6..330.9    +43.4      +10.3
A: target 316, skew bound 12       303.3..323.5  281.4..346.7    +39.6      +10.0
B: A, trees evened after routing   314.4..333.3  292.1..354.6    +38.0      +10.9
C: A, trees evened before routing  312.1..326.5  289.7..347.5    n/r        n/r
                                   (estimated)   (estimated)
=================================  ============  ==============  =========  ========

Trial A raises the mean arrival to 316 ps with the root buffer count nearest
the target, and bounds the tree builder's skew at 12 ps. The tree's own skew
fell from 18.8 to 14.1 ps, and the routed, extracted leaves spread over
20.2 ps. It fits the window with 1.4 ps to spare at the early end and 3.3 ps
at the late end.

Trial B let the layout tool even out the routed trees on extracted wires. It
delayed the early branches instead of speeding up the late ones, so the
latest leaf came 9.8 ps later, and the spread fell by only 1.3 ps. Trial C
evened out the trees before routing, which moved the estimated spread from
14.9 to 14.5 ps. Neither was kept.

The spread of trial A was traced by branch. The data path gate's 16,221
leaves arrive at 303.3 to 313.4 ps, about 8 ps earlier after routing than the
tree builder estimated, while the smaller gated branches and the free
registers arrive at 304.6 to 323.5 ps. The latest leaves are the controller's
registers at the west end of the control strip (near x = 15 um, y = 12 um),
the most crowded place of the core. Trial A was taken into the flow
(commit 2c575af, with the tool setting of commit 5e6a539).

2 Global-route overflow
=======================

The run table gave 3 tracks of global-route overflow for runs 06 and 07.
That figure was the overflow after the first of the router's extra rounds.
The second round removed it, and the final congestion report of every run
has no overflow on any layer. The global route runs without
``-allow_congestion``, so a route that ended with overflow would stop the
flow, and detailed routing always started from a route without overflow.
The lines of trial A are given below.

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 565 tracks on 484 gcell edges
   [INFO GRT-9038] Overflow: 9 tracks on 8 gcell edges
   [INFO GRT-0102] Start extra iteration 1/50
   [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges
   [INFO GRT-0102] Start extra iteration 2/50
   Total          6702277       1295514           19.33%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (88.9, 16.0) (91.2, 18.2) um: 110% of what
                   detailed routing can fill; 0.3% of the die is above 100%.

A congestion report after each round showed where the last overflow lay. The
two edges that were still short after the first extra round lie at
x = 9.7 to 10.3 um, y = 5.1 to 8.6 um, horizontal, on the west edge of the
control fence (x = 10.16 um). Their nets join the controller's read and
pulse pipeline registers at the west end of the strip to their reset and
load gates. These gates have no module name after flat synthesis, so they
are not members of the fence, and the placer put them in the corner under
the west stream fence. In run 07 the tightest area (108%) lay at the same
place, and the west end of the strip was 88% full against 56% for the strip
as a whole.

A trial took the two corners into the control fence, so that the pipelines
could spread over them. It made the crowding worse (1,511 tracks of
first-route overflow, 120% in the tightest area and 1.1% of the die over
100%, at the strip's east end), and was dropped before detailed routing.
The routes of the corner have no overflow at the end of global routing and
no violation after detailed routing, so the floorplan was left as it is.
The crowding of the corner remains the place where the late leaves of the
controller's tree and the last overflow of the router meet.
