.. ==========================================================================
.. 12_bench_bad_1_1.rst  Release 1.1 testbench on a slave with a bad FAILURES
.. ==========================================================================

==============================================================
Run 12: Release 1.1 testbench on a bad copy of the slave
==============================================================

``make bench-1.1-bad`` was run on 2026-12-21 on commit 31ac27c with the
release 1.1 changes of the testbench, the reference model, the bench script
and ``tests/bench_1_1.mk`` present in the working tree and not yet
committed. The target copies ``rtl_1_1/bpd_axi_slave.sv`` to
``build/bench_1_1_bad/`` with the counting condition of FAILURES inverted
(``!result_data[5]`` becomes ``result_data[5]``), so that the copy counts
the windows that converged. It checks that exactly this one line changed,
and runs every bench run with the define ``BPD_RELEASE_1_1`` in both
simulators. The target passed, because the bench failed on the copy as it
must.

The results are given in the following table, with the unmodified release
1.1 RTL (``make bench-1.1`` in the same working tree) for comparison.

======================  ==================  ===========================================
RTL                     Runs failed         Runs that passed
======================  ==================  ===========================================
Unmodified              0 of 22             All 11 in each simulator
Counting inverted       20 of 22            ``+test=reload`` in each simulator
======================  ==================  ===========================================

Every error in the failed runs was a FAILURES check. ``+test=reload``
decodes two windows, of which one converges, so both counts are 1 there.
``+test=random`` starts with three windows that the model does not converge,
and nine of its windows, five of them not converged, are decoded in all.
The first error of four runs in the Verilator logs:

.. code-block:: text

   random: ERROR at 35802.0 ns, cycle 35801: after the failing windows, FAILURES: read of 0028 answered 00/00000000, expected 00/00000003
   core_reset: ERROR at 34370.0 ns, cycle 34369: with a beat queued before rst_n, FAILURES: read of 0028 answered 00/00000000, expected 00/00000002
   axi_reset: ERROR at 32988.0 ns, cycle 32987: after axi_rst_n, FAILURES: read of 0028 answered 00/00000000, expected 00/00000001
   axi_map: ERROR at 89456.0 ns, cycle 89455: after the first window, FAILURES: read of 0028 answered 00/00000001, expected 00/00000000

The second simulator gave the same four errors, each within one cycle of
these. The target ended with the line ``bench-1.1-bad: PASS, the bench
fails on the bad copy as it must``.

The target was run once before, on commit 4a6816a with an earlier state of
the bench, in which ``+test=random`` decoded its three failing windows after
three that converge. It passed too, but the check after the failing windows
could not tell the copy apart, because three windows had converged and three
had not at that point. The failing windows were then moved to the start of
the run, which the run above used.

No run counts more than five windows in FAILURES, so its bits 15:3 are
never 1 and its wrap at 2^16 is not exercised. WINDOWS likewise stays below
16 in every run.
