.. ==========================================================================
.. 03_first_route.rst  First clock trees, routing and final timing
.. ==========================================================================

=====================================
Run 03: First routed layouts
=====================================

The first layouts taken through the clock trees, timing repair at SS and FF
in both modes, routing on M1 to M7 and fill were built on 2026-12-21 at
07:44 and 08:32, from the RTL of commit 0ad2d13 (before the clock gates of
the controller and the register file). Timing was read on the extracted
final database at SS for setup and FF for hold, with 5% OCV and the
specification's uncertainty. The results are given in the following table.

=====================  ==========  ==========  ==========  ===========  ===========
Build                  func WNS    func TNS    FF hold     Router DRC   shift WNS
=====================  ==========  ==========  ==========  ===========  ===========
07:44                  +108 ps     0           met         0            over 2 ns
08:32                  +46 ps      0           +10.2 ps    0            over 2 ns
=====================  ==========  ==========  ==========  ===========  ===========

The router ended with no violations in both builds. The cause of the 62 ps
between the two builds' setup slack was not analysed.

Sign-off groups run on the 08:32 build alone (placement, macros, grid,
routing, decks, IR drop, power) gave these results:

- placement, macros, grid and routing passed;
- the DRC deck first reported M5.W.3 and M7.W.2 at the via stacks that join
  the supply straps to the macros' supply pins; four stack columns a macro
  pin (``memory_stack_columns``) removed them, and the deck then reported no
  violations;
- LVS passed;
- static IR drop was 1.22% against the limit of 2%;
- power was 87.0 mW at full load, 56.9 mW of it in the macros.

These are group runs, not a whole sign-off run; run 06 is the whole run.
