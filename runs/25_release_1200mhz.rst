.. ==========================================================================
.. 25_release_1200mhz.rst  The release run of release 2.0, the 1.2 GHz grade
.. ==========================================================================

=========================================================
Run 25: The release run of release 2.0, the 1.2 GHz grade
=========================================================

1 Run
=====

``make release-1200mhz`` (``signoff run signoff/masirah_bpd_1200mhz.toml
--release -j 6 --out build/signoff/release_1200mhz``) on commit 9d6e7f8,
on the layout of run 24, on 2026-12-22 from 19:16 to 19:49 (33 min). The
release bars held the figures that run 24 recorded in
``runs/signoff.csv`` and allowed nothing open.

2 Results
=========

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  lock         3 of 3 items passed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        48 of 48 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    5 of 5 items passed
   PASS  macros       11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   SIGNOFF PASS masirah_bpd_1200mhz: 31 passed; not applicable: antenna, levels, faults

Every check of run 24 passed again on the same layout, and ``record``
compared the figures with those that run 24 recorded (19 items), within
the release bars. The
released layout of release 2.0 is the final database of run 24.
