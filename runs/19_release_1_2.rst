.. ==========================================================================
.. 19_release_1_2.rst  Release run of release 1.2, passed
.. ==========================================================================

==========================================
Run 19: Release run of release 1.2, passed
==========================================

``make release-1.2 SIGNOFF_JOBS=8`` ran ``signoff run
signoff/masirah_bpd_1_2.toml --release -j 8`` in the project folder on
commit ac077b0, the release commit, on the layout, views and netlists of
run 18, with the figures that run 18 recorded in ``runs/signoff.csv`` under
``masirah_bpd_1_2``. It took 25 minutes (14:11:27 to 14:36:30 on
2026-12-22), alone on the machine. The verdict was SIGNOFF PASS, with 31
checks passed and nothing open; antenna (the kit has no rules), levels (no
hardened block) and faults (none listed) were not applicable. ``lock``
compared the specification's limits with the locked copy, ``frozen``
compared the layout with 1.1's final DEF, base layers and the wires above M4
included, and ``record`` held the 19 recorded figures of run 18.

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  frozen       17 of 17 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        48 of 48 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  macros       11 of 11 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   SIGNOFF PASS masirah_bpd_1_2: 31 passed; not applicable: antenna, levels, faults
