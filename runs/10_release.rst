.. ==========================================================================
.. 10_release.rst  Release run on the signed-off layout, passed
.. ==========================================================================

=================================================
Run 10: Release run of release 1.0, passed
=================================================

``make release`` ran ``signoff run signoff/masirah_bpd.toml --release -j 8``
in the project folder on the layout, views and netlists that run 09 built
from the clean checkout of commit 1844754, with the figures that run 09
recorded in ``runs/signoff.csv``. It took 53 minutes. The verdict was
SIGNOFF PASS, with 30 checks passed, nothing open and four checks not
applicable (the configuration freezes nothing, the kit has no antenna
rules, the design has no hardened block and no project fault is listed).
The ``lock`` check compared the specification's limits with the locked copy,
and the ``record`` check held the 19 recorded figures of run 09.

Excerpt of the report:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 4 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 451 s
   PASS  bench        15 of 15 items passed, 462 s
   PASS  coverage     3 of 3 items passed, 702 s
   PASS  lvs          7 of 7 items passed, 1148 s
   PASS  electrical   13 of 13 items passed, 1411 s
   PASS  slack        48 of 48 items passed, 1425 s
   PASS  power        4 of 4 items passed, 1987 s
   PASS  gatesim      22 of 22 items passed, 2348 s
   PASS  clocks       16 of 16 items passed, 2378 s
   PASS  ir           2 of 2 items passed, 2495 s
   PASS  routing      6 of 6 items passed, 2834 s
   PASS  drc          3 of 3 items passed, 2945 s
   PASS  mutants      2 of 2 items passed, 3142 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_window_cycles=1373 synth_cells=76518 die_area_um2=38560
   core_area_um2=36859 cell_area_um2=13822 wire_length_um=7.4714e+05
   power_mw=86.287 period_ns=1 setup_slack_ns=0.04887 hold_slack_ns=0.009596
   timed_endpoints=81800 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS masirah_bpd: 30 passed; not applicable: frozen, antenna,
   levels, faults

Its figures equal those of run 09. The estimates of run 09 stand as they
are: paths into and out of the SRAM macros, power and IR drop rest on the
kit's typical-only SRAM views. The released layout is the final database of
run 09, which ``make signoff`` rebuilds from the release commit.
