.. ==========================================================================
.. 06_first_signoff.rst  The first whole sign-off run
.. ==========================================================================

=====================================
Run 06: First whole sign-off run
=====================================

The layout of commit b4259b5 (the RTL of commit 0c3e220) was rebuilt from a
clean build folder on 2026-12-21 at 09:42 (synthesis to final in about seven
minutes on 8 threads), and ``signoff run signoff/masirah_bpd.toml -j 4`` ran
whole on it in both modes, ``func`` and ``shift``, in 96 minutes. Its
verdict was SIGNOFF FAIL, with 26 checks passed, four failed and four not
applicable. The project's own checks on the same layout repeated the figures
of run 05 exactly.

The layout's flow figures are given in the following table (SS for setup,
FF for hold, ``func``).

======================  ==========  ==========  ==========  ===============
Stage                   WNS ps      TNS ps      Hold ps     Note
======================  ==========  ==========  ==========  ===============
Placement               -15.1       -27.6       -22.6 SS    ideal clocks
Clock trees             +36.0       0           +10.0
Routed, repaired        +51.8       0           +8.8        3 tracks of
                                                            global overflow
Final                   +51.8       0           +10.6       router DRC 0
======================  ==========  ==========  ==========  ===============

Excerpt of the sign-off report:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail constant_output: 2 constant outputs not listed under [[allow]]
         what = "constant_output": s_axi_bresp[0], s_axi_rresp[0]
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed  (lines 100%, branches 99.38%)
   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 17 pins over; worst u_datapath_gate.u_cell/SE
         0.3584 ns (at most 0.32)
         fail port_buffers: 79 ports meet logic with no buffer or pad between
   PASS  slack        48 of 48 items passed  (setup +62.0 ps SS, hold +10.0 ps FF)
   PASS  clocks       16 of 16 items passed  (latency 309 ps, skew 20.1 ps)
   PASS  power        4 of 4 items passed    (85.22 mW at TT, macros 56.91 mW)
   PASS  ir           2 of 2 items passed    (0.94% VSS, 0.69% VDD)
   FAIL  gatesim      21 of 22 items passed
         fail final/test=core_reset: scan_out is ff in functional mode
   PASS  drc          3 of 3 items passed    (0 violations)
   PASS  mutants      2 of 2 items passed    (28 of 30, 15 of 20 in control)
   FAIL  record       no runs/signoff.csv yet
   SIGNOFF FAIL masirah_bpd (not signed off): 26 passed; failed: gatesim,
   structure, electrical, record

The failures, their causes and what was done are given in the following
table.

================  ==============================================  ==========================================
Check             Cause                                           Action
================  ==============================================  ==========================================
structure         The AXI responses are only OKAY and SLVERR,     Listed under ``[[allow]]`` with the
                  so bit 0 is 0 by design                         interface specification's reason
electrical slew   The timing tool hides the slews of nets under   Routed stage ``5_4_limits``: frees the
                  case analysis (``scan_en``, ``test_mode``), so  two ports and repairs slew and
                  no repair saw them                              capacitance (commit a4ed85b)
electrical ports  No port buffers on the AXI, reset and test      ``buffer_ports`` and ``insert_buffer`` at
                  ports                                           placement (commit a4ed85b)
gatesim           The bench drove ``test_mode`` low on the edge   The check waits for a whole sample at
                  that sampled ``scan_out``; the netlist's        ``test_mode`` 0 (commit 3ad4b1e)
                  combinational output showed the old value
record            No recorded figures                             Run 07 records them
================  ==============================================  ==========================================
