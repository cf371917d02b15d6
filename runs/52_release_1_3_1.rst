.. ==========================================================================
.. 52_release_1_3_1.rst  Release 1.3.1: release run, passed
.. ==========================================================================

=====================================================================
Run 52: release 1.3.1, release run (passed)
=====================================================================

``make release-1.3`` (``signoff run signoff/masirah_bpd_1_3.toml
--release``) on 2026-12-24 from 03:52 to 05:10, started on commit
5ae75d6, whose 1.3.1 layout is run 50's (final DEF ``ac2c1e15``) and whose
``signoff.csv`` holds run 50's figures; the commits made while it ran
changed only documents, records and 2.0.1's figures and picture. It ran
beside the own checks of run 51. Lines of the log:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 3 s
   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  crossings    5 of 5 items passed, 660 s
   PASS  slack        36 of 36 items passed, 1705 s
   PASS  gatesim      22 of 22 items passed, 3782 s
   PASS  mutants      2 of 2 items passed, 4554 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS masirah_bpd_1_3: 31 passed; not applicable: antenna, levels, faults

Every recorded figure held, and nothing was open. No release run of 2.0.1
was made.
