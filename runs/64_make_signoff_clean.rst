.. ==========================================================================
.. 64_make_signoff_clean.rst  make signoff from a clean clone, stopped
.. ==========================================================================

=====================================================================
Run 64: ``make signoff`` from a clean clone (stopped in 1.2.2)
=====================================================================

1 Run
=====

``make signoff`` in a clean clone of commit 6deb705, whose build inputs
equal those of this commit, from an empty build folder on 2026-12-25 from
20:46, with nothing else running. The target runs ``signoff-1.0``,
``signoff-1.1``, ``signoff-1.2``, ``signoff-1.3`` and ``signoff-1200mhz``
in turn. The run was stopped at 23:07, in ``signoff-1.2`` after its
metal-only stages, and the sign-offs of 1.2.2, 1.3.2 and 2.0.2 did not run
in it. The lock check is N/A in a clone, since the clone has no locked copy
beside it to compare.

At commit 292a4c8, before commits 3de4f92 and 26b15dc, the Makefile's
``signoff`` target ran the sign-off of ``masirah_bpd`` alone, and the
stages of 1.1 and 1.2 stopped with a message naming commit 98bea22.

2 Results
=========

The results of the two targets that ran are given in the following table.

=================  ===========  =====================  ==========================================
Target             Time         Final DEF (SHA-256)    Result
=================  ===========  =====================  ==========================================
``signoff-1.0``    20:46 to     ``3039ab9a``, that of  ``SIGNOFF PASS masirah_bpd``, 28 passed;
                   21:58        run 59                 every own check passed, utilization open
                                                       (59.4%, pending row)
``signoff-1.1``    21:58 to     ``f4765789``, that of  ``SIGNOFF PASS masirah_bpd_1_1``, 29
                   23:07        run 62                 passed; every own check passed,
                                                       utilization open (60.5%)
``signoff-1.2``    from 23:07,  ``01161810``, that of  Stopped before its views and sign-off
                   stopped      run 63
=================  ===========  =====================  ==========================================

1.0.2's synthesis and layout took 2 min and its views 10 min; its sign-off
ran from 20:58 to 21:41 (setup +88.1 ps at SS, hold +10.8 ps at FF, 77.45
mW), the same figures as run 59. 1.1.2's ECO stages rebuilt its final DEF
byte for byte by 21:59, and its sign-off ran from 22:07 to 22:48 with the
figures of run 62 (setup +88.1 ps at SS, hold +10.5 ps at FF). 1.2.2's
metal-only stages rebuilt its final DEF byte for byte before the stop. The
lock check being N/A, each sign-off passed one check fewer than in runs 59
and 62.

3 Open
======

One run of ``make signoff`` through all five targets has not been made.
Judged from the runs of each target (59 to 64), it takes six to seven hours
on 15 cores.
