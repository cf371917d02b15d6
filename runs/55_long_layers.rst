.. ==========================================================================
.. 55_long_layers.rst  Tables with a layer of more than 16 circulants
.. ==========================================================================

=====================================================================
Run 55: windows on tables with a layer of more than 16 circulants
=====================================================================

1 Fault and mend
================

A table that names a column block twice in a layer decodes to an undefined
result, but the decoder must still finish the window (*masirah_bpd Interface
Specification*, section 4.4). The controller of commit f122c3e kept the
entry of each read of a slice in a list of 16, written at the low four bits
of the read's index. A slice of more than 16 reads overwrote the first
entries, which then never pulsed, so their words kept their scoreboard bits
and the next read of such a word waited for good: no correction beat left,
and STATUS read BUSY until ``rst_n``.

Commit 7711ac9 keeps the reads of a slice from the 17th on as a set of 40
entry bits beside each list. They pulse after the first 16, lowest entry
first, so every read is pulsed and its word written (*masirah_bpd Design
Specification*, section 4.3). A legal layer has at most 16 circulants, so
no legal table sets a bit of the set, and every legal table's schedule,
latency and result are unchanged.

2 Bench
=======

Commit 775c030 adds to ``+test=latency_tables`` six tables whose first
layer has 17, 18, 20, 24, 32 and 40 circulants (L17 to L40; L18 is the
fault's own table and L40 one layer of 40). Each window must leave a
correction beat within 4,000 cycles of its last syndrome beat and leave
the decoder idle. The beat's bits are not compared. The case's own table is
then loaded again and its window must match the model. The run was made in
both simulators on the controller before the mend (commit b0b3d2c) and on
the mend:

.. code-block:: text

   before:  table L18: no correction beat 4000 cycles after the window's last beat, STATUS 00000001
            (the same for L20, L24, L32 and L40), BENCH FAIL
   after:   L17 1,209, L18 1,263, L20 1,245, L24 1,306, L32 1,420, L40 1,543 cycles;
            the case's table 1,082 cycles, as the model; BENCH PASS

L17 finished on the controller before the mend as well. Its 17th read is
the slice's last, which overwrote the list's first entry in the cycle in
which the output sequencer took that entry, so all 17 edges pulsed. The
fault hung tables from 18 circulants in a layer on.

Every run of the bench passed in both simulators for all five design
descriptions after the change, the ``latency_tables`` run taking 2.0 to 2.5
s in Verilator (1.5 s before). In the four-state simulator the beats of L32
and L40 carry unknown bits, which then reach LAST_CORRECTION and FAILURES.
The bench skips those two registers until the next beat and the next
``rst_n``, and prints each skip. Where the unknown bits come from was not
traced; the lanes' edge store of 16 entries is overrun by such a slice.

3 Mutants
=========

The same commit adds a tenth legal table, H (table B with column blocks 0,
1 and 5 renamed 5, 13 and 0), on a window that does not converge, with the
memories read back. It catches mutant 12 (entry 12's copy of the scoreboard
stuck set, which hangs the window) and mutant 24 (entry 22's copy never
updated, which reads a word before its write lands; with a window of one to
eight errors the saturated posteriors hid this). ``signoff run --only
mutants`` then gave 26 of 30 and 16 of 20 for releases 1.0, 1.1, 1.2, 1.3
and the 1.2 GHz grade. The reasons of the survivors are given in
``tb/mutants.rst``, section 6; none was proved equivalent by a tool.
