.. ==========================================================================
.. 63_signoff_1_2_2.rst  Release 1.2.2: metal-only fix on 1.1.2, passed
.. ==========================================================================

=====================================================================
Run 63: release 1.2.2, the metal-only fix on 1.1.2, whole sign-off (passed)
=====================================================================

1 Cause and fix
===============

The change list of release 1.2 (``flow/eco_1_2/change_list.txt``) named
three nets of 1.1's netlist of commit 98bea22 and the spares of cluster
``datapath_2``, which lay beside the FAILURES logic there. On 1.1.2 (run
62) that cluster lies 37 um from the logic, and ``control_m`` 14 um. Commit
3de4f92 moved the list to ``control_m`` and to the present names: the QN
nets of ``mem_pending`` (``_021749_``) and of ``result_data[5]``
(``_000890_``), and the read mux's term for ID bit 0 (``_087742_``). The
logic of the list is unchanged.

The trim, route and final stages ran from 1.1.2's final database in 56 s.
The route stage ended with 0 wiring faults and 0 violations, and the final
stage found 0 cells removed, changed or added, 11 nets with new wires and 0
of 712 clock nets changed; the final DEF has SHA-256 ``01161810``. ``make
mask-list-1.2`` named M1, V1, M2, V2, M3, V3 and M4 alone.

2 Sign-off
==========

``make signoff-1.2`` on commit cecb749 with the files of run 62, from 19:22
to 20:26 (sign-off 47 min, then the own checks), with nothing else
running. The views were rebuilt by ``make views-1.2`` before the run, LEF
unchanged. Lines of the log:

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 282 s
   PASS  slack        36 of 36 items passed, 773 s
   PASS  rtl          7 of 7 items passed, 2551 s
   PASS  mutants      2 of 2 items passed, 2681 s
   SIGNOFF PASS masirah_bpd_1_2: 30 passed; not applicable: antenna, levels, faults, record

``[frozen]`` held ports, pins, pin order, outline, placement, base layers,
clock tree and every layer from V4 up with no change and no exception, 17
nets rerouted. The run recorded its figures under ``masirah_bpd_1_2``, and
``release_1_2_layout.png`` is its picture.

The worst setup path at SS is now the change's own:

.. code-block:: text

   setup/func/SS  0.02938 ns (at least 0), u_axi_slave.failures[0]$_DFFE_PP_/QN
                  to u_axi_slave.failures[7]$_DFFE_PP_/D

The saturation term puts the AND of bits 0 to 14 in front of the enable,
which fans out to the fifteen carry gates, and the spares' detour to
``control_m`` and back adds two wires of some 14 um.

3 Own checks
============

Every own check passed, and the utilization is open with the pending row:

.. code-block:: text

   check_floorplan: OPEN utilization  60.5% (cells 16123 um2, macros 6180 um2); listed in signoff/pending
   PASS reset-x
   PASS scan-shift
   PASS clock-tree/final/clk leaves insertion 282.9 to 341.2 ps, skew 58.3 ps with derates
   PASS clock-tree/final/axi_clk leaves insertion 288.5 to 329.0 ps, skew 40.5 ps with derates
   PASS vt-share/final SLVT 3.39% of 102027 cells (3.00% of the cell area), limit 25%
   PASS idle-power/final idle 2.524 mW is 9.2% of full load 27.536 mW, limit 15%
   PASS models/ff setup worst difference -0.87 ps, hold -0.42 ps, over 732 paths, limit 5 ps
   PASS handoff_sdc/... eight items, at most 0.05 ps from sign-off
   mask_list: PASS 7 changed layers, all within M1 M2 M3 M4 V1 V2 V3
   regfile_1_2: PASS
   regfile_1_2_bad: PASS, the test fails on rtl_1_1/bpd_axi_slave.sv with BPD_RELEASE_1_2 as it must

The stage's own timing report (``timing-1.2``), on the layout tool's
extraction, is not a pass or fail check. At SS in mode ``func`` it gives
the same path at -2.1 ps (TNS -4.3 ps, three endpoints, failures[1] the
worst), with 42.9 ps of reconvergence credit, where sign-off gives +29.4
ps. The difference between the two extractions was not traced. TT, FF and
mode ``shift`` are met in both.

4 Figures
=========

The figures of 1.2.2 beside those of 1.1.2 (run 62):

==============================  ==================  ==================
Figure                          1.1.2 (run 62)      1.2.2 (run 63)
==============================  ==================  ==================
Setup SS / TT / FF, ps          +88.1 / +278.2 /    +29.4 / +276.8 /
                                +335.5              +334.8
Hold SS / TT / FF, ps           +32.8 / +19.9 /     +32.8 / +19.9 /
                                +10.5               +10.4
Shift setup at SS, ps           +2,124.6            +2,124.9
``clk`` leaves with derates     282.9 to 341.1 ps   282.9 to 341.2 ps
Power at TT                     77.45 mW            77.45 mW
Cells after synthesis           90,495              90,537
Cells placed                    102,027             102,027
Mutants                         26 of 30, 16 of 20  26 of 30, 16 of 20
==============================  ==================  ==================

No release run (``make release-1.2``) was made.
