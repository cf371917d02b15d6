.. ==========================================================================
.. 07_signoff.rst  The whole sign-off run after the electrical repairs
.. ==========================================================================

=====================================
Run 07: Whole sign-off run, passed
=====================================

The layout was rebuilt from commit a4ed85b (port buffers at placement and the
routed limits stage ``5_4_limits``) with the testbench of commit 3ad4b1e, and
its views were committed as 53b313f. ``signoff run signoff/masirah_bpd.toml
-j 4 --record`` then ran whole, in both modes, in 91 minutes, and wrote
``runs/signoff.csv``. Its verdict was SIGNOFF PASS, with 29 checks passed and
five not applicable (no frozen table, no antenna rules in the kit, no
hardened block, no project fault, and the record written rather than
compared).

The limits stage found 34 pins over their slew or capacitance limit once
``scan_en`` and ``test_mode`` were freed of case analysis, and left none.
The flow's figures are given in the following table (SS for setup, FF for
hold, ``func``), against run 06.

======================  ==============  ==============
Stage                   Run 06          Run 07
======================  ==============  ==============
Placement WNS, TNS      -15.1, -27.6    see run table
Final setup WNS         +51.8 ps        +43.4 ps
Final hold WNS, FF      +10.6 ps        +10.3 ps
Cells placed            85,437          85,671
Ports with a buffer     301 of 380      380 of 380
Sign-off electrical     FAIL            PASS
======================  ==============  ==============

Excerpt of the sign-off report:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed  (lines 100%, branches 99.38%)
   PASS  electrical   13 of 13 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_window_cycles=1373 synth_cells=76518 die_area_um2=38560
   core_area_um2=36859 cell_area_um2=13774 power_mw=85.352 period_ns=1
   setup_slack_ns=0.048949 hold_slack_ns=0.010765 timed_endpoints=81800
   SIGNOFF PASS masirah_bpd: 29 passed; not applicable: frozen, antenna,
   levels, faults, record

The main figures of the run are given in the following table. Paths into and
out of the SRAM macros, power and IR drop rest on the kit's typical-only
SRAM views, so they are estimates.

===========================================  ==================================
Figure                                       Value
===========================================  ==================================
Setup slack, ``func``, SS, TT, FF            +48.9, +282.9, +340.7 ps
Hold slack, ``func``, SS, TT, FF             +31.6, +20.2, +10.8 ps
Setup slack, ``shift``, SS                   +2,230.3 ps
Hold slack, ``shift``, FF                    +10.8 ps
Total negative slack, every mode and corner  0
Clock latency, skew, port skew               305.6 ps, 23.9 ps, 14.5 ps
Clock slew, worst                            39.2 ps (limit 60 ps)
Power at full load, TT                       85.35 mW, 56.91 mW of it in macros
Static IR drop, VSS and VDD                  0.94%, 0.63% (limit 2%)
DRC violations                               0 (63,370 markers of stock rules)
Coverage, lines and branches                 100%, 99.38%
Mutants caught, all and control              28 of 30, 16 of 20
Die                                          166.644 x 231.390 um, 38,560 um2
===========================================  ==================================

The worst setup path runs from ``lane[29].u_lane.stage3_mixed[9]`` to
``lane[29].u_lane.posterior_out[0]``, inside one lane, and the worst hold
path at FF is a scan path into ``u_controller.pulse_message[8][5]``.

The project's own checks on the same layout all passed, with the figures
given in the following table.

=====================  ====================================================
Check                  Result
=====================  ====================================================
Clock tree, SS         ``clk`` leaves 285.8 to 308.2 ps, skew 22.5 ps;
                       ``axi_clk`` 304.6 to 306.4 ps, skew 1.9 ps
SLVT share             2.12% of 85,671 cells
Idle power, TT         2.427 mW against 28.768 mW, 8.4%
Timing models          worst 0.82, 0.69 and 0.88 ps at SS, TT and FF
Reset, four-state      no control output unknown after reset
Scan shift             every chain flushed on the placed and the final
                       netlist
Floorplan and scan     every item passed, 122 stream pin pairs matched
=====================  ====================================================

Not checked here: the clock-tree window with the 5% derates applied, under
which the earliest ``clk`` leaf arrives at 264.6 ps (the check judges
nominal arrivals), and power and IR drop with real SRAM views.
