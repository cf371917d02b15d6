.. ==========================================================================
.. 17_checks_1_2.rst  Release 1.2's own checks on good and bad inputs
.. ==========================================================================

=========================================================================
Run 17: The register file test, the bench and the mask list, good and bad
=========================================================================

``make -k -j3 regfile-1.1 regfile-1.2 regfile-1.2-bad bench-1.2-bad
regfile-1.2-mutant`` ran on commit de82eca in the project folder, beside
the sign-off run of release 1.2, in 3 min 12 s (13:14:42 to 13:17:54 on
2026-12-22). ``make gds eco-1.1`` then wrote the GDS of releases 1.0 and
1.1 from their rebuilt final DEFs (byte for byte those of runs 09 and 13,
run 16), and ``make mask-list-bad`` ran on them (13:22:25 to 13:23:53).
Every target passed: the good inputs passed and every bad input failed, as
it must.

1 Register file test
====================

The test drives ``bpd_axi_slave`` alone for about 214,000 ``clk`` cycles
(*masirah_bpd Testbench and Register Tests*, section 2). Both simulators
gave the same lines.

.. code-block:: text

   regfile_1_1  rtl_1_1/bpd_axi_slave.sv with BPD_RELEASE_1_1          pass
     register_file: 221 reads of FAILURES, 98 of them in the cycle of a counted failing beat
     register_file: WINDOWS wrapped 2 times; FAILURES wrapped 2 times, held 0 beats at FFFF
   regfile_1_2  rtl_1_2/bpd_axi_slave.sv with BPD_RELEASE_1_2          pass
     register_file: 221 reads of FAILURES, 100 of them in the cycle of a counted failing beat
     register_file: WINDOWS wrapped 3 times; FAILURES wrapped 0 times, held 200 beats at FFFF

On the 1.1 module with the 1.2 expectation (``regfile-1.2-bad``) the test
failed in both simulators, as it must, first on the ID and then on the
clear:

.. code-block:: text

   ERROR at cycle 35: ID: read of 0000 answered 00/42504402, the reference gives 00/42504403 in cycle 32
   ERROR at cycle 72: after a FAILURES read with no beat, FAILURES is 0001 and WINDOWS 0001, the reference gives 0000 and 0001
   ERROR at cycle 125: the read after a FAILURES read with a beat in its cycle returned 00000003,
                       expected 00000001 (the read clears the count and keeps that beat)
   regfile_1_2_bad: PASS, the test fails on rtl_1_1/bpd_axi_slave.sv with BPD_RELEASE_1_2 as it must

2 Mutants of the new logic
==========================

Both mutants of ``regfile-1.2-mutant`` passed all 22 runs of the top-level
bench of 1.2 and failed the register file test in both simulators
(``tb/mutants.rst``, section 4):

.. code-block:: text

   regfile-1.2-mutant-saturation: end else if (failed) begin
   regfile-1.2-mutant-saturation: PASS, the bench passes and the register file test fails
   regfile-1.2-mutant-kept_beat: failures <= 16'b0;
   regfile-1.2-mutant-kept_beat: PASS, the bench passes and the register file test fails

3 Top-level bench on the 1.1 module
===================================

``bench-1.2-bad`` runs the bench of release 1.2 on the 1.1 module. Six of
eleven runs failed in each simulator, on FAILURES and ID checks:

.. code-block:: text

   ERROR at 42.0 ns, cycle 41: ID: read of 0000 answered 00/42504402, expected 00/42504403
   ERROR at 37626.0 ns, cycle 37625: after the resets, FAILURES: read of 0028 answered 00/00000001, expected 00/00000000
   bench-1.2-bad: PASS, the bench fails on the 1.1 slave as it must

4 Mask list on a bad input
==========================

``mask-list-bad`` compares release 1.0's GDS with 1.1's, whose cells and
fillers differ. The comparison failed, as it must, on 22 of 31 changed
layers:

.. code-block:: text

   mask_list: FAIL V0 (18/0) changed, 11374 shapes added and 3622 removed
   mask_list: FAIL V4 (45/0) changed, 301 shapes added and 91 removed
   mask_list: FAIL M5 (50/0) changed, 920 shapes added and 330 removed
   mask_list: FAIL BOUNDARY (100/0) changed, 513 shapes added and 1849 removed
   mask_list: FAIL 22 of 31 changed layers are outside M1 M2 M3 M4 V1 V2 V3
   mask-list-bad: PASS, the base layers of 1.0 against 1.1 fail as they must

Not checked here: the register file test reads the slave's registers by
their hierarchical names, so it is no testbench under the sign-off rules and
its catches do not count in sign-off's mutant check.
