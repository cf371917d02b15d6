.. ==========================================================================
.. 48_signoff_2_0_1.rst  Release 2.0.1: the whole sign-off fails on the
..                       crossings check
.. ==========================================================================

=====================================================================
Run 48: release 2.0.1, whole sign-off (failed on crossings)
=====================================================================

1 Run
=====

``make signoff-1200mhz`` on 2026-12-23 from 22:17, on the layout that the
files of commit 7aa5f74 build (attempt 6 of run 46), with the views of
commit 2330513. The run was stopped at 22:36 after the crossings check had
failed, to leave the machine to 1.3.1's sign-off. Lines of its log:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  size         2 of 2 items passed, 97 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  structure    7 of 7 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 435 s
   PASS  frozen       4 of 4 items passed, 581 s
   PASS  placement    4 of 4 items passed, 847 s
   FAIL  crossings    4 of 5 items passed, 946 s
           fail reset/rst_n: rst_n reaches u_axi_slave.u_register_gate.u_cell.ENA, which is no flip-flop,
           rst_n reaches u_axi_slave.u_staging_gate.u_cell.ENA, which is no flip-flop,
           rst_n reaches u_controller.u_control_gate.u_cell.ENA, which is no flip-flop and 1261 more

2 Cause
=======

In mode ``func`` the raw reset must reach only the synchronizer's first
stage, with ``test_mode`` held at 0 closing the test bypass. 2.0.1's
synthesis under the reset pins' ``set_max_delay`` bound (commits 0b08d90 and
7aa5f74) gave a netlist other than the one without a bound. The check's
message lists clock-gate enables and other logic behind the synchronizers,
which is what a bypass multiplexer merged into that logic gives, where the
check's constant ``test_mode`` no longer stops ``rst_n``; the netlist was not
read further. 1.3.1's whole sign-off under the bound failed on the same
check (run 47).

3 Outcome
=========

2.0.1 is not signed off. Keeping the synchronizers' test bypass as a cell of
its own through synthesis is the likely mend; it was not made, since any
change of synthesis lays the releases out anew. Release 2.0 (runs 24 and
25) stays the signed-off 1.2 GHz grade, with the reset faults.
