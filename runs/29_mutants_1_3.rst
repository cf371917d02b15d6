.. ==========================================================================
.. 29_mutants_1_3.rst  The mutant check on the first RTL of release 1.3, and
..                     the test of the new gates
.. ==========================================================================

================================================================
Run 29: mutant check of release 1.3's first RTL, and gate test
================================================================

1 Run
=====

``signoff run signoff/masirah_bpd_1_3.toml --only
design,bench,coverage,mutants --out build/signoff/mut_1_3 -j 4`` on
2026-12-22, on the RTL of commit d601efa, then ``make mutants-1.3`` and
``make mutants-1.3-bad`` (``tests/mutants_1_3``). The run and the trace of
each survivor are written up in ``tests/mutants_1_3/README.rst``.

2 Result
========

.. code-block:: text

   PASS  design, bench, coverage, mutants (527 s)
   all modules    27 of 30 caught, bar 26
   control logic  14 of 20 caught, bar 14

   survivors  1, 20, 90, 99, 101, 103, 106, 108: places of release 1.2, where
              20, 90, 101, 103 and 108 are 1.2's survivors and 1, 99 and 106
              were proved equivalent in 1.2
              9: SE of u_posterior_1.u_write_gate held at 1 (new)

   mutants-1.3      PASS, 11 bench runs with the checks of 34 gates bound in
   mutants-1.3-bad  PASS, the gate checks fail on all 6 mutants:
                    write_test_enable (mutant 9), read_enable_held,
                    ram_enable_dropped, entry_decode, entry_fold_valid,
                    datapath_test_enable

No survivor was proved equivalent: each lane's edge store is written by
16 clocks in 1.3, and the check's proof model stops on that memory. Mutant
9 opens a register file's write clock in every cycle; the macro still
writes only with its write enable, so only a check of the gate sees it.
The top-level bench fails on ``entry_decode`` alone of the six gate
mutants; an entry gate that opens without ``fold_valid``
(``entry_fold_valid``) passes every bench run, and only the gate test
catches it.

3 Decided
=========

Both scores meet their bars, the control score exactly. The gate test is a
check of CI and of ``make signoff-1.3``. The design and the draw were not
changed.
