.. ==========================================================================
.. 38_signoff_1_3_a.rst  First whole sign-off of release 1.3: three misses
.. ==========================================================================

=============================================================
Run 38: first whole sign-off of release 1.3, SIGNOFF FAIL
=============================================================

1 Run
=====

``make signoff-1.3`` on 2026-12-22 from 23:28, on the layout of run 37
(commit 6a85487's flow). The own checks that follow the sign-off run were
stopped once it had ended, since the layout was to change.

2 Result
========

.. code-block:: text

   SIGNOFF FAIL masirah_bpd_1_3 (not signed off): 27 passed; failed: rtl, slack, rebuilt;
       not applicable: antenna, levels, faults, record
   ERROR rtl    read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   FAIL  slack  hold/func/FF and hold/shift/FF: -5.1 ps, scan_in[5] to
                u_syndrome_buffer.window_0[52]$_DFFE_PP_/SI, 1 endpoint
   FAIL  rebuilt  (views/release_1_3 not yet committed)
   PASS  power, goals: 65.00 mW in all, 21.96 mW in the standard cells,
                macros 43.04 mW (views 20.04 mW and 23.00 mW of fixed figures)
   setup +73.2 ps at SS, +255.1 ps at TT, +319.6 ps at FF; IR drop 0.82%
   mutants 27 of 30 and 14 of 20, survivors not tried for equivalence: "the
       design has a cell that cannot be modelled, $mem_v2"

3 Causes and fixes
==================

* **rtl.** Each lane's edge store was one array whose entries 16 clocks
  write. The sign-off's reading of the RTL keeps such an array as a memory,
  which it can't model, and its second reader stops on the post-stage's
  SystemVerilog. The store became 16 registers of their own, joined in a
  packed vector for the read multiplexer (commit d3ec8aa): the same
  function, 62,104 cells and the same area at synthesis, and the bench
  passes in both simulators. ``signoff run --only design,rtl`` on the new
  netlist then passed, 7 of 7 items.
* **slack.** Release 1.0's limits stage, which runs after the hold stages,
  sized up the hold buffer that drives the long wire from ``scan_in[5]`` to
  the first flop of chain 5 in the syndrome buffer's gated branch, to mend
  its slew at SS. Hold at FF went from +10.9 ps to -3.5 ps on the layout
  tool's extraction. A stage after it (``5_5_hold_eco``,
  ``flow/release_1_3/hold_eco.tcl``) puts a delay cell in front of each
  endpoint under 5 ps at FF, beside its pin, so that the sized-up driver
  keeps the wire; on run 37's database it took three endpoints to +5.2 ps.
* **rebuilt.** The views are committed once the layout is final.

The layout of these fixes is run 39.
