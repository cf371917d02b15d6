.. ==========================================================================
.. README.rst  Run table of the decoder macro
.. ==========================================================================

===========
Run table
===========

Each run that decided something has a record in this folder. Setup slack
(WNS, TNS) is read in mode ``func`` at SS with 5% OCV and the
specification's uncertainty; hold is the worst of both modes at FF after the
clock trees, and against ideal clocks at SS before them. Overflow is that of
the last global route, DRC the count of the router and, where it ran, the
sign-off deck. The rows of a signed-off final layout give sign-off's own
slack. The runs are given in the following table.

========  ===================  ========  ========  ==========  ==========  ===========  ================
Run       Stage reached        WNS ps    TNS ps    Hold ps     Overflow    DRC          Cell area um2
========  ===================  ========  ========  ==========  ==========  ===========  ================
01        Synthesis            n/a       n/a       n/a         n/a         n/a          11,459.3
02a       Placement            -8.3      -17.1     -24.6 SS    4 tracks    n/a          53.7% utilized
02b       Placement            +41.6     0         -27.0 SS    4 tracks    n/a          53.7% utilized
03 07:44  Final, routed        +108      0         met         n/r         0 router     n/r
03 08:32  Final, routed        +46       0         +10.2       n/r         0 router,    n/r
                                                                           0 deck
06 place  Placement            -15.1     -27.6     -22.6 SS    n/a         n/a          13,416.8
06 tree   Clock trees          +36.0     0         +10.0       n/a         n/a          13,679.8
06 route  Routed               +51.8     0         +8.8        0           0 router     n/r
06 final  Final, signed off    +62.0     0         +10.0       0           0 router,    13,756.4
          (FAIL)                                                           0 deck
07 place  Placement            -14.4     -20.5     -0.9 SS     n/a         n/a          13,449.8
07 tree   Clock trees          +36.4     0         +10.1       n/a         n/a          13,704.3
07 route  Routed               +43.4     0         +9.3        0           0 router     13,738.8
07 final  Final, signed off    +48.9     0         +10.8       0           0 router,    13,774.1
          (PASS)                                                           0 deck
08 A      Final, trial         +39.6     0         +10.0       0           0 router     n/r
09 place  Placement            -14.4     -20.5     -0.9 SS     n/a         n/a          13,449.8
09 tree   Clock trees          +29.6     0         +10.0       n/a         n/a          13,736.3
09 route  Routed               +39.6     0         +7.8        0           0 router     13,781.9
09 final  Final, signed off    +48.9     0         +9.6        0           0 router,    13,821.8
          (PASS)                                                           0 deck
10        Release run (PASS)   +48.9     0         +9.6        0           0 deck       13,821.8
11        1.0 rebuilt          n/a       n/a       n/a         n/a         n/a          DEF equal to 09
13 route  1.1 ECO, routed      +39.4*    0         +10.0*      n/a         0 router     n/r
13 final  1.1 final, signed    +48.7     0         +9.6        n/a         0 router,    13,873.8
          off (PASS)                                                       0 deck
14        1.1 release run      +48.7     0         +9.6        n/a         0 deck       13,873.8
          (PASS)
15        1.0 signed off       +48.9     0         +9.6        0           0 deck       13,821.8
          again (PASS)
16 1.0    1.0 rebuilt, signed  +48.9     0         +9.6        0           0 deck       13,821.8
          off (PASS)
16 1.1    1.1 rebuilt, signed  +48.7     0         +9.6        n/a         0 deck       13,873.8
          off (PASS)
18 route  1.2 fix, routed      +37.3*    0         +10.0*      n/a         0 router     13,873.8
18 final  1.2 final, signed    +48.7     0         +9.6        n/a         0 router,    13,873.8
          off (PASS)                                                       0 deck
19        1.2 release run      +48.7     0         +9.6        n/a         0 deck       13,873.8
          (PASS)
20 1.1    1.1 signed off       +48.7     0         +9.6        n/a         0 deck       13,873.8
          again (PASS)
20 1.0    1.0 signed off       +48.9     0         +9.6        0           0 deck       13,821.8
          again (PASS)
21        1.2 at 833 ps        -129.7    -25,669   -20.1 FF    n/a         n/a          n/a
          (baseline)                                 shift
22 place  2.0 placement        -38.3     -183.4    -3.6 SS     n/a         n/a          53.8% utilized
22 tree   2.0 clock trees      +26.2     0         -6.2 shift  n/a         n/a          n/r
22 final  2.0 final (window    +33.8*    0         +11.0*      n/r         0 router     n/r
          missed)
23 tree   2.0 clock trees      +20.6     0         -6.1 shift  n/a         n/a          n/r
23 final  2.0 final            +51.1*    0         +11.2*      2 tracks    0 router     n/r
24        2.0 signed off       +55.0     0         +10.2       2 tracks    0 router,    13,870.6
          (PASS)                                                           0 deck
25        2.0 release run      +55.0     0         +10.2       n/a         0 deck       13,870.6
          (PASS)
26        1.0 to 1.2 rebuilt   n/a       n/a       n/a         n/a         n/a          DEFs equal to
                                                                                        09, 13, 18
27        1.2's power by       n/a       n/a       n/a         n/a         n/a          13,873.8
          group (baseline)
28        1.3 trial tree on    n/a       n/a       n/a         n/a         n/a          n/r
          1.2's placement
29        1.3 mutant check     n/a       n/a       n/a         n/a         n/a          n/a
30        1.3 attempt 1        +51.4*    0         +10.1*      n/r         0 router     13,166.8
          (window missed)
31        1.3 attempt 2        +33.4*    0         +10.2*      n/r         0 router     13,133.6
          (window missed)
32        1.3 attempt 3        +90.2*    0         +10.9*      n/r         0 router     13,191.4
          (window missed)
33        1.3 attempt 4        +49.6*    0         +10.2*      n/r         0 router     13,197.2
34        1.3 attempt 5        +12.0*    0         +10.2*      n/r         0 router     13,095.5
          (window missed)
35        1.3 attempt 6        +22.6*    0         +10.2*      n/r         0 router     13,097.4
36        1.3 attempt 7        +65.7*    0         +10.9*      n/r         0 router     13,189.7
37        1.3 attempt 8        +65.7*    0         +10.9*      n/r         0 router     13,189.9
38        1.3 signed off       +73.2     0         -5.1 FF     n/r         0 router,    13,189.9
          (FAIL)                                                           0 deck
39        1.3 attempt 9        +43.0*    0         +5.1*       n/r         0 router     13,143.9
40        1.3 signed off       +49.9     0         +3.4        n/r         0 router,    13,143.9
          (PASS)                                                           0 deck
41        1.3 release run      +49.9     0         +3.4        n/a         0 deck       13,143.9
          (PASS)
42        1.0 to 1.2 and 2.0   n/a       n/a       n/a         n/a         n/a          DEFs equal to
          rebuilt                                                                       09, 13, 18, 24
43        1.2 and 1.3 power    n/a       n/a       n/a         n/a         n/a          n/a
          by group, with area
44        Latency on legal     n/a       n/a       n/a         n/a         n/a          n/a
          tables (miss)
45        Reset faults in the  n/a       n/a       n/a         n/a         n/a          n/a
          bench
46        1.3.1 and 2.0.1      +101.1*   0         +5.3*       n/r         0 router     n/r
          layouts (1.3.1)
47        1.3.1 sign-off       +108.8    0         +3.2        n/r         0 router,    n/r
          (FAIL, crossings)                                                0 deck
48        2.0.1 sign-off       n/r       n/r       n/r         n/r         n/r          n/r
          (FAIL, stopped)
49        1.3.1 and 2.0.1,     +101.5*   0         +10.8*      n/r         0 router     n/r
          kept bypass (1.3.1)
50        1.3.1 sign-off       +107.8    0         +10.4       n/r         0 router,    13,178.6
          (PASS)                                                           0 deck
51        2.0.1 sign-off       +60.3     0         +10.7       n/r         0 router,    13,853.8
          (PASS)                                                           0 deck
52        1.3.1 release run    +107.8    0         +10.4       n/a         0 deck       13,178.6
          (PASS)
53        AXI reset faults in  n/a       n/a       n/a         n/a         n/a          n/a
          the bench
54        Layer schedule:      n/a       n/a       n/a         n/a         n/a          n/a
          bench and model
55        Tables with long     n/a       n/a       n/a         n/a         n/a          n/a
          layers: bench
56        2.0.2 layout,        +21.4*    0         +11.8*      0           0 router     n/r
          controller unfenced
56        1.3.2 layout,        +101.8*   0         +12.0*      0           0 router     n/r
          controller unfenced
57        2.0.2 sign-off       +32.8     0         +10.9       n/r         0 router,    16,141.4
          (FAIL, rtl)                                                      0 deck
58        1.3.2 sign-off       +107.5    0         +10.8       n/r         0 router,    15,466.9
          (FAIL, rtl)                                                      0 deck
59        1.0.2, fenced        n/a       n/a       n/a         0           29 router    n/a
          controller (route
          not closed)
59        1.0.2 sign-off       +88.1     0         +10.8       n/r         0 router,    15,930.8
          (PASS)                                                           0 deck
60        1.3.2 sign-off       +107.5    0         +10.8       n/r         0 router,    15,466.9
          (PASS)                                                           0 deck
61        2.0.2 sign-off       +32.8     0         +10.9       n/r         0 router,    16,141.4
          (PASS)                                                           0 deck
62        1.1.2 sign-off       +88.1     0         +10.5       n/r         0 router,    15,982.8
          (PASS)                                                           0 deck
63        1.2.2 sign-off       +29.4     0         +10.4       n/r         0 router,    15,982.8
          (PASS)                                                           0 deck
64        make signoff, clean  +88.1     0         +10.5       n/r         0 router,    15,982.8
          clone: 1.0.2 and                                                 0 deck
          1.1.2 PASS, stopped
          in 1.2.2
========  ===================  ========  ========  ==========  ==========  ===========  ================

n/a: not applicable at that stage; n/r: not recorded. The starred figures
of run 13 are the layout tool's own extraction in the ECO's repair stage,
which reads 1.0's final layout at +39.6 ps as well; those of run 18 are the
same extraction in ``make timing-1.2``. Runs 21 to 23 are timed at the 1.2 GHz
grade's clocks (833 and 1,666 ps); their starred figures are the layout
tool's extraction of the grade's final layout (``make
paths-final-1200mhz``), and run 21's hold is that of mode ``shift`` at FF,
from the scan enable. Run 22's placement is run 23's as well. The starred
figures of runs 30 to 39 are the layout tool's extraction at SS after its
repair on extracted wires and at FF after the hold stage, in mode ``func``;
run 32 repaired with the slow corner alone. Those of run 46 are the layout
tool's for 1.3.1's final layout, setup at the window trim and hold after the
hold stage, and those of run 49 the layout tool's at 1.3.1's window trim. Those of run 56 are the
layout tool's at the limits stage, at SS and FF, at the grade's clocks for 2.0.2. The ECO routes only
the touched nets and runs no global route of the whole design, so no
overflow figure is given for it. The overflow of a
routed run is that of the last round of global routing. This table first
gave 3 tracks for runs 06 and 07, which was the overflow after the first
extra round (run 08). Layout runs made on the first RTL between runs 02 and
03 have no record here, and no document cites their figures.

=========================  ============================================================
Record                     Decided
=========================  ============================================================
``01_first_synthesis``     The outline, from the first cell count and area
``02_first_placement``     Three RTL paths reworked; the north band rebalanced
``03_first_route``         The flow to GDS works; via stacks on the macro supplies
``04_idle_power``          Clock gates for the controller, graph table and registers
``05_own_checks``          The project's own layout checks, first results
``06_first_signoff``       The first whole sign-off run: four checks failed
``07_signoff``             The whole sign-off run after the repairs: passed
``08_clock_window``        The insertion window with the derates; the route's overflow
``09_signoff``             make signoff from a clean checkout: passed
``10_release``             The release run of release 1.0: passed
``11_rebuild_1_0``         Release 1.0 rebuilt from a clean checkout, final DEF unchanged
``12_bench_bad_1_1``       The 1.1 bench fails on a slave that counts converged windows
``13_signoff_1_1``         Release 1.1: the ECO on 1.0's layout and its sign-off: passed
``14_release_1_1``         The release run of release 1.1: passed
``15_signoff_1_0``         Release 1.0 signed off again beside release 1.1: passed
``16_rebuild_1_0_1_1``     Releases 1.0 and 1.1 rebuilt from a clean checkout and signed
                           off again, final DEFs unchanged: passed
``17_checks_1_2``          The register file test, the bench and the mask list of 1.2 on
                           good and bad inputs
``18_signoff_1_2``         Release 1.2: the metal-only fix on 1.1's layout and its
                           sign-off: passed
``19_release_1_2``         The release run of release 1.2: passed
``20_signoff_1_0_1_1``     Releases 1.1 and 1.0 signed off again with release 1.2 in
                           place, layouts and recorded figures unchanged: passed
``21_baseline_1200mhz``    Release 1.2's layout at 833 ps: 734 failing endpoints by class
``22_grade_1200mhz_a``     2.0, attempt 1: synthesis at 833 ps met; the window missed
``23_grade_1200mhz_b``     2.0, attempt 2: the tree target at 319 ps; the layout
``24_signoff_1200mhz``     Release 2.0, the 1.2 GHz grade: sign-off and own checks: passed
``25_release_1200mhz``     The release run of release 2.0: passed
``26_rebuild_1_0_to_1_2``  Releases 1.0 to 1.2 rebuilt beside the grade, DEFs unchanged
``27_power_baseline_1_3``  Release 1.2's workload power by group and the macro ports' duty
``28_trial_tree_1_3``      1.3's planned gates on 1.2's placement: the window held
``29_mutants_1_3``         The mutant check of 1.3's first RTL and the gate test: passed
``30_attempts_1_3``        1.3, attempts 1 to 8 (runs 30 to 37): gates, tree targets, hold,
                           sizing down
``38_signoff_1_3_a``       1.3's first whole sign-off: failed on the RTL check and one hold
                           path
``39_attempt_9_1_3``       1.3, attempt 9: the store's registers, hold after the limits stage
``40_signoff_1_3``         Release 1.3: sign-off and own checks: passed
``41_release_1_3``         The release run of release 1.3: passed
``42_rebuild_1_0_to_2_0``  Releases 1.0 to 1.2 and 2.0 rebuilt beside 1.3, DEFs unchanged
``43_power_area_1_3``      Power by group with cell area: the edge store's hold
                           multiplexers took 8,380 cells and 851.6 um2
``44_latency_tables``      Window latency on legal graph tables: up to 1,946 cycles, a
                           listed miss; a cycle model and a search of the tables
``45_reset_tests``         The reset faults in the bench before and after the mend
``46_layouts_reset_mend``  1.3.1 and 2.0.1: the reset constraint, the window trim and
                           the tree targets
``47_signoff_1_3_1``       1.3.1's whole sign-offs: failed on crossings
``48_signoff_2_0_1``       2.0.1's whole sign-off: failed on crossings
``49_kept_bypass``         The reset synchronizers' test bypass kept through synthesis
``50_signoff_1_3_1``       Release 1.3.1: sign-off and own checks: passed
``51_signoff_2_0_1``       Release 2.0.1: sign-off and own checks: passed
``52_release_1_3_1``       The release run of release 1.3.1: passed
``53_axi_reset``           The AXI slave's handshake and the four-period ``axi_rst_n``
``54_schedule``            The layer schedule with the state formed at the last write
``55_long_layers``         Tables with a layer of more than 16 circulants finish
``56_layouts_unfenced``    1.3.2 and 2.0.2 with the controller placed without a fence
``57_signoff_2_0_2``       2.0.2's whole sign-off: failed on the RTL check, which passed
                           alone
``58_signoff_1_3_2``       1.3.2's whole sign-off: failed on the RTL check
``59_signoff_1_0_2``       1.0's flow on the mended RTL: controller unfenced, hold of
                           mode shift repaired, signed off
``60_signoff_1_3_2``       1.3.2's whole sign-off, alone: passed
``61_signoff_2_0_2``       2.0.2's whole sign-off: passed
``62_signoff_1_1_2``       1.1's ECO made again on 1.0.2's layout, whole sign-off: passed
``63_signoff_1_2_2``       1.2's metal-only fix made again on 1.1.2, whole sign-off: passed
``64_make_signoff_clean``  make signoff from a clean clone: 1.0.2 and 1.1.2 passed, stopped in 1.2.2
=========================  ============================================================

``final_layout.png`` is the picture of the final layout of run 59 (release
1.0.2), made by ``make runs/final_layout.png`` (``flow/picture_units.py``)
within ``make signoff-1.0``; that of run 09 (release 1.0) is in the file at
commit 98bea22. ``release_1_1_layout.png`` is that of run 62 (release
1.1.2), made within ``make signoff-1.1`` with the ECO's cells and the
spares marked, and ``release_1_2_layout.png`` that of run 63 (release
1.2.2), made within ``make signoff-1.2`` with the spares in use marked.
``signoff.csv`` holds the figures that runs 59 (``masirah_bpd``, release
1.0.2), 62 (``masirah_bpd_1_1``, release 1.1.2) and 63
(``masirah_bpd_1_2``, release 1.2.2) recorded (``signoff run
--record``), to which later runs are held; those of runs 09, 13 and 18
(releases 1.0, 1.1 and 1.2) are in the file at commit 98bea22. ``grade_1200mhz_layout.png`` is the picture of
run 61's layout of release 2.0.2, made within ``make signoff-1200mhz`` with
the SLVT cells cyan and the spare clusters white, and ``signoff.csv`` holds
the figures that run 61 recorded under ``masirah_bpd_1200mhz``; those of
run 51 (release 2.0.1) are in the file at commit ad5c6f1 and those of run
24 (release 2.0) at commit 98bea22.
``release_1_3_layout.png`` is the picture of run 60's layout of release
1.3.2, made within ``make signoff-1.3`` (``make runs/release_1_3_layout.png``
makes it alone), with the 33 clock gates of 1.3 bright green at the
datapath's centre, the SLVT cells cyan and the spare clusters white, and
``signoff.csv`` holds the figures that run 60 recorded under
``masirah_bpd_1_3``; those of run 50 (release 1.3.1) are in the file at
commit ad5c6f1 and those of run 40 (release 1.3) at commit 98bea22.
