.. ==========================================================================
.. 44_latency_tables.rst  Window latency on legal graph tables: the bench
..                        run, the cycle model and a search of the tables
.. ==========================================================================

==================================================================
Run 44: window latency on legal graph tables
==================================================================

1 Runs
======

On 2026-12-23 at commit 79c8217:

- ``make latency-tables`` ran the bench run ``latency_tables`` in the
  simulator with release 1.3's sources. It loads the stall case and decodes
  one window on each of six legal tables, each on an idle, initialized
  decoder with its eight beats on consecutive cycles. Every correction beat
  equalled the model's, and the run failed on the latency limit, as listed
  below. The same tables fail in releases 1.0, 1.1, 1.2 and 2.0, since all
  share the controller; the run on the RTL of commit 98bea22 gave the same
  latencies for A to C.
- ``scripts/latency_model.py``, a cycle model of one window's schedule
  (section 3), gave every latency of the RTL exactly, and a hill climb over
  legal tables searched for the longest ones.

The tables are those of ``tb/README.rst``: A and B as the fault report gave
them, C with every layer naming the same column blocks and shift residues
rising by 2 modulo 3, D1 and D2 drawn with every column block of degree 2 or
3, and D3 with random layer degrees. Lines of the run's log:

.. code-block:: text

   cycle 33965: table A, layer degrees 7 7 7 7 6 6, window latency 1771 cycles
   cycle 36600: table B, layer degrees 7 7 7 7 6 6, window latency 1946 cycles
   cycle 51288: table C, layer degrees 7 7 7 7 6 6, window latency 1742 cycles
   cycle 53557: table D1, layer degrees 3 7 8 11 3 8, window latency 1579 cycles
   cycle 55776: table D2, layer degrees 6 5 6 3 8 12, window latency 1530 cycles
   cycle 58138: table D3, layer degrees 2 7 7 8 15 1, window latency 1672 cycles
   make: *** [tests/latency.mk:14: latency-tables] Error 1

2 Cause
=======

A layer read waits while its posterior word has a write pending, and a write
lands 13 + ``i`` cycles after the decision of its slice's last read, for the
``i``-th edge of the slice. Reads are made in table order, slice 0, 1 and 2
of each layer. Where a layer's first reads are the words that the layer
before wrote last, each of the 30 layer boundaries of a window waits up to
about 13 + ``d`` cycles. The degree rule adds ``d - d'`` cycles where the
degree falls at a boundary, and a short layer that names a column of the
layer before waits for that layer's whole read-to-write latency, however
its reads are ordered.

3 Cycle model
=============

The model applies the rules of the *masirah_bpd Design Specification*
(sections 4.3, 4.5 and 5.1) cycle by cycle. Against the RTL it gave the
same latency on 39 tables run in the simulator: A to C, D1 to D3, the base,
stall and degree-16 tables, and 30 random legal tables (20 of any layer
degrees, 10 with every column block of degree 2 or 3), which a bench run
outside the project loaded and decoded one by one at commit 98bea22. It
also gives the saturation table's 1,371 cycles (section 6.3). Its ``sorted`` policy reads each layer's slices
and words in the order in which their writes become readable, as a
scheduler that knew every write time would. The following table gives its
figures.

========  ===========================  ========================
Table     Table order (RTL), cycles     Sorted order, cycles
========  ===========================  ========================
A         1,771                        1,394
B         1,946                        1,384
C         1,742                        1,384
D1        1,579                        1,464
D2        1,530                        1,474
D3        1,672                        1,514
========  ===========================  ========================

A hill climb of 1,500 steps from three random tables, for seeds 1 and 2
(``latency_model.py --search 1500 --seed N``), found legal tables of 1,941
and 1,940 cycles in table order, and of 1,758 and 1,775 cycles in sorted
order. Its longest tables hold layers of degree 1 or 2 between layers of
degree 14 to 16.

4 Outcome
=========

The limit of 1,600 cycles is not met by every legal table in any release.
Reordering the reads within each layer, even with every write time known,
leaves legal tables at 1,775 cycles in the search, so a bound for every
table needs a shorter read-to-write path as well: the posterior write
forwarded to the read rotator, the slices of a short layer queued behind
the outputs of a long one instead of the degree rule, and the first read of
a post pass no longer held for the last layer write. That is a change of the
layer schedule and of the data path. It was not made, and ``make
latency-tables`` stays a listed miss.
