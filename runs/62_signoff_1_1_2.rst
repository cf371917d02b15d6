.. ==========================================================================
.. 62_signoff_1_1_2.rst  Release 1.1.2: ECO on 1.0.2, whole sign-off, passed
.. ==========================================================================

=====================================================================
Run 62: release 1.1.2, the ECO on 1.0.2's layout, whole sign-off (passed)
=====================================================================

1 Cause
=======

The change list of release 1.1 (``flow/eco_1_1/change_list.py``) named
the registers and reset terms of 1.0's netlist before the reset and AXI
mends, so its stages ran only at commit 98bea22 and ``make signoff``
signed off no layout of the 1.1 RTL that carries the mends. Against the
mended 1.0 netlist three things had changed:

* The synchronizers' second stages are plain flops
  (``second_stage$_DFF_P_``), and ``rst_n`` may reach only the first stage
  and the bypass gate on the kept net ``test_reset_n``. The old list formed
  the bypass again from the port ``rst_n``, which the ``crossings`` check
  now fails.
* An access starts on ``channel_live`` (a register of the AXI domain) in
  place of the synchronized AXI reset.
* The old read strobes left ``core_reset_n`` out of the ``mem_done`` term,
  which matched the RTL only while ``mem_done`` and the reset never meet.

2 Fix
=====

Commit 3de4f92. The core reset is formed again as ``test_reset_n |
(!test_mode & second_stage)`` from the kept net (the edit stage reads a
named net, ``net:NAME``); the AXI reset terms go; the start term reads
``channel_live``; and ``core_reset_n`` enters each read strobe and the
error term, so that each rewired data pin equals the 1.1 RTL's next state
with no reachability argument. 140 gates, 16 scan registers and their leaf
buffer, and 266 spare and tie cells in 14 clusters. The cluster search no
longer offers a point that an earlier cluster took: on 1.0.2's layout
``datapath_6`` and ``datapath_8`` had met at one point.

The stages ran in 1 min 14 s from 1.0.2's final database, the one that run
59 signed off (its final DEF, SHA-256 ``3039ab9a``, was built before run 59
and not since). The final DEF of 1.1.2 has SHA-256 ``f4765789``. Lines of
their logs:

.. code-block:: text

   edit: 16 registers and 140 cells of the change
   edit: leaf eco11_clknet_failures of a BUFx12f_ASAP7_75t_SL for the new registers
   edit: 16 registers spliced into chain 1 after u_axi_slave.cfg_state_factor\[0\]$_DFFE_PP_
       Completing 100% with 0 violations.
   [INFO RCX-0910] Routed: setup slack 74.646, total 0.000, hold slack 11.431, pins at or over limits 0.

3 Sign-off
==========

``make signoff-1.1`` on commit cecb749 from 18:22 to 19:22 (sign-off 45
min, then the own checks), with nothing else running. The views were
rebuilt by ``make views-1.1`` before the run, LEF unchanged. Lines of the
log:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 217 s
   PASS  frozen       7 of 7 items passed, 284 s
   PASS  crossings    3 of 3 items passed, 876 s
   PASS  slack        36 of 36 items passed, 870 s
   PASS  ir           2 of 2 items passed, 1812 s
   PASS  drc          3 of 3 items passed, 2178 s
   PASS  rtl          7 of 7 items passed, 2394 s
   PASS  mutants      2 of 2 items passed, 2495 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS masirah_bpd_1_1: 30 passed; not applicable: antenna, levels, faults, record

``[frozen]`` found 423 cells added and none removed, resized or moved, 282
nets rerouted, and no change of the clock tree outside the named
exceptions. The run recorded its figures under ``masirah_bpd_1_1``, and
``release_1_1_layout.png`` is its picture.

The own checks:

.. code-block:: text

   check_floorplan: OPEN utilization  60.5% (cells 16123 um2, macros 6180 um2); listed in signoff/pending
   PASS reset-x
   PASS scan-shift
   PASS clock-tree/final/clk leaves insertion 282.9 to 341.1 ps, skew 58.3 ps with derates
        (nominal 304.3 to 318.9, skew 14.6) at ss, extracted, limits 280 to 350 and 80 ps
   PASS clock-tree/final/axi_clk leaves insertion 288.5 to 329.0 ps, skew 40.5 ps with derates
   PASS vt-share/final SLVT 3.39% of 102027 cells (3.00% of the cell area), limit 25%
   PASS idle-power/final idle 2.524 mW is 9.2% of full load 27.536 mW, limit 15%
   PASS models/ss setup worst difference -0.62 ps, hold -0.51 ps, over 732 paths, limit 5 ps
   PASS models/tt setup worst difference -0.66 ps, hold -0.39 ps, over 732 paths, limit 5 ps
   PASS models/ff setup worst difference -0.87 ps, hold -0.43 ps, over 732 paths, limit 5 ps
   PASS pins 382 pins and 661 shapes equal in table, LEF and GDS labels
   PASS handoff_sdc/... eight items, at most 0.32 ps from sign-off

4 Figures
=========

The figures of 1.1.2 beside those of 1.0.2 (run 59):

==============================  ==================  ==================
Figure                          1.0.2 (run 59)      1.1.2 (run 62)
==============================  ==================  ==================
Setup SS / TT / FF, ps          +88.1 / +277.8 /    +88.1 / +278.2 /
                                +335.1              +335.5
Hold SS / TT / FF, ps           +32.8 / +19.9 /     +32.8 / +19.9 /
                                +10.8               +10.5
Shift setup at SS, ps           +2,136.7            +2,124.6
``clk`` leaves with derates     282.8 to 340.0 ps   282.9 to 341.1 ps
Power at TT                     77.45 mW            77.45 mW
IR drop VDD / VSS (estimate)    0.55% / 0.82%       0.55% / 0.82%
Cells placed                    101,604             102,027
Utilization placed              59.4%               60.5%
Mutants                         26 of 30, 16 of 20  26 of 30, 16 of 20
==============================  ==================  ==================

The worst setup path of both is in the controller. The window's late end
moved by 1.1 ps and its early end by 0.1 ps. Nothing failed and nothing
was left unchecked. No release run (``make release-1.1``) was made.
