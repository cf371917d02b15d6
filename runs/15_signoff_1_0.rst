.. ==========================================================================
.. 15_signoff_1_0.rst  Release 1.0 signed off again beside release 1.1
.. ==========================================================================

==============================================================
Run 15: Release 1.0 signed off again, on its rebuilt layout
==============================================================

After the bench and the reference model took release 1.1's change under
their define, and the own checks took their folders from variables, the
whole sign-off of release 1.0 ran again: ``signoff run
signoff/masirah_bpd.toml -j 5 --record`` in the project folder on commit
9a5e2cf, which holds the bench, model and configuration of 1.0 as they are
released, on 1.0's layout as ``make final gds`` rebuilt it from committed
files there (final DEF, GDS and netlist byte for byte those of runs 09 and
11). It took 88 minutes, beside run 14 and a CI run. The hand-off views of
1.0 were not rebuilt for this run; ``rebuilt`` held the committed ones
equal to those of ``build/handoff``, and the own checks of 1.0 were run on
the same layout with the new variables' defaults in a scratch folder, with
figures equal to run 09's (clock window 281.4 to 346.7 ps with 65.3 ps of
skew, SLVT 2.72%, idle 8.7%, models -0.86, -0.79 and -0.96 ps, 382 pins,
hand-off SDC within 0.09 ps).

The verdict was SIGNOFF PASS, with 29 checks passed. The ``lock`` check
compared the locked copy. Not applicable were frozen (1.0's configuration
freezes nothing), antenna, levels, faults and record (figures written). The
figures written to ``runs/signoff.csv`` under ``masirah_bpd`` equal those of
run 09: the file did not change.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        48 of 48 items passed
   PASS  macros       11 of 11 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS masirah_bpd: 29 passed; not applicable: frozen, antenna,
   levels, faults, record
