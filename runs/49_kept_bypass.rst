.. ==========================================================================
.. 49_kept_bypass.rst  The reset synchronizers' test bypass kept through
..                     synthesis: layouts and views of 1.3.1 and 2.0.1
.. ==========================================================================

=====================================================================
Run 49: kept test bypass, layouts of 1.3.1 and 2.0.1
=====================================================================

1 Cause of the crossings failure of runs 47 and 48
==================================================

The synthesized netlist of 1.3.1 at commit 8674aa4 (tools/synth.tcl on the
mended RTL under the reset pins' bound) held no gate of the form
``test_mode ? rst_n : second_stage``. Synthesis had merged the bypass into
the readers of ``core_reset_n``. One of them is an OA222 gate with the
consensus terms of the multiplexer, ``(x | !rst_n) & (test_mode | s) &
(!rst_n | s)``, read in the netlist, where ``test_mode`` at 0 leaves the
output still a function of ``rst_n``. Sign-off's crossings check reads the
netlist with the mode's case values, and found ``rst_n`` at 1,297 registers
and clock-gate enables. The function is correct, so no simulation showed it.

2 Mend
======

Commit 886c464 writes the bypass of ``bpd_reset_sync`` as one gate on a
net with the ``keep`` attribute, ``test_reset_n = test_mode & reset_in_n``,
and ``reset_out_n = test_reset_n | (!test_mode & second_stage)``, the same
function. In the synthesized netlist each reset pin then drives only the
first stage of its synchronizer and one AND2 gate with ``test_mode``
(``u_core_reset.test_reset_n``, ``u_axi_reset.test_reset_n``), which the
case value holds at 0. The bench's ``core_reset`` and ``axi_reset`` runs of
1.3's description passed in Verilator on the change. Commits 2fd9ffe and
5ae75d6 change the reset pins' comment in the constraints to match.

3 Layouts
=========

``make final-1.3`` and ``make final-1200mhz`` ran on 2026-12-24 from 00:22
on commit 886c464, on 8 threads each, from synthesis to GDS in 5 and 6
minutes. No setting changed: tree targets 317 ps (1.3.1) and 316 ps
(2.0.1). The window check (``make attempt-checks-1.3``; ``check-clock-tree``
with 2.0's settings) and the trim stage gave the figures in the following
table, with ``clk``'s leaves at SS with the derates on the extracted final
layout.

=======================================  ========================  ========================
Figure                                   1.3.1                     2.0.1
=======================================  ========================  ========================
Cells after synthesis                    61,829                    75,557
Trim stage (``5_4_window``)              0 drivers turned          88 drivers turned
Layout tool at the trim, setup SS, hold  +101.5 ps, +10.8 ps       +54.2 ps, +11.0 ps
FF
``clk`` leaves with the derates          281.7 to 345.8 ps, skew   281.2 to 344.9 ps, skew
                                         64.1 ps                   63.6 ps
``axi_clk`` leaves with the derates      299.7 to 341.4 ps         301.1 to 344.5 ps
SLVT share, idle power                   3.22% of 79,703 cells;    4.78% of 84,894 cells;
                                         12.6% of full load        8.9% of full load (run 51)
Final DEF, SHA-256                       ac2c1e15                  50fd54a1
=======================================  ========================  ========================

The views were written from these layouts and committed (commits 867f8bb
and e3fd64d): LEF unchanged, chain 6 of 2,829 and chain 7 of 92 registers in
the pin table, Liberty and SDC of each layout. 2.0.1's flow ran again at
commit 2fd9ffe, whose constraints differ only in comments, and wrote the
same final DEF (SHA-256 50fd54a1), so that the layout of the figures above
is the one that every later commit builds.
