.. ==========================================================================
.. 30_attempts_1_3.rst  Release 1.3's layout, attempts 1 to 8 (runs 30 to 37)
.. ==========================================================================

====================================================
Runs 30 to 37: release 1.3's layout, attempts 1 to 8
====================================================

1 Runs
======

Each attempt is ``make -j4 final-1.3`` on 2026-12-22 between 21:55 and
23:28, followed by ``make attempt-checks-1.3``: the clock window check, the
flavour shares and the idle-power check, whose report gives the
standard-cell power at full load and idle at TT on the netlist's workload
dump. The power figures are the project's own estimate; the macros' views
took 20.05 mW in every attempt, against 33.91 mW in 1.2. The hold buffers
are counted from the final DEF by name, and the setup slack at SS is the
layout tool's figure after the repair on extracted wires. The RTL, synthesis
(62,104 cells), floorplan and chains were the same in every attempt. Where
an attempt's checks were stopped for the next attempt, its power is given as
not measured.

2 Attempts
==========

.. list-table::
   :header-rows: 1
   :widths: 6 34 22 14 24

   * - Run
     - Changed
     - ``clk`` leaves with the derates, final layout
     - Standard cells, idle
     - Cells, flavours (R, L, SL), hold buffers
   * - 30
     - Attempt 1. The RTL of commit d601efa; every one of the 40 gates in
       rows above the ``clk`` pin, as the plan first put them; tree target
       316 ps for both clocks (clk mean 314.9 ps after 3 root buffers)
     - 273.2 to 334.9 ps (nominal 294.0 to 312.4), early end 6.8 ps short;
       tree estimate 287.1 to 347.0 ps
     - 22.105 mW, 2.879 mW (13.0%)
     - 80,155; 92.38, 4.65, 2.98%; 11,189
   * - 31
     - Attempt 2. The datapath gate, the 16 entry gates and the 17 macro
       gates together at the mean place of the datapath gate's registers
       (85.2, 106.2 um), the strip's 6 gates above the pin; target 327 ps
     - 287.8 to 351.1 ps (nominal 310.3 to 325.8), late end 1.1 ps over;
       ``axi_clk`` 310.6 to 352.4 ps, over
     - 22.023 mW, 2.815 mW (12.8%)
     - 79,456; 92.33, 4.77, 2.90%; 10,598
   * - 32
     - Attempt 3. Targets per clock, ``clk`` 323 and ``axi_clk`` 316 ps;
       the repair on extracted wires at SS alone
     - 286.0 to 350.6 ps (nominal 308.3 to 325.1), late end 0.6 ps over,
       the latest being controller registers
     - not measured
     - 79,730; 93.22, 3.61, 3.17%; 10,830
   * - 33
     - Attempt 4. Hold after the tree moved to a stage of its own at FF
       alone (``4_2_tree_hold``); ``clk`` target 320 ps (mean 318.9 ps)
     - 280.8 to 343.6 ps (nominal 302.7 to 318.6), passed with 0.8 ps;
       tree estimate 293.5 to 351.6 ps
     - 22.231 mW, 2.842 mW (12.8%)
     - 79,700; 94.08, 3.28, 2.64%; 10,768
   * - 34
     - Attempt 5. The repair on extracted wires also sizes down cells with
       setup slack to spare, with no margin; ``clk`` target 322 ps (mean
       323.9 ps)
     - 287.0 to 350.5 ps (nominal 309.0 to 325.1), late end 0.5 ps over
     - 21.877 mW, 2.750 mW (12.6%); setup +12.0 ps
     - 79,705; 95.71, 2.47, 1.82%; 10,798
   * - 35
     - Attempt 6. Sizing down kept above a 20 ps margin; ``clk`` target
       320.5 ps within 1 ps (mean 318.9 ps: a turn of flavour is some 5 ps)
     - 280.7 to 343.6 ps (nominal 302.6 to 318.6), passed with 0.7 ps
     - not measured; setup +22.6 ps
     - 79,701; 95.27, 2.91, 1.82%; 10,760
   * - 36
     - Attempt 7. After the turns of flavour, one root buffer takes the
       cell of a list that brings the mean nearest the target (mean 319.3
       ps). A first run that turned sizes down kept turns that sped the
       tree up (mean 300.5 ps) and was stopped before its checks
     - 281.9 to 346.2 ps (nominal 304.0 to 321.1), passed with 1.9 ps
     - 22.212 mW, 2.840 mW (12.8%); the 20 ps margin sized nothing down
     - 79,690; 93.83, 3.38, 2.79%; 10,779
   * - 37
     - Attempt 8. Sizing down after routing taken out again: release
       1.0's repair stage on extracted wires, both corners loaded
     - 281.9 to 346.2 ps (nominal 304.0 to 321.1), passed with 1.9 ps at
       the early end and 3.8 ps at the late end; ``axi_clk`` 297.0 to
       337.6 ps
     - 22.208 mW, 2.838 mW (12.8%); setup +65.7 ps
     - 79,693; 93.85, 3.38, 2.76%; 10,782

3 What each attempt showed
==========================

* **The gates at the pin (run 30).** The power came down at once from the
  baseline's 29.70 mW to 22.11 mW in the standard cells and from 33.91 to
  20.05 mW in the macros' views. The tree's routed leaves came out some
  12 ps earlier than their estimate after the tree.
* **Hold buffers.** Every attempt carries some 10,600 to 11,200 hold
  buffers, against 2,069 in 1.2. The hold repair after the tree found 3,694
  to 3,720 endpoints under its 10 ps margin at FF, 3,373 of them scan-data
  inputs whose chain hop crosses from one gated branch to another; moving
  that repair to the fast corner alone (run 33) did not change the count.
  In run 33 the hold buffers took 0.171 mW at full load and the 40 gates
  0.060 mW (the timer's instance power with the workload's activity), so
  the chains were not stitched again.
* **The window.** ``clk``'s routed leaves follow the estimated mean after
  the tree: their early end some 15 ps below it (the stream registers,
  then the syndrome buffer and the edge store) and their late end about
  1 ps above it (the controller's registers). Their spread of 15 to 17 ps
  fits 280 to 350 ps with the derates in a band of some 3 ps of mean, and a
  root buffer's turn of flavour moves the mean by 5 ps: hence the nearest
  cell of run 36. The tree stage's estimate is judged no longer; the
  window is judged on the routed tree (``5_1_route``) and the final layout.
* **Sizing down after routing.** With no margin it saved 0.35 mW (1.6%) and
  took the setup slack at SS from +49.8 to +12.0 ps; above a 20 ps margin
  it saved 0.02 mW. The saving does not pay for the margin, so run 37
  repairs as release 1.0 does.
* **Idle power.** Idle standard-cell power is 2.75 to 2.88 mW against
  1.2's 2.59 mW, and the clock tree's idle part rose from 0.67 to some
  0.88 mW. The tree's part ahead of the gates runs in idle too, and in 1.3
  it reaches 34 gates in the datapath instead of one; the rise was not
  broken down by cell. The ratio stays 12.6 to 13.0%, under 15%.

4 Decided
=========

Run 37's layout went to sign-off (run 38): both windows pass, setup at SS
has some 66 ps to spare on the layout tool's extraction, and both power
goals are met by the estimate with room (22.2 mW against 25.0 mW in the
standard cells, about 65.3 mW in all against 75.0 mW).
