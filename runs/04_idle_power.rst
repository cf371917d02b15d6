.. ==========================================================================
.. 04_idle_power.rst  Idle power over the limit, and the clock gates it added
.. ==========================================================================

=====================================
Run 04: Idle power
=====================================

The idle-power check (``make check-idle-power``) replays the workload run's
activity on the final netlist with its parasitics at TT, and compares the
standard cells' power over the marked idle interval with the marked
full-load interval. On the 08:32 build of run 03 it measured 5.35 mW idle
against 30.38 mW at full load, 17.6%, over the limit of 15%. Of the idle
power, 3.05 mW was in registers and 1.30 mW in the clock tree.

The registers that stayed on the free clock between windows were the cause:
the graph table (about 600 flops, which change only during loads), the rest
of the controller and the AXI slave's registers in the ``clk`` domain.
Commit 0c3e220 put each behind a clock gate near the root (``u_table_gate``,
``u_control_gate`` and ``u_register_gate``), opened only while its registers
can change and during reset, so that 1,831 more flops stop between windows.
All bench runs passed with unchanged latencies.

On the final layout of 09:13 (commit 70cd313 and the checks of 537f42d), the
check measured 2.323 mW idle against 28.639 mW at full load, 8.1%, and
passed. It fails, as it must, when given a limit of 1% in
``make check-idle-power-bad``.
