.. ==========================================================================
.. 47_signoff_1_3_1.rst  Release 1.3.1: two whole sign-offs, both failed
.. ==========================================================================

=====================================================================
Run 47: release 1.3.1, whole sign-offs (failed)
=====================================================================

1 Runs
======

Two runs of ``make signoff-1.3`` on 2026-12-23, each on the layout that its
commit's files build, with 1.2's final layout as released (built at commit
98bea22, DEF ``a36e6912``) as the reference of ``[frozen]``:

- **47a**, 20:33 to 21:42, on commit 0741cf0: reset pins timed by their input
  delay with the hold check cut (commit 2c69f8a), tree target 322 ps, window
  281.4 to 344.6 ps. ``SIGNOFF FAIL`` with 28 passed. ``constrained`` failed
  (``port_hold``: rst_n and axi_rst_n timed for setup with their hold cut
  need a ``set_max_delay``), and ``gatesim`` failed from an all-ones start
  on the bench's former power-up thresholds (a local correction beat at
  cycle 4 while ``rst_n`` was low), which commit 0c3d50e changed after the
  run had built its bench. ``crossings`` passed, ``mutants`` gave 28 of 30
  and 16 of 20, and the own check ``reset-x`` failed on its unclocked start,
  which commit c80c330 changed.
- **47b**, 22:47 to 23:52, on commit 76132fc: the reset pins bound by
  ``set_max_delay`` of two periods (commit 7aa5f74), tree target 317 ps,
  window 281.3 to 349.1 ps.

The netlist after synthesis is the same in both (SHA-256 ``d81e8018`` at its
start). Lines of 47b's log:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 2618 s
   PASS  sdc          21 of 21 items passed, 2619 s
   PASS  exceptions   3 of 3 items passed, 2616 s
   PASS  gatesim      22 of 22 items passed, 3215 s
   PASS  mutants      2 of 2 items passed, 3870 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL masirah_bpd_1_3 (not signed off): 29 passed; failed: crossings; not applicable: antenna, levels, faults, record
   PASS reset-x
   PASS scan-shift
   PASS clock-tree/final/clk leaves insertion 281.3 to 349.1 ps, skew 67.8 ps with derates (nominal 303.0 to 325.2, skew 22.2) at ss, extracted, limits 280 to 350 and 80 ps
   PASS vt-share/final SLVT 4.10% of 79295 cells (3.49% of the cell area), limit 25%

Its figures: setup slack +108.8 ps and hold slack +3.2 ps, 64.34 mW on the
workload at TT of which 21.32 mW in the standard cells, IR drop 0.82%, port
skew 14.8 ps. The record check wrote 19 figures, which were not committed,
since the run failed. The run's own checks after ``scan-shift`` and the
clock window were stopped at 23:58 to end the session.

2 The crossings check
=====================

.. code-block:: text

   FAIL  crossings    4 of 5 items passed, 748 s
           fail reset/rst_n: rst_n reaches entry_gate[0].u_gate.u_cell.ENA, which is no flip-flop,
           rst_n reaches entry_gate[10].u_gate.u_cell.ENA, which is no flip-flop,
           rst_n reaches entry_gate[11].u_gate.u_cell.ENA, which is no flip-flop and 1294 more

In mode ``func`` the raw reset must reach only the synchronizers' first
stages. The gates' enables hold ``!core_reset_n``, and ``core_reset_n`` is
``test_mode ? rst_n : second_stage``; with ``test_mode`` at 0 the path from
the pin is closed in function, but the check finds it open in the layout's
netlist. A trial run of the crossings check alone with ``test_mode`` named
as the reset's ``gated_by`` failed the same way (1,274 more points). Why 47a
passed this check on the same synthesized netlist was not found; the layouts
differ from placement on, since the constraints differ.

3 Outcome
=========

1.3.1 is not signed off. The likely mend keeps the test bypass of each
synchronizer as a cell of its own through synthesis, so that the constant
``test_mode`` closes the pin's path at one cell, and lays the releases out
anew; it was not made. Release 1.3 (runs 40 and 41) stays the signed-off
1.0 GHz release, with the reset faults, and ``views/release_1_3`` holds its
views.
