.. ==========================================================================
.. 01_first_synthesis.rst  First synthesis of the full-size RTL
.. ==========================================================================

=============================
Run 01: First synthesis
=============================

The first synthesis of the full RTL (32 lanes, all ten macros) ran at the SS
corner with RVT, LVT and SLVT cells, registers kept and 8 threads. It decided
the outline.

The results are given in the following table, against the plan's estimate.

==========================  ==============  ==============
Figure                      Plan            Run 01
==========================  ==============  ==============
Cells                       49,000          76,656
Registers                   about 8,600     19,558
Standard-cell area          8,500 um2       11,459.3 um2
Same, flops as scan flops   not given       13,010.3 um2
Macro area                  6,180 um2       6,179.7 um2
==========================  ==============  ==============

The registers explain most of the difference. The 32 lanes hold 367 flops
each, 224 of them in the 16-entry edge store, and the post-stage holds 2,341.
About 13,000 cells are the enable multiplexers in front of registers.

The outline was then derived from 52% utilization of the standard cells,
counted as scan flops, plus the macros: (13,010.3 + 6,179.7) / 0.52 = 36,904
um2, giving a core of 162.324 by 227.070 um (aspect 1.399) and a die of
166.644 by 231.390 um with a 2.16 um margin. The plan's 142 by 199 um would
have placed the design at 75% or more. The cell count stays inside the
specification's planned 98,000 cells, and the lane count stays at 32 because
the memory set allows no other.
