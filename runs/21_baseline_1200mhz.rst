.. ==========================================================================
.. 21_baseline_1200mhz.rst  Release 1.2's layout timed at the 1.2 GHz grade's clocks
.. ==========================================================================

==========================================================================
Run 21: Release 1.2's routed layout at 833 and 1,666 ps, before any change
==========================================================================

1 Run
=====

``make baseline-1200mhz`` (``scripts/grade_paths.tcl``) timed release 1.2's
final database, ``build/release_1_2/flow/final.odb`` (final DEF a36e6912...,
run 18's), with the grade's constraints
``constraints/masirah_bpd_1200mhz.func.sdc`` and ``.shift.sdc``, one mode
and corner a session, on wires extracted by the layout tool, with the tree
propagated: setup at SS and hold at FF in both modes. Every endpoint whose
worst path fails is sorted into the classes of the design specification's
section 13.6, first class that holds. It ran on 2026-12-22 before any
layout of the grade was made, by hand in a session of the same script,
and again within ``make signoff-1200mhz`` (run 24), with the same figures,
which are those below. Nothing in 1.2's layout was changed.

2 Results
=========

.. code-block:: text

   mode func, setup at SS:  worst -129.7 ps, total -25,669.1 ps, 734 failing endpoints
   mode func, hold at FF:   worst +10.0 ps, none failing
   mode shift, setup at SS: worst +1,481.5 ps, none failing
   mode shift, hold at FF:  worst -20.1 ps, 1 failing endpoint

   class                              endpoints  worst ps  worst path (func, setup at SS)
   AXI slave                                 59    -129.7  u_axi_slave.failures[0] -> u_axi_slave.failures[6]
   controller to post-stage                  78    -127.5  u_controller.post_mask_high_buffer[1] -> u_post_stage.flips[3]
   post-stage                                15    -127.4  u_post_stage.write_data[159] -> u_post_stage.decision_count[4]
   other: u_controller to u_controller      136    -113.4  u_controller.kind[0] -> u_controller.sequence_start[1]
   other: u_controller to lane              167     -93.4  u_controller.damping[0] -> lane[2].u_lane.stage2_scaled[7]
   lane stages                              216     -86.5  lane[22].u_lane.min1_here -> lane[22].u_lane.weighted_product[6]
   axi_clk to clk                            26     -78.4  u_axi_slave.access_address[13] -> u_controller.mem_rdata[20]
   SRAM                                      20     -39.7  u_controller.posterior_write_rotated -> u_posterior_0.u_macro/wdata_in[15]
   other: u_posterior_1 to u_post_stage       4     -31.9  u_posterior_1.read_data[32] -> u_post_stage.difference[115]
   other: u_posterior_2 to u_post_stage       2     -25.7  u_posterior_2.read_data[0] -> u_post_stage.difference[151]
   other: u_posterior_3 to u_post_stage       3     -25.5  u_posterior_3.read_data[8] -> u_post_stage.difference[232]
   other: u_posterior_0 to u_post_stage       5     -20.7  u_posterior_0.read_data[16] -> u_post_stage.difference[25]
   other: u_read_rotator to lane              3     -15.6  u_read_rotator.data_out[233] -> lane[29].u_lane.edge_q[0]

   class (shift, hold at FF)          endpoints  worst ps  worst path
   scan enable                                1     -20.1  scan_en -> u_controller.read_first[4]/SE

No half-period pin path, stream port, clock-gate enable or path from
``clk`` to ``axi_clk`` failed. The
worst AXI slave paths are the FAILURES count that release 1.1's ECO added
by hand (``eco11_*`` gates), which the grade synthesizes from the RTL. The
scan enable misses hold because 1.0 to 1.2 never time it: their
constraints hold ``scan_en`` at 1 in mode ``shift``, so no stage repaired
its hold (design review, finding 30).

3 Decided
=========

Every class of the plan fails at 833 ps except the pins, as finding 33
said, so the grade is synthesized at 833 ps before any other lever, and a
hold stage in mode ``shift`` is added for the scan enable.
