.. ==========================================================================
.. 54_schedule.rst  The layer schedule bounded for legal graph tables: bench,
..                  cycle model and latency tables
.. ==========================================================================

=====================================================================
Run 54: layer schedule with the state formed at the last write
=====================================================================

1 Change
========

Commit f122c3e replaces the post passes of every release's controller by
state pulses at each word's last layer write, virtual pulses for the column
blocks that no layer names and for deferred words, a decision store with a
recheck queue by column, and a read order within each slice that serves the
next layer first (*masirah_bpd Design Specification*, sections 4 and 5). It
was reviewed as a plan before it was built (design review, findings 47 to
57). Review finding 48 moved P of unnamed column blocks to the prior RAM and
finding 49 replaced a hold of final pulses by deferral, after the first RTL
took 1,604 to 1,647 cycles on tables that name seven or eight column blocks.

2 Bench
=======

Every run of the bench matched the reference model in every release's
description, in both simulators. The case runs' first windows take 1,152
(degree 16), 1,088 (saturation) and 1,082 cycles (stall), which the bench now
holds. ``+test=workload`` prints ``FIGURE window_cycles 1082``. The run
``latency_tables`` now runs with the others and printed, in release 1.3's
description:

.. code-block:: text

   cycle 35590: table B, layer degrees 7 7 7 7 6 6, window latency 1508 cycles
   cycle 50044: table C, layer degrees 7 7 7 7 6 6, window latency 1508 cycles
   cycle 58068: table E, layer degrees 10 4 6 6 7 7, window latency 1600 cycles
   cycle 60358: table F, layer degrees 10 4 6 6 7 7, window latency 1600 cycles
   cycle 62648: table G, layer degrees 10 4 6 6 7 7, window latency 1600 cycles

A copy of the bench with the limit at 1,450 cycles failed on B, C and E, as
it must. The earlier schedule took 1,771, 1,946 and 1,742 cycles on A to C
(run 44).

3 Cycle model
=============

``scripts/latency_model.py --policy lookahead`` gave the RTL's latency on
874 legal tables, seven of them compared cycle by cycle against a trace of
the controller. Its hill climb, from random tables and from every table of
run 44 and the review, and four annealing runs outside the script stopped at
1,600 cycles; the six longest tables found all take 1,600 cycles in the RTL
as well. These tables leave one column block unnamed, and each iteration
waits for the recheck of the one before, through that block's virtual
pulses. The bound is met on every table found, with no margin, and is not
proved.
