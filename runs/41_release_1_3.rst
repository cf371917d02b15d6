.. ==========================================================================
.. 41_release_1_3.rst  The release run of release 1.3
.. ==========================================================================

======================================
Run 41: The release run of release 1.3
======================================

1 Run
=====

``make release-1.3`` (``signoff run signoff/masirah_bpd_1_3.toml --release
-j 6 --out build/signoff/release_1_3``) on the layout of run 40, rebuilt
from an empty build folder on 2026-12-23 with its final DEF and GDS byte
for byte those of run 40 (SHA-256 ``64fed1ae`` and ``903853a8`` at their
starts), and its views made again by ``make handoff-1.3
handoff-models-1.3``. The run went from 03:50 to 04:28 (38 min). It
started on commit b750c01; commits 65559b8 and 11c46a5 came in while it
ran and change only the power report, the pair hold report and their make
rules, which sign-off does not read. The release bars held the figures that
run 40 recorded in ``runs/signoff.csv`` and allowed nothing open.

A first start of the same command on the rebuilt layout, before the views
were made again, stopped at ``rebuilt`` (no hand-off LEF in the build
folder) and was ended by hand; it has no verdict.

2 Results
=========

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  lock         3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    5 of 5 items passed
   PASS  frozen       4 of 4 items passed
   PASS  bench        15 of 15 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        48 of 48 items passed
   PASS  corners      11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  macros       11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed
   SIGNOFF PASS masirah_bpd_1_3: 31 passed; not applicable: antenna, levels, faults

Goals, from the run's report:

.. code-block:: text

   bench_window_cycles        1373 (at most 1600)
   die_area_um2/min           38560 (at least 38500)
   die_area_um2/max           38560 (at most 38600)
   power_mw                   64.549 (at most 75)
   standard_cell_power_mw     21.493 (at most 25)

Every check of run 40 passed again on the same layout, and ``record``
compared 18 figures with those that run 40 recorded, within the release
bars: setup slack 0.049932 ns, hold slack 0.003376 ns, power 64.549 mW,
standard-cell power 21.493 mW, cell area 13,144 um2 and wire length
694,420 um among them. The released layout of release 1.3 is the final
database of run 40.
