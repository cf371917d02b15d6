.. ==========================================================================
.. 45_reset_tests.rst  The reset faults: bench tests before and after the
..                     mend, register file tests
.. ==========================================================================

=================================================================
Run 45: the reset faults in the bench, before and after the mend
=================================================================

1 Runs
======

On 2026-12-23 the bench's ``core_reset`` run gained short ``rst_n`` pulses in
test mode (``tb/README.rst``): each holds ``rst_n`` low from a tenth of a
period after an ``axi_clk`` edge to a tenth of a period after the next
``clk`` edge, so it spans one ``clk`` edge and no ``axi_clk`` edge. A pulse
after a write to STATE_FACTOR must leave it reading zero, a pulse just after
the address handshake of a write must give SLVERR and leave it zero, each
after an odd and an even number of accesses since ``axi_rst_n``, and the next
read must be taken in the next ``axi_clk`` cycle.

- On the RTL of commit 98bea22 (``tb/run_bench.sh both core_reset`` in a
  worktree of the bench's commit 3f4189e), the run failed in both
  simulators and in all five design descriptions.
- On the mend (commit cecae6c) with the bench of commit 0c3d50e, every run of
  every design description passed in both simulators (section 3).
- The register file tests of 1.1, 1.2 and 1.3 passed on the mend, and the
  bad 1.2 slave failed as it must (``make regfile-1.1 regfile-1.2
  regfile-1.3 regfile-1.2-bad``).

2 Failures before the mend
==========================

Lines of the run on commit 98bea22 (release 1.3's description, Verilator;
the four-state simulator gives the same):

.. code-block:: text

   ERROR ... short rst_n pulse in test mode after 1 accesses since axi_rst_n: STATE_FACTOR read answered 00/0000b704, expected OKAY/00000000
   ERROR ... write cut by a short rst_n pulse in test mode after 1 accesses since axi_rst_n: write 0000b704 strobe 1111 to 0014 answered 00, expected 10
   ERROR ... write cut by a short rst_n pulse in test mode after 2 accesses since axi_rst_n: write 0000b704 strobe 1111 to 0014 answered 00, expected 10
   ERROR ... write cut by a short rst_n pulse in test mode after 2 accesses since axi_rst_n: STATE_FACTOR read answered 00/0000b704, expected OKAY/00000000

The pulse after a write with two accesses since ``axi_rst_n`` read zero
before the mend as well, since the toggles then stood at 0.

3 After the mend
================

The synchronizers now act two or three edges of their own clock after the
pin falls, so the bench judges the outputs once ``rst_n`` has been low for 5
cycles of ``clk`` and ``axi_rst_n`` for 8 (commit 0c3d50e). With the former
4 cycles the four-state simulator saw BVALID and the east correction valid
unknown at cycles 4 and 5 after power-up.

``tb/run_bench.sh both`` with each of the five design descriptions passed
all 11 runs in Verilator and in the four-state simulator (55 and 55 runs).
The Verilator CPU time of the eleven runs came to 5.6 to 7.5 s a
description, against about 25 s before the bench's faster AXI helper. The
test-mode pulses passed, with lines such as the following (release 1.3's
description):

.. code-block:: text

   verilator  test=core_reset          pass   0.637 s
   simulator  test=core_reset          pass     1.3 s

4 The asynchronous race
=======================

No zero-delay simulation shows the race of an asynchronously asserted
synchronizer output. The mend removes it by construction: no flop of the
design reads a reset pin in mode ``func`` other than the synchronizers'
first stages, and sign-off's crossings check holds the raw resets to those
chains (runs 47 and 48).
