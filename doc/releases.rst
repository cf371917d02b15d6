.. ==========================================================================
.. releases.rst  Content and sign-off of each release
.. ==========================================================================

======================
masirah_bpd Releases
======================

masirah_bpd is released as one full layout (1.0), as changes made on that
layout (1.1 and 1.2), as a second grade laid out anew at 1.2 GHz (2.0), as
1.2's function with clock gates laid out anew (1.3), as 1.3 and 2.0
with a mend of the resets (1.3.1 and 2.0.1), as 1.3 and 2.0 with the layer
schedule and the other mends (1.3.2 and 2.0.2), as 1.0 with the same
mends laid out anew by 1.0's flow (1.0.2), and as the changes of 1.1 and
1.2 made again on that layout (1.1.2 and 1.2.2), and every release builds
from committed files. This
document gives the content, sign-off, release run, views and open items of
each release, and the README keeps the summary.

The releases are listed in the following table.

=======  =======  ================================  ========  ===========  ================================  ========================
Release  Commit   Layout                            Sign-off  Release run  Configuration                     Views
=======  =======  ================================  ========  ===========  ================================  ========================
1.0      4a6816a  Full flow                         Run 09    Run 10       ``signoff/masirah_bpd.toml``      ``views/``
                                                                                                             at 98bea22
1.1      339bf10  Functional ECO on 1.0's layout    Run 13    Run 14       ``signoff/masirah_bpd_1_1.toml``  ``views/release_1_1/``
1.2      ac077b0  Metal-only fix on 1.1's layout    Run 18    Run 19       ``signoff/masirah_bpd_1_2.toml``  ``views/release_1_2/``
2.0      9d6e7f8  1.2's RTL laid out at 1.2 GHz     Run 24    Run 25       ``signoff/masirah_bpd_1200mhz``   ``views/grade_1200mhz/``
                                                                           ``.toml``                         at 98bea22
1.3      b750c01  1.2's function, clock gates,      Run 40    Run 41       ``signoff/masirah_bpd_1_3.toml``  ``views/release_1_3/``
                  laid out anew                                                                              at 98bea22
1.3.1    0d1d2fa  1.3 with the reset mend, laid     Run 50    Run 52       ``signoff/masirah_bpd_1_3.toml``  ``views/release_1_3/``
                  out anew                                                                                   at ad5c6f1
2.0.1    4fa9fd8  2.0 with the reset mend, laid     Run 51    n/r          ``signoff/masirah_bpd_1200mhz``   ``views/grade_1200mhz/``
                  out anew                                                 ``.toml``                         at ad5c6f1
1.0.2    ee3b463  1.0 with every mend, laid out     Run 59    n/r          ``signoff/masirah_bpd.toml``      ``views/``
                  anew by 1.0's flow
1.3.2    74f3444  1.3 with every mend, laid out     Run 60    n/r          ``signoff/masirah_bpd_1_3.toml``  ``views/release_1_3/``
                  anew
2.0.2    c37ebdb  2.0 with every mend, laid out     Run 61    n/r          ``signoff/masirah_bpd_1200mhz``   ``views/grade_1200mhz/``
                  anew                                                     ``.toml``
1.1.2    20928ab  1.1's ECO made again on 1.0.2's   Run 62    n/r          ``signoff/masirah_bpd_1_1.toml``  ``views/release_1_1/``
                  layout
1.2.2    20928ab  1.2's metal-only fix made again   Run 63    n/r          ``signoff/masirah_bpd_1_2.toml``  ``views/release_1_2/``
                  on 1.1.2's layout
=======  =======  ================================  ========  ===========  ================================  ========================

The configurations of 1.0 to 1.2 include the specification's locked limits,
``signoff/masirah_bpd.limits.toml``, those of 2.0 and 2.0.1 the grade's,
``signoff/masirah_bpd_1200mhz.limits.toml``, and those of 1.3 and 1.3.1
``signoff/masirah_bpd_1_3.limits.toml``. The commit of 1.3.1 and 2.0.1 is
the one that holds the figures of their sign-off.

1 Release 1.0
=============

Release 1.0 is commit 4a6816a. Its RTL, testbench, constraints, flow,
settings and committed views are those of commit 1844754. The commits
between them add the recorded figures (``runs/signoff.csv``), the layout
picture, the run records and the documents.

1.1 Sign-off and release run
----------------------------

``make signoff`` on a clean checkout of commit 1844754 gave ``SIGNOFF PASS``
in both modes, ``func`` and ``shift``, and every own check passed on the same
layout, the insertion window with the 5% derates included (run 09,
``runs/09_signoff.rst``). Every figure of the README for release 1.0 comes
from that run unless its table names another.

``signoff run signoff/masirah_bpd.toml --release`` (``make release``) on the
layout of run 09 gave ``SIGNOFF PASS`` with 30 checks passed and nothing open
(run 10, ``runs/10_release.rst``). The released layout is the final database
of run 09.

1.2 Views
---------

The hand-off views are GDS, LEF, Liberty at SS, TT and FF, the routed netlist
with and without supply pins, SPEF, the SDC of ``func`` and ``shift`` and the
pin table. They are described in ``views/README.rst`` and in the *masirah_bpd
Integration Notes*. The layout picture of run 09 is
``runs/final_layout.png`` at commit 98bea22.

1.3 Closed
----------

Every target is met. The following items are closed for release 1.0, and
what stays open is listed in section 4.

* The full-size RTL passes its eleven testbench runs against the reference
  model in Verilator and in the four-state simulator, on the RTL and on the
  synthesized and final netlists.
* Timing in both modes at SS, TT and FF with extracted parasitics, port
  budgets, clock trees, electrical limits, equivalence, crossings, DRC, LVS,
  IR drop and power, as sign-off judges them.
* Clock insertion within 280 to 350 ps at SS with the derates, for both
  clocks and the SRAM clock pins (run 08 found the miss of run 07 and its
  fix).
* Global routing ends with no overflow, and detailed routing starts from it
  (run 08 traced the 3 tracks that the run table had given to an earlier
  round).
* The project's own checks: scan shift through all eight chains, the
  four-state reset simulation, the clock-tree window, utilization and
  floorplan, the SLVT share, idle power, the pin table against the LEF and
  the GDS, the Liberty models against flat timing of two abutted instances,
  and the hand-off SDC timed alone against sign-off.
* The hand-off views. ``make handoff handoff-models`` builds GDS, LEF, the
  three Liberty models, the netlists with and without supply pins, SPEF, the
  SDC of both modes and the pin table. LEF, Liberty, SDC and the pin table
  are committed in ``views/`` and held to the rebuilt ones.

2 Release 1.1
=============

Release 1.1 is commit 339bf10. It is release 1.0 with the register FAILURES
at 0x0028, a count of the windows whose correction beat did not converge, and
ID 0x4250_4402 (*masirah_bpd Interface Specification*, sections 4.2 and
4.3). Ports, pins, streams, budgets, the other registers and the decoding
are 1.0's. Runs 13 and 14 signed off the layout that the flow of commit
9a5e2cf builds, and commit cd455e7 adds its views, figures and picture.
After that, the chain splice moved unchanged into a script of its own
(commit 339bf10), and ``make eco-1.1`` then rebuilt a final DEF, GDS and
chain list byte for byte those of runs 13 and 14. The other commits after
cd455e7 add run records and documents only.

2.1 What changed
----------------

The 1.1 RTL is ``rtl_1_1/bpd_axi_slave.sv`` beside the frozen ``rtl/``
(``design_1_1.json``). The reference model and the bench take the change
under the define ``BPD_RELEASE_1_1``. The layout is a functional ECO on
1.0's final database (``flow/eco_1_1``, ``make eco-1.1``). It adds 141
gates, 16 scan registers and their own clock leaf, written by hand as a
change list and proved by sign-off's ``equiv`` and ``rtl``, and 266 spare
cells in 14 clusters for later metal-only fixes. 1,849 of 1.0's fillers are
taken out where new cells went, and no cell of 1.0 is moved, resized or
removed. The *masirah_bpd Design Specification*, section 11, gives the
choices and the trials that were dropped.

The bench fails, as it must, on a copy of the 1.1 module that counts the
converged windows (``make bench-1.1-bad``, run 12).

2.2 Sign-off and release run
----------------------------

``make signoff-1.1`` on commit 9a5e2cf (run 13, ``runs/13_signoff_1_1.rst``)
gave ``SIGNOFF PASS`` with 30 checks passed, ``[frozen]`` keeping ports,
pins, pin order, outline, placement and clock tree against 1.0's final DEF
with the named exceptions, and every own check passed on 1.1. The whole
sign-off of release 1.0 ran again beside it and passed (run 15).

``make release-1.1`` (``signoff run signoff/masirah_bpd_1_1.toml
--release``) on the layout of run 13 gave ``SIGNOFF PASS`` with 31 checks
passed and nothing open, the lock and the 19 recorded figures compared (run
14, ``runs/14_release_1_1.rst``). The released layout of 1.1 is the final
database of run 13.

2.3 Views
---------

The views of 1.1 are in ``views/release_1_1/`` beside 1.0's ``views/``,
built by ``make handoff-1.1 handoff-models-1.1`` and copied by ``make
views-1.1``. The layout picture of run 13 is
``runs/release_1_1_layout.png``.

2.4 Closed
----------

The following items are closed for release 1.1 (run 13 unless named).

* The change in both specifications, the reference model, the RTL and the
  bench. The bench checks FAILURES in every run that queues beats, with
  five unconverged windows in ``+test=random``, and the SLVERR boundary at
  0x002C, and fails on the bad copy (run 12).
* The ECO from 1.0's final database by make, in 1.0's order of repairs,
  with 1.0's inputs byte-identical (run 11).
* ``[frozen]``: 424 cells added, 0 removed, resized or moved, 430 nets
  rerouted. 1,849 fillers are taken out, which the check does not count.
* The clock window at SS with the derates: ``clk`` 281.5 to 346.9 ps against
  281.4 to 346.7 ps in 1.0. 12 of 606 clock nets changed wiring, judged by
  the window check.
* Every own check on 1.1: the clock window, the scan shift through the new
  chain lengths, the floorplan and scan targets before fill, the four-state
  reset simulation, the SLVT share, idle power, the pin table, the models
  and the hand-off SDC.

3 Release 1.2
=============

Release 1.2 is commit ac077b0. It is release 1.1 with FAILURES held at
0xFFFF and cleared by a read, a failing beat counted in the cycle of the read
being the first of the new count, and ID 0x4250_4403 (*masirah_bpd Interface
Specification*, sections 4.2 and 4.3). It is a metal-only fix. Only M1 to M4
and the vias V1 to V3 differ from 1.1, so a wafer lot held before metal can
take it.

3.1 What changed
----------------

The 1.2 RTL is ``rtl_1_2/bpd_axi_slave.sv`` (``design_1_2.json``, bench
define ``BPD_RELEASE_1_2``). The layout stage (``flow/eco_1_2``, ``make
eco-1.2``) reads 1.1's final database and applies a hand-written change list
(``flow/eco_1_2/change_list.txt``). Six spare cells of cluster
``datapath_2`` take new inputs and outputs, and 18 pins of 1.1's cells move
to new nets. No cell is added, removed, moved or resized, and every net
outside the change keeps its wires. The *masirah_bpd Design Specification*,
section 12, gives the list, how it was chosen and the routing method.

``make mask-list-1.2`` compares 1.1's and 1.2's GDS layer by layer. M1, V1,
M2, V2, M3, V3 and M4 differ (1,285 shapes), and the comparison fails on any
other layer. On 1.0 against 1.1 it fails, as it must (run 17).

A short test of the AXI slave alone, the register file test, drives over
65,536 failing beats and windows, reads FAILURES in the cycle of a counted
beat and checks both counters every cycle. It passes on 1.1 and 1.2 and
fails on the 1.1 module with the 1.2 expectation (run 17). It runs in CI and
in ``make signoff-1.2``.

3.2 Sign-off and release run
----------------------------

``make signoff-1.2`` (run 18, ``runs/18_signoff_1_2.rst``) gave ``SIGNOFF
PASS`` with 30 checks passed, ``[frozen]`` keeping ports, pins, pin order,
outline, placement, base layers, clock tree and the wires of V4 and M5 to M9
against 1.1's final DEF with no exception (cells added, removed, resized and
moved 0, 17 nets rerouted), ``equiv`` and ``rtl`` proving the 1.2 RTL, and
every own check passed on 1.2. Setup is +48.7 ps and hold +9.6 ps at SS and
FF, as in 1.1, and no clock net changed.

``make release-1.2`` (``signoff run signoff/masirah_bpd_1_2.toml
--release``) on the layout of run 18 gave ``SIGNOFF PASS`` with 31 checks
passed and nothing open, the lock and the 19 recorded figures compared (run
19, ``runs/19_release_1_2.rst``). The released layout of 1.2 is the final
database of run 18. Commit ac077b0 holds its design, flow, views,
configuration and recorded figures, and the commits after it add records
and documents only.

3.3 Views
---------

The views of 1.2 are in ``views/release_1_2/``, built by ``make handoff-1.2
handoff-models-1.2`` and copied by ``make views-1.2``. The LEF and the pin
table equal 1.1's.

The layout picture of run 18 is ``runs/release_1_2_layout.png``, drawn
without filler cells. Registers are coloured by unit: lanes blue, rotators
orange, post-stage magenta, controller red, syndrome buffer teal, AXI slave
yellow, stream edge registers green and SRAM read registers brown. Gates that
synthesis left without a unit name are grey, and the SRAM macros dark green
along the north edge and the sides. The cells of release 1.1's ECO and its
sixteen registers are cyan, the fourteen spare-cell clusters white, and the
six spares that 1.2 uses red, in cluster ``datapath_2`` just above the
control strip.

3.4 Closed
----------

The following items are closed for release 1.2 (run 18 unless named).

* The change in both specifications, the reference model, the RTL and the
  bench, which fails on the 1.1 module (run 17).
* The register file test: FAILURES held at 0xFFFF over 200 failing beats,
  100 reads in the cycle of a counted beat, WINDOWS wrapped three times,
  both counters checked every cycle. It fails on the 1.1 module with the
  1.2 expectation, and catches two mutants of the new logic that the bench
  passes (run 17). It closes the open item of 1.1 that the upper bits and
  the wrap of the count were never reached. On the 1.1 module FAILURES wraps
  twice.
* The metal-only stage from 1.1's final database by make, with 1.0's and
  1.1's inputs byte-identical (run 16).
* ``[frozen]`` with base layers and the wires of V4 and M5 to M9: no change,
  no exception. 0 cells added, removed, resized or moved, 17 nets rerouted,
  and 0 of 606 clock nets changed.
* The mask list: M1, V1, M2, V2, M3, V3 and M4 alone (1,285 shapes). It
  fails on 1.0 against 1.1 (run 17).
* Every own check on 1.2, the clock window with the derates (``clk`` 281.5
  to 347.0 ps), the register file test and the mask list among them.

4 Open items
============

The following items stay open, and are listed for releases 1.0 to 1.2.

* The insertion window leaves 1.4 ps at its early end and 3.3 ps at its late
  end in 1.0 (run 09), 1.5 and 3.1 ps in 1.1 (run 13), and 1.5 and 3.0 ps
  in 1.2 (run 18). The data path's branch arrives about 8 ps earlier after
  routing than the tree builder estimates, and the controller's registers
  at the west end of the control strip, the most crowded corner of the core,
  arrive last.
* Six mutants survive the testbench (11, 20, 90, 100, 102 and 107), each
  listed with its reason in ``tb/mutants.rst``. Mutant 11 changes only power,
  which no port shows, and sign-off admits no probe inside the design. The
  proofs of 100 and 107 by the equivalence tool ended without an answer, and
  the others were not proved.
* Power, IR drop and the paths at the SRAM macros rest on the kit's
  typical-only fakeram views, so they are estimates.
* The hand-off SDC check reads copies of the kit's flip-flop Liberty without
  one clock-gate condition, which OpenSTA needs in mode ``shift``
  (``views/README.rst``).
* The top-level bench still keeps FAILURES below 8 and never reads it in
  the cycle of a counted beat. The register file test covers both, but it
  reads the slave's registers by name, so sign-off's mutant check does not
  count its catches (``tb/mutants.rst``, section 4).
* The bench's runs take 40 s together, at the edge of sign-off's aim of
  40 s.
* In release 1.2 the router placed new M2 to M4 wire closer to clock wires
  than the clock nets' non-default spacing at 13 places. The clock wires
  stay as they are, the kit's spacing rules hold, and the window check on
  extracted wires moved by 0.1 ps.
* The change's own path in 1.2 (bit 0 of FAILURES to bit 6 through the
  saturation term) has 37.3 ps in the layout tool's extraction at SS, the
  least of any path there. Sign-off's worst path is elsewhere at +48.7 ps.
* Cluster ``datapath_2`` has no NAND3, AND2, OR2 or AO22 left. A later fix of
  the register file takes them from ``control_m``, 20 um further away.

5 RTL freeze
============

The RTL of release 1.0 is frozen at commit 0c3e220, the last commit that
changed ``rtl/``, and ``rtl/`` is byte-identical since. Later changes to the
RTL need a reason from a report, a review finding, a failing test or a
change of the specifications. Release 1.1's one changed module,
``rtl_1_1/bpd_axi_slave.sv`` (commit 422697b), has the last: the interface
specification gained FAILURES and the new ID. Release 1.2's,
``rtl_1_2/bpd_axi_slave.sv`` (commit 12ede54), has the same. FAILURES
saturates and clears when read, and ID reads 0x4250_4403.

6 Rebuilding
============

This section gives the rebuilds of releases 1.0 to 1.2 at their commits. At
commit 98bea22 every release as released rebuilds with the commands below,
``make signoff`` there signing off 1.0 alone. At this commit ``make
signoff-1.0``, ``make signoff-1.1`` and ``make signoff-1.2`` build and sign
off 1.0.2, 1.1.2 and 1.2.2 (sections 12 and 13), ``make signoff-1.3`` and
``make signoff-1200mhz`` build and sign off 1.3.2 and 2.0.2 (section 11),
and ``make signoff`` runs those five targets one after the other.

At those commits ``make signoff`` rebuilds every result of release 1.0 from a clean checkout:
synthesis, layout to GDS, the layout picture, the hand-off views, the whole
``signoff run`` with its figures recorded in ``runs/signoff.csv``, the
project's own checks (``check-floorplan``, ``reset-x``, ``scan-shift``,
``checks-pd``) and the worst paths by class (``report-paths``). It takes
about 110 minutes on 15 cores. ``make release`` runs ``signoff run
--release`` on the layout that ``make signoff`` built, ``make views`` copies
the rebuilt views into ``views/``, and ``make handoff handoff-models``
builds the views alone from a built layout. ``make signoff-1.1``, ``make
release-1.1`` and ``make views-1.1`` do the same for release 1.1 in
``build/release_1_1`` and ``views/release_1_1``, and ``make signoff-1.2``,
``make release-1.2`` and ``make views-1.2`` for release 1.2 in
``build/release_1_2`` and ``views/release_1_2``. ``build/`` holds every
built file and is not committed.

The releases are rebuilt from a clean checkout as follows.

* Release 1.0. ``make signoff`` rebuilds and signs off 1.0 in
  ``build/flow``, ``build/handoff`` and ``build/checks``, and ``make
  release`` runs its release bars. None of 1.1's files is an input of 1.0's
  stages, so 1.0's stages do not rerun for 1.1. A clean checkout rebuilt 1.0
  with a final DEF, GDS and netlist byte for byte those of run 09 (run 11),
  and the whole sign-off of 1.0 ran again after 1.1's bench and model
  changes, on that layout rebuilt in the project folder (run 15, ``SIGNOFF
  PASS``, 29 passed, recorded figures unchanged).
* Release 1.1. ``make signoff-1.1`` builds 1.0's final database if it is
  missing, runs the ECO stages into ``build/release_1_1``, builds 1.1's
  views and picture, runs the whole sign-off of 1.1 and its own checks.
  ``make release-1.1`` runs its release bars.
* Release 1.2. ``make signoff-1.2`` builds 1.1's final database if it is
  missing, runs the metal-only stages into ``build/release_1_2``, builds
  1.2's views and picture, runs the whole sign-off of 1.2, its own checks,
  the timing of the stage, the mask list and the register file test.
  ``make release-1.2`` runs its release bars.

A clean checkout of commit 34081b6 rebuilt and signed off 1.0 (``make
signoff``) and 1.1 (``make signoff-1.1``) with final DEFs byte for byte those
of runs 09 and 13 (run 16). No input of the stages of 1.0 or 1.1 changed
after that commit (``rtl/``, ``rtl_1_1/``, ``flow/eco.tcl``,
``flow/setup.tcl``, ``flow/settings/``, ``flow/eco_1_1/``). With release 1.2
in place, ``make -j4 eco-1.2`` on commit de82eca rebuilt both from an empty
build folder with the same final DEFs (run 18), and on commit daaf32b both
whole sign-offs passed again with signoff 1.6d, recorded figures and views
unchanged (run 20).

7 Continuous integration
========================

``make ci`` checks the committed test cases against their generator, runs
the reference model's self-check, runs ``signoff run
signoff/masirah_bpd.toml --only lock,design,bench,coverage,mutants`` and the
same for releases 1.1 and 1.2 (``signoff/masirah_bpd_1_1.toml``,
``signoff/masirah_bpd_1_2.toml``), and runs the register file test on the
1.1 and 1.2 modules and on the bad input that must fail. It takes the flow
through placement and fails on an unconstrained endpoint, an unmatched
constraint, an illegal macro or an unconnected supply (seen to fail on a bad
input). It holds the placed design to the floorplan and scan targets (seen
to fail on a bad input), proves the placed netlist equal to the RTL, and
runs ``signoff run --early`` on the placed DEF. The sign-off run of the RTL
and the bench goes on beside the flow, and each part prints its output in
one piece when it ends, with the time since the start. A failure of any part
fails ``make ci``, after the other parts have finished. ``.ci/run`` installs
what it needs and runs it.

A clean clone of commit 81b88fb passed ``.ci/run`` with an empty HOME in
8 min 42 s on an otherwise idle machine (14:38 to 14:47 on 2026-12-22). Its
longest parts were the RTL and bench sign-off runs of the three releases
(8 min 16 s, 8 min 42 s and 8 min 40 s for 1.0, 1.1 and 1.2).

A clean clone of commit f3a0ab5, with the grade's parts of CI (its RTL and
bench at its clocks, its flow through the stitched placement with the
endpoint and supply checks, its equivalence proof and its early run),
passed ``.ci/run`` with an empty HOME in 9 min 25 s (19:55 to 20:04 on
2026-12-22).

8 Release 2.0
=============

Release 2.0 is commit 9d6e7f8: release 1.2's RTL, function, ID and cycle
counts, laid out anew as the level ``masirah_bpd_1200mhz`` for a DAC at
2.4 GS/s, with ``clk`` at 1.2 GHz and ``axi_clk`` at 600 MHz, in 1.2's
outline and with its pins and pin order (*masirah_bpd Design
Specification*, section 13).

8.1 What changed
----------------

* Constraints of both modes at 833 and 1,666 ps
  (``constraints/masirah_bpd_1200mhz.*.sdc``). ``scan_en`` is held at 0 in
  ``func`` with its reason, and timed live in ``shift`` against its 2.0 ns
  budget, with ``test_mode`` at 1.
* A flow of its own in ``build/grade_1200mhz`` (``flow/grade_1200mhz``,
  ``make final-1200mhz``): synthesis at 833 ps with 1.0's script, 1.0's
  stages, and copies of three of them: spare clusters of 1.1's mix at
  placement with the port nets held, a clock tree whose root buffers reach
  the target by flavour, and hold repair in mode ``shift``.
* Design file ``design_1200mhz.json`` and sign-off configuration, whose
  ``[frozen]`` keeps ports, pins, pin order and outline against 1.2's final
  DEF.

8.2 Closure, sign-off and release run
-------------------------------------

1.2's routed layout missed 833 ps by 129.7 ps at 734 endpoints (run 21).
Synthesis at 833 ps met it on the first attempt, but the routed window of
``clk`` came out 3.3 ps early (run 22); with the tree's target moved from
313 to 319 ps it holds (run 23). ``make signoff-1200mhz`` (run 24) gave
``SIGNOFF PASS`` with 30 checks passed, setup +55.0 ps and hold +10.2 ps,
and every own check passed on the grade: the clock window with the
derates, the chains, the floorplan and scan check, the reset simulation,
the SLVT share, idle power at 1.2 GHz, the pin table, the pin shapes
against 1.2's, the Liberty models at 833 ps and the hand-off SDC.
``make release-1200mhz`` (run 25) gave ``SIGNOFF PASS`` with nothing open.
Releases 1.0 to 1.2 rebuilt beside it with their final DEFs and GDS byte
for byte (run 26).

8.3 Views and open items
------------------------

The views are in ``views/grade_1200mhz/`` (``make views-1200mhz``); the
LEF equals 1.2's. Open: the window of ``clk`` leaves 3.8 ps at its early
end and 2.0 ps at its late end; no cell was swapped to a slower flavour for
leakage; and the open items of section 4 on mutants, the typical-only SRAM
views, the hand-off SDC check's Liberty copies and the bench's time hold
for 2.0 as well.

9 Release 1.3
=============

Release 1.3 is commit b750c01: release 1.2's function at 1.0 GHz, laid out
anew as the level ``masirah_bpd_1_3`` with clock gates at the edge-store
entries and at every macro clock pin, in 1.2's outline and with its pins,
pin order and LEF, at lower power on the workload (*masirah_bpd Design
Specification*, section 14).

9.1 What changed
----------------

* The RTL of ``rtl_1_3/``: 16 gates at the top level, one per edge-store
  entry index, each clocking that entry of all 32 lanes, in place of the
  lanes' hold multiplexers; a gate per macro clock pin in the memory
  wrappers, fed from ``clk`` and enabled by the port's registered enable
  with the datapath gate's. Every new gate's test enable is ``scan_en``.
  ID, register map and cycles are 1.2's.
* Constraints of both modes (``constraints/masirah_bpd_1_3.*.sdc``): 1.0's,
  with ``scan_en`` held at 0 in ``func`` with its reason and timed live in
  ``shift``, as in release 2.0.
* A flow of its own in ``build/release_1_3`` (``flow/release_1_3``,
  ``make final-1.3``): synthesis at 1.0 ns with 1.0's script, 1.0's stages,
  and 1.3's placement with the gates put by query, its clock tree with a
  target per clock, hold behind the tree at FF alone, the grade's hold in
  ``shift`` and a hold stage after the limits stage.
* Design file ``design_1_3.json`` and sign-off configuration, which
  includes 1.3's locked limits with their power interval and goals, and
  whose ``[frozen]`` keeps ports, pins, pin order and outline against
  1.2's final DEF.
* Own checks of 1.3 beyond 1.0's: the pin shapes against 1.2's, the
  register file test, the trial tree's window, the gate test of
  ``tests/mutants_1_3`` with its six mutants, the failing paths by class
  and the power by group with the macro ports' duty.

9.2 Power
---------

The power of 1.2's final layout by group (run 27) showed the edge store's
7,168 flops at 5.93 mW, nearly all of it the clock, and every macro clock
pin seeing 71% of the cycles whatever its enable. The trial tree of the
planned gates on 1.2's placement held the window (run 28). The levers and
their measured gains, the project's estimate at TT on the workload's
full-load interval, are given in the following table.

==========================================  ================  ================
Lever                                       Standard cells    Macro views
==========================================  ================  ================
Entry gates and macro gates (run 30         29.70 to 22.11    33.91 to 20.05
against run 27)                             mW                mW
Sizing down after routing, no margin (run   -0.35 mW, setup   none
34 against run 33)                          +49.8 to +12.0
                                            ps; not kept
Sizing down above a 20 ps margin (run 36)   -0.02 mW; not     none
                                            kept
==========================================  ================  ================

Sign-off's figures of 1.3 (run 40) against 1.2's (run 18): 64.55 mW in
all against 86.29 mW (goal at most 75.0), 21.49 mW in the standard cells
against 29.38 mW (goal at most 25.0), and 43.06 mW in the macros against
56.91 mW, of which the views 20.06 mW against 33.91 mW and the
specification's figures 23.00 mW in both. Idle standard-cell power is
2.699 mW, 12.4% of full load, against 2.594 mW and 8.7% (own check, at
most 15%). By the project's estimate on the signed-off layout (run 40
against run 27), the entry gates took 5.31 mW from the edge store's
registers and logic, the clock tree's buffers took 2.65 mW less, the 33
new gates cost 0.16 mW, and the macro gates took 13.85 mW from the views,
an estimate on views that charge an idle edge as much as an access. The
layout holds 79,120 cells in 13,143.9 um2 (1.2: 86,551 cells in 13,873.8
um2), RVT 93.41%, LVT 3.77% and SLVT 2.82% of the cells (1.2: 92.63%,
4.67% and 2.70%). The edge store's hold multiplexers and write decode took
about 8,380 cells and 851.6 um2 of 1.2's layout; the 16 entry gates
(4.8 um2) and the 37 cells of their enables (3.7 um2) replace them (run 43,
by the power report's rule that charges unnamed logic to a unit).

9.3 Closure, sign-off and release run
-------------------------------------

Nine attempts found the gates' placement and the tree's target (runs 30
to 37 and 39): the window of ``clk`` holds only within some 3 ps of mean
arrival, since the routed leaves spread over 16 to 20 ps nominal. The first
whole sign-off (run 38) failed on the RTL check, which could not model the
edge store written by 16 clocks, and on one hold path at FF that release
1.0's limits stage had left; both were mended (run 39). ``make
signoff-1.3`` from an empty build folder (run 40) gave ``SIGNOFF PASS``
with 30 checks passed: setup at SS +49.9 ps (TT +255.7, FF +321.6), hold
+32.6, +21.3 and +3.4 ps at SS, TT and FF, shift setup +1,720.5 ps from the
live ``scan_en``, IR drop 0.58% on VDD and 0.82% on VSS, mutants 28 of 30
and 16 of 20. Every own check passed on 1.3: the clock window with the
derates (``clk`` 283.0 to 348.2 ps, ``axi_clk`` 299.5 to 341.0 ps), the
chains, the floorplan and scan check (50.4% after placement), the reset
simulation, the SLVT share, idle power, the pin table, the pin shapes
against 1.2's, the Liberty models (1.02 ps worst), the hand-off SDC, the
register file test, the trial tree, the gate test and its mutants.
``make release-1.3`` (run 41) gave ``SIGNOFF PASS`` with nothing open.
Releases 1.0 to 1.2 and 2.0 rebuilt beside it with their final DEFs and
GDS byte for byte (run 42). CI checks 1.3's RTL and bench (``--only
lock,design,bench``), its flow through global placement with the endpoint
and supply checks, the equivalence proof, ``--early`` on its placed DEF,
the register file test and the gate test with its mutants; a clean clone of
commit 92146e4 passed ``.ci/run`` with an empty HOME in 11 min 32 s.

9.4 Views and open items
------------------------

The views are in ``views/release_1_3/`` (``make views-1.3``); the LEF
equals 1.2's. The layout picture of run 40 is
``runs/release_1_3_layout.png`` at commit 98bea22, with the 33 new gates bright green, the
SLVT cells cyan and the spare clusters white. Open:

* The window of ``clk`` leaves 3.0 ps at its early end and 1.8 ps at its
  late end, and the tree's target (322 ps) is set from the routed leaves'
  spread of attempt 9; a change that moves the registers can move the
  spread by a few ps (run 39).
* Hold at FF is +3.4 ps in sign-off, at a data pin of a posterior memory
  whose view is typical only, against +9.6 ps in 1.2. Two abutted
  instances read flat keep it in both (+3.98 ps in the router's timer, run
  43); a top that drives the clock pin otherwise was not timed.
* About 10,800 hold buffers sit on scan hops between gated branches
  (0.171 mW measured on run 33's layout).
* Mutant 9 (a write gate's test enable held at 1) survives the bench; the
  gate test of ``tests/mutants_1_3`` fails on it. The bench passes on an
  entry gate that opens without a fold, which rests on the gate test.
* The macro saving rests on the kit's typical-only views, which charge an
  idle clock edge as much as an access, and is an estimate.
* No register group beyond the edge store was gated, and the load duty of
  the others (the lanes' other registers take 4.77 mW, the post-stage 2.28
  mW) was not measured; the window's margins and the idle limit, which
  full-load standard-cell power under 18.0 mW would break, are the reasons
  (design specification, section 14.4).
* The open items of section 4 on mutants, the typical-only SRAM views, the
  hand-off SDC check's Liberty copies and the bench's time hold for 1.3 as
  well.

10 Releases 1.3.1 and 2.0.1: reset mend
=======================================

Releases 1.3.1 and 2.0.1 are releases 1.3 and 2.0 with the reset mend of
the *masirah_bpd Design Specification* (section 15), laid out anew by the
flows of 1.3 and 2.0 with the ports, pins, pin order, outline, LEF, ID and
sign-off configurations of those releases. Both are signed off: 1.3.1 by
run 50 and 2.0.1 by run 51. They take the places of 1.3 and 2.0, and their
views replace those of 1.3 and 2.0 in ``views/release_1_3`` and
``views/grade_1200mhz``; the views, figures and pictures of 1.3 and 2.0 as
released are those of commit 98bea22.

10.1 Faults and the releases that carry them
--------------------------------------------

Four faults were found in every release (*masirah_bpd Design Review*,
findings 41 to 43 and 46). The releases that carry each are given in the
following table.

=========================================  ===============================  ==================================
Fault                                      Carried by                       Mended in
=========================================  ===============================  ==================================
Window latency over 1,600 cycles on        1.0, 1.1, 1.2, 1.3, 2.0, 1.3.1   The RTL of every release from
legal graph tables (up to 1,946)           and 2.0.1                        commit f122c3e (finding 47); laid
                                                                            out in 2.0.2 and 1.3.2
A transfer whose valids a master in        1.0, 1.1, 1.2, 1.3, 2.0, 1.3.1   The RTL of every release from
``axi_rst_n`` dropped is carried out,      and 2.0.1                        commit 7092feb, with
and a response to an access cut by a                                        ``axi_rst_n`` held for four
two-period reset is offered after it                                        periods; laid out in 2.0.2 and
                                                                            1.3.2
A short ``rst_n`` pulse in test mode       1.0, 1.1, 1.2, 1.3 and 2.0       The RTL of every release from
replays the last access, and an access                                      commit cecae6c; signed off in
in flight answers OKAY                                                      1.3.1 and 2.0.1
A reset of one domain, asserted            1.0, 1.1, 1.2, 1.3 and 2.0       The RTL and constraints of every
asynchronously, can hang the AXI port,                                      release from commits cecae6c,
answer twice, or write a word wrongly                                       7aa5f74 and 886c464; signed off
                                                                            in 1.3.1 and 2.0.1
=========================================  ===============================  ==================================

The RTL of releases 1.0, 1.1 and 1.2 (``rtl/``, ``rtl_1_1/``,
``rtl_1_2/``) carries the mend, and CI runs their bench, coverage and mutant
checks on it, but they were not laid out again: 1.3.1 replaces 1.2 in the
row, and 1.1's ECO and 1.2's metal-only stages fit only 1.0's layout of
commit 98bea22. At later commits those stages stop with a message naming
that commit, and ``make signoff`` lays out 1.0's mended RTL, which was not
signed off (run 46 gives its window).

10.2 What changed
-----------------

* RTL: the reset synchronizers sample the pin on both of its edges, and the
  AXI slave closes an access that ``rst_n`` cuts instead of clearing its
  toggle, reading the AXI reset through a register of its own domain. The
  test bypass of each synchronizer passes the pin through one gate with
  ``test_mode`` on a kept net, so that synthesis can't merge it into the
  logic behind it (finding 45).
* Constraints of mode ``func``: the reset pins have no hold check and keep a
  ``set_max_delay`` bound, and the crossing entry of every configuration
  states how each reset reaches the other domain.
* Bench: test-mode ``rst_n`` pulses in ``+test=core_reset``, the latency run
  ``latency_tables`` outside the design descriptions, outputs judged once
  each reset has acted, and a faster AXI helper (*masirah_bpd Testbench and
  Register Tests*).
* Flows of 1.3 and 2.0: the window trim after the limits stage, tree targets
  of 317 ps (1.3.1) and 316 ps (2.0.1), and 1.2's final layout as released,
  built at commit 98bea22, as the reference of ``[frozen]`` and of 2.0's
  baseline report.

10.3 Closure, sign-off and views
--------------------------------

The layouts that were signed off are those that the files of commit 886c464
build (run 49); later commits change comments of the constraints and
documents, and rebuild the same final DEFs (1.3.1 ``ac2c1e15``, 2.0.1
``50fd54a1``). ``clk``'s leaves lie at 281.7 to 345.8 ps with the derates
in 1.3.1 (no driver turned by the window trim) and 281.2 to 344.9 ps in
2.0.1 (88 turned). The sign-offs gave the figures in the following table.

==========================================  ==========================  ==========================
Figure                                      1.3.1 (run 50)              2.0.1 (run 51)
==========================================  ==========================  ==========================
Sign-off                                    SIGNOFF PASS, 30 checks     SIGNOFF PASS, 30 checks
Setup at SS, TT, FF (``func``)              +107.8, +261.5, +324.0 ps   +60.3, +192.6, +248.3 ps
Hold at SS, TT, FF                          +31.2, +21.1, +10.4 ps      +29.8, +18.5, +10.7 ps
Shift setup at SS                           +1,511.9 ps                 +1,699.8 ps
``clk`` leaves with the derates at SS       281.7 to 345.8 ps           281.2 to 344.9 ps
Full load at TT, standard cells             64.76, 21.71 mW             103.28, 35.25 mW
Idle against full load (own check)          12.6%                       8.9%
Static IR drop, VDD and VSS                 0.77%, 0.82%                0.95%, 1.13%
SLVT share (own check)                      3.22% of 79,703 cells       4.78% of 84,894 cells
Mutants, all and control                    28 of 30, 16 of 20          28 of 30, 16 of 20
==========================================  ==========================  ==========================

Every own check of ``make signoff-1.3`` and ``make signoff-1200mhz``
passed. 1.3.1's release run (run 52, ``make release-1.3``) gave ``SIGNOFF
PASS`` with 31 checks, every recorded figure held and nothing open; no
release run of 2.0.1 was made. ``make views-1.3`` and ``make views-1200mhz`` wrote the committed
views of 1.3.1 (commit 867f8bb) and 2.0.1 (commit e3fd64d): the LEF equals
1.2's, and the pin table gives chain 6 of 2,829 and chain 7 of 92
registers, since the synchronizers and ``channel_live`` are scanned.
Software can't tell 1.3.1 and 2.0.1 from 1.3 and 2.0 by ID, which reads
0x4250_4403 in all four.

11 Releases 1.3.2 and 2.0.2: layer schedule and AXI mend
========================================================

Releases 1.3.2 and 2.0.2 are releases 1.3 and 2.0 with the layer schedule
of the *masirah_bpd Design Specification* (sections 4, 5 and 16), the mend
of the AXI slave under ``axi_rst_n`` and the mend for slices of more than
16 reads, laid out anew with the ports, pins, pin order, outline, LEF, ID
and sign-off configurations of 1.3 and 2.0. Their views, figures and
pictures replace those of 1.3.1 and 2.0.1 in ``views/release_1_3``,
``views/grade_1200mhz``, ``runs/signoff.csv`` and ``runs/``; the views,
figures and pictures of 1.3.1 and 2.0.1 are those of commit ad5c6f1.

11.1 What changed
-----------------

* RTL of every release: the layer schedule (commit f122c3e), the AXI
  slave's handshake with ``axi_rst_n`` held for four periods (7092feb) and
  the read set of long slices (7711ac9).
* Bench: the latency tables in every release's runs, the ``axi_rst_n``
  tests, the tables with a layer of 17 to 40 circulants and table H (runs
  53 to 55).
* Flows of 1.3 and 2.0: the controller is placed without a fence, with a
  control strip of 15 um for the other control units, and ``clk`` tree
  targets of 314 ps (1.3) and 316 ps (2.0) (run 56).
* Sign-off configurations of 1.3 and 2.0: patience 6 (run 57).

11.2 Closure and sign-off
-------------------------

The layouts are those that the files of commit 0398ec1 build (final DEFs
``1a7349c5`` for 1.3.2 and ``e9870d37`` for 2.0.2), with the views of
commits 75147f8 and 172faf6. Routing ends with no violation, and the
window trim turned 377 ``clk`` drivers in 1.3.2 and none in 2.0.2.

2.0.2's first whole sign-off (run 57) passed 29 checks and failed
``rtl``, whose unoptimised reading of the RTL was cut off beside a CI run;
1.3.2's (run 58) failed in the same way. The layouts, rebuilt byte for byte
by the flows of commit d5a1f15, were then signed off by whole runs with no
other sign-off beside them: 1.3.2 by run 60 (``make signoff-1.3``) and
2.0.2 by run 61 (``make signoff-1200mhz``), each ``SIGNOFF PASS`` with 30
checks, and every own check passed on each but the utilization, open with
the pending row. Their figures are those of runs 58 and 57, recorded in
``runs/signoff.csv``, and are given in the README and in the run records.
No release run was made.

12 Release 1.0.2: release 1.0 with every mend
=============================================

Release 1.0.2 is release 1.0's RTL with every mend of the README's faults
table, those of 1.3.1 and of 1.3.2, laid out anew by 1.0's flow with the
ports, pins, pin order, outline, LEF, ID and sign-off configuration of 1.0.
Its views replace those of 1.0 in ``views/``; the views, figures and
picture of 1.0 as released are those of commit 98bea22.

12.1 What changed
-----------------

* RTL: the mends of 1.3.1 and 1.3.2 (sections 10.2 and 11.1) in 1.0's modules.
* Flow of 1.0: the controller is placed without a fence, with the control
  strip of 15 um for the other control units (commit 6dbb54e); the route
  stage stops on any violation that detailed routing leaves; and the stage
  ``5_3_hold_shift`` repairs hold of mode shift at FF after the hold stage
  of mode func (commit 5897a99).
* Sign-off configuration: patience 6.

12.2 Closure and sign-off
-------------------------

With the fence of 1.0, detailed routing ended with 29 violations and the
limits stage's extraction refused the layout; without it routing closed
with none. The first whole sign-off failed only hold of mode shift, by 10
ps from ``rst_n`` and ``axi_rst_n`` to their synchronizers' first stages,
which the new stage mends. The whole sign-off of the flows of commit
5897a99 (run 59, ``make signoff``) gave ``SIGNOFF PASS`` with 29 checks,
and every own check passed but the utilization, 59.4% placed, which is open
with the pending row. Its figures are recorded in ``runs/signoff.csv`` under
``masirah_bpd``, and commit ee3b463 holds them with the views and picture.
No release run of 1.0.2 was made.

Open for 1.0.2: the window latency bound without margin or proof, the four
surviving mutants of the controller and the unknown bits of the four-state
simulator on tables with layers of 32 and 40 circulants, as for 1.3.2 and
2.0.2 (README), and the utilization row.

13 Releases 1.1.2 and 1.2.2: the changes made again on 1.0.2
=============================================================

Releases 1.1.2 and 1.2.2 are the RTL of 1.1 and 1.2 with every mend of the
README's faults table, made by the same kinds of change as 1.1 and 1.2: a
functional ECO on 1.0.2's final layout, and a metal-only fix on the result.
They keep the ports, pins, pin order, outline, LEF, ID and sign-off
configurations of 1.1 and 1.2, and their views replace those of 1.1 and 1.2
in ``views/release_1_1`` and ``views/release_1_2``. The views, figures and
pictures of 1.1 and 1.2 as released are those of commit 98bea22.

13.1 What changed
-----------------

* 1.1's change list (``flow/eco_1_1/change_list.py``) reads the mended 1.0
  netlist. The core reset is formed again from the synchronizer's kept net
  ``test_reset_n``, the start term reads ``channel_live``, and
  ``core_reset_n`` enters each read strobe and the error term (*masirah_bpd
  Design Specification*, section 11.2). 140 gates, 16 scan registers, their
  leaf buffer and 266 spare and tie cells are added, and no cell of 1.0.2
  is moved, resized or removed.
* The spare clusters no longer share a point (section 11.6 of the design
  specification).
* 1.2's change list (``flow/eco_1_2/change_list.txt``) takes its six spares
  from cluster ``control_m``, the nearest to the FAILURES logic on 1.1.2,
  and names the present nets. Its logic is unchanged.

13.2 Sign-off
-------------

``make signoff-1.1`` (run 62) and ``make signoff-1.2`` (run 63), each run
with nothing else beside it, gave ``SIGNOFF PASS`` with 30 checks, and every
own check passed but the utilization, 60.5% placed, which is open with the
pending row. ``[frozen]`` of 1.1.2 found 423 cells added and no other
change outside the named exceptions. That of 1.2.2 found no change at all,
with the base layers and the wires from V4 up held, and the mask list named
M1 to M4 and V1 to V3 alone. Setup is +88.1 ps at SS in 1.1.2 and +29.4 ps
in 1.2.2, whose worst path is its own saturation term; hold is +10.5 and
+10.4 ps at FF. Their figures are recorded in ``runs/signoff.csv`` under
``masirah_bpd_1_1`` and ``masirah_bpd_1_2``, and commit 20928ab holds them
with the pictures. No release run of either was made. ``make signoff`` from
a clean clone (run 64) rebuilt both final layouts byte for byte and signed
off 1.1.2 again before it was stopped in 1.2.2's target.

Open for 1.1.2 and 1.2.2: the layout tool's extraction gives 1.2.2's
saturation path -2.1 ps at SS (``make timing-1.2``), where sign-off gives
+29.4 ps; cluster ``control_m`` has no NAND3, AND2, OR2 or AO22 left for a
later fix of the register file; and the items of 1.0.2 (section 12).
