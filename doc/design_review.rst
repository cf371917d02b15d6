.. ==========================================================================
.. design_review.rst  Findings of the plan review
.. ==========================================================================

===========================
masirah_bpd Design Review
===========================

1 Findings
==========

The plan was reviewed by working concrete cases through it, and each finding
below was shown with its failing case. The plan was corrected for every one,
and the *masirah_bpd Design Specification* states the corrected design.
Findings 1 to 11 were made before design work. Findings 12 to 15 were found
later by reading the specification and were handled the same way.

The findings are listed in the following table. Bench runs are named by their
``+test`` argument, and every one of them passed in run 07 on the RTL and on
the synthesized and final netlists. Layout checks are named by the run whose
record in ``runs/`` gives their outcome.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run, and outcome
   * - 1
     - Early stop on, window converged after iteration 2. Its recheck ends
       during iteration 3, after part of P was rewritten, and the closing
       pass updated the state a second time (b = 4, P = -10, S = +11 gave
       e = 1 instead of 0).
     - Serious
     - The layer pass is abandoned, and a closing pass reads S and the masks
       only, with no state update. The model follows the same rule.
     - ``+test=early_stop``, with the state memory read back after an early
       stop, passed
   * - 2
     - Loads after reset with the decoder disabled. The datapath clock gate
       was closed, so no SRAM write landed, and reset flops behind the gate
       stayed unknown.
     - Serious
     - The gate is also open while a memory access or initialization is
       pending and while a synchronized reset is asserted.
     - ``+test=axi_map``, passed. Four-state reset simulation, no control
       output unknown after reset (run 07)
   * - 3
     - A reset of one domain after an odd number of accesses. The cleared
       toggle differed from the other, so the staged access was repeated.
     - Serious
     - Both toggles clear while either reset is asserted, the ready outputs
       stay low until both are released, and an access cut off by ``rst_n``
       answers SLVERR.
     - ``+test=core_reset`` and ``+test=axi_reset``, each after an odd and an
       even number of accesses, passed
   * - 4
     - A legal table with layers of 16, 5, 5, 5, 5 and 4 circulants. An edge
       store of about 14 entries lost the first edges of a degree-16 check.
     - Serious
     - 16 entries per lane, and the last read of a slice waits until the
       previous slice's outputs are done, which keeps the store within them.
     - ``+test=degree16``, passed
   * - 5
     - One instance held in reset for 20 cycles. The beats of other patches
       crossing it were lost.
     - Serious
     - The pass-through registers are not reset, only capture and insertion.
     - ``+test=core_reset``, passed, with ``rst_n`` pulses of 6 to 12 cycles
       while other patches' beats cross. A pulse of 20 cycles is not run.
   * - 6
     - 8,640 data path flops and their logic in the 8,350 um2 between the
       posterior columns reached 75 to 80% before placement growth.
     - Serious
     - The control units take a strip along the south edge, and the data
       path extends over the rest of the core.
     - Run 02, placed at 53.7% utilization with the worst routing spot
       (106%) in the control strip. Run 07 routed with no violation.
   * - 7
     - About 250 um of wire from the clock pins to the north macros' clock
       pins gave 320 to 400 ps of insertion at SS with RVT clock cells.
     - Serious
     - SLVT clock buffers and gates, trunks on M5 to M7, and an MX flip of
       the north macros if needed.
     - Clock-tree check (``make check-clock-tree``), passed on nominal
       arrivals in runs 05 and 07, with the north macros not flipped (run
       07). With the 5% derates the earliest ``clk`` leaf lies under 280 ps,
       which the README lists as open.
   * - 8
     - The weight was read with the edge but used about d + 1 cycles later,
       and the edge store did not hold it.
     - Minor
     - The weight address is issued with the lane outputs.
     - ``+test=random``, passed
   * - 9
     - Iteration 6 pointed at a fourth weight RAM.
     - Minor
     - Iterations are numbered 0 to 5 throughout.
     - ``+test=random``, passed
   * - 10
     - About 1,400 SRAM inputs needing up to 65 ps more hold at FF, so 1,400
       to 7,100 buffers that the floorplan did not count.
     - Minor
     - Regfile write masks tied high (974 inputs left), HB delay cells
       allowed, room kept in the channels.
     - Run 07, 1,146 hold buffers (543 after clock tree synthesis, 603 in
       the routing and ECO stages), within the 1,000 to 4,900 planned, and
       hold met at FF
   * - 11
     - The Liberty models carried the clock pin's driving cell in every arc,
       about 25 ps against the 5 ps agreement with flat timing.
     - Minor
     - One corner per session, from constraints without that cell.
     - Liberty model check on two abutted instances (``make check-models``),
       within 1.11 ps of flat timing in run 05 and 0.88 ps in run 07, passed
   * - 12
     - The priors reloaded between runs. Initialization was tied to the
       previous window's closing pass, so the first window started from the
       old priors.
     - Serious
     - Initialization also runs after every enable, and a window waits for
       it.
     - ``+test=reload``, passed
   * - 13
     - An early stop with layer writes still in flight. Initialization
       started at once, and the late writes overwrote initialized posteriors.
     - Serious
     - Initialization starts only when the scoreboard is empty.
     - ``+test=early_stop``, windows back to back behind early stops, passed
   * - 14
     - Weight 15 and m = 127. The text saturated the weight product but the
       formula did not, so R_w reached 238.
     - Serious
     - ``R_w = sign * sat6(rnd(w * m / 8))`` in the specification, the model
       and the RTL.
     - ``+test=saturation``, which fails unless ``R_w`` saturates, passed
   * - 15
     - The enable cleared during a window and weights loaded at once. The
       loads collided with the decode.
     - Serious
     - The window finishes and no other starts, STATUS.BUSY shows it, and
       table and memory accesses answer SLVERR until the decoder is idle.
     - ``+test=axi_map``, accesses refused while disabled and busy, and
       ``+test=reload``, passed

2 Changes reviewed after the first build
========================================

Two changes made while the design was built were reviewed in the same way,
by working a concrete case through the changed plan. They are listed in the
following table, numbered C1 and C2 so that their numbers stay apart from
those of the release 1.1 review in section 3.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run, and outcome
   * - C1
     - The post-stage runs as a pass of its own after each layer pass, in
       place of read slots taken from the layer pass. The window budget was
       recomputed for the base table (720 layer reads, 480 post-stage reads,
       a closing pass of 120 reads, fill and drain) and for a table whose
       layers meet on shared columns.
     - None
     - No fault was found. The budget stays under 1,600 cycles, and early
       stop needs no abandoned reads inside a post pass.
     - ``+test=workload`` (1,373 cycles at most), ``+test=stall`` and
       ``+test=early_stop``, passed
   * - C2
     - Functional mode after reset on the scan-stitched netlist. The last
       flops of four chains are data flops without a reset, so ``scan_out``
       was unknown although the interface gives it as 0.
     - Minor
     - An AND gate with ``test_mode`` drives each scan output.
     - Four-state reset simulation and scan shift simulation, passed in
       run 07. Sign-off's ``+test=core_reset`` on the final netlist checks
       ``scan_out`` and passed in run 07, after the bench fix of run 06.

3 Review of the release 1.1 plan
================================

The plan of release 1.1 (*masirah_bpd Design Specification*, section 11) was
reviewed for failures of the ECO across its parts, and the plan was
corrected for each finding. The findings are numbered on from the review
table of section 1, which ends at 15. Runs are named by their record in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run, and outcome
   * - 16
     - Building 1.1 would rebuild or overwrite release 1.0. 1.0's stage 5_2
       is ``flow/eco.tcl``, whose checksum its stage's inputs hold; every
       file of ``rtl/`` is read into 1.0's synthesis; 1.0's netlist, hand-off
       folder and design file have fixed paths that a 1.1 build through the
       same rules would overwrite.
     - Serious
     - 1.0's RTL, ECO file, setup and settings stay byte-identical. 1.1 has
       its own stage scripts and make include (``flow/eco_1_1``), build
       folder (``build/release_1_1``), design description
       (``design_1_1.json``) and hand-off folder, and reads 1.0's final
       database without writing it.
     - Run 11: a clean checkout rebuilt 1.0 with a final DEF, GDS and
       netlist byte for byte those of run 09, passed
   * - 17
     - The ECO's closing steps left no room and skipped 1.0's repairs. 1.0's
       fill covers every site, so buffers placed after fill must move locked
       cells; 1.0 needed three repairs after routing, and the ECO adds 16 SI
       hops in the class with the least hold slack and 16 SE loads that no
       timing repair sees.
     - Serious
     - Fillers are taken out where new cells go; then the edits and locked
       placement, incremental routing, repair on extracted wires, hold at FF
       alone, slew and load with the test pins freed, fill and the final
       database, in that order (section 11.3).
     - Run 13: 1.1's whole sign-off (SIGNOFF PASS; hold +9.6 ps at FF,
       as in 1.0; the repairs found nothing to mend), passed
   * - 18
     - The clock window can be lost: the new clock pins load leaves of the
       control strip where the late end lies, rerouted nets can move the
       early branch, and a resized leaf buffer breaks ``[frozen]``
       clock_tree unless listed.
     - Serious
     - The new registers take a leaf of their own, chosen from 1.0's
       extracted arrivals, and no 1.0 leaf changes; clock-net wiring is
       compared before and after each routed stage; the window check runs
       on extracted wires before fill; the added leaf buffer is a named
       exception (section 11.4).
     - Run 13: the clock-tree check on 1.1 (``clk`` 281.5 to 346.9 ps with
       the derates, against 281.4 to 346.7 ps in 1.0) and ``[frozen]``
       clock_tree, passed
   * - 19
     - Spare flops and the ECO database break the scan and floorplan check:
       tied spares are in no chain, rerunning the stitcher re-sorts every
       chain, and the check runs on a placement database that the ECO never
       writes, and on a filled one counts fillers into utilization.
     - Serious
     - The new registers are spliced into chain 3 by a script of their own
       (``flow/eco_1_1/splice_chain.tcl``), which writes the new chain list; the check and the scan shift test leave
       out cells named ``spare_*``; the check runs on ``7_5_limits``, before
       fill (sections 11.5 and 11.6).
     - Run 13: the floorplan and scan check (19,890 of 19,890 flops
       chained, 28 spares left out, 54.8% utilized) and the scan shift test
       on 1.1, passed
   * - 20
     - ``[frozen]`` would fail on the removed fillers: each new cell takes a
       site that a 1.0 filler holds, and the check counts a removed start
       cell.
     - Serious
     - The fillers taken out are recorded apart from the logic. The check
       itself leaves fillers out of its comparison and fails an ``except``
       that matches no change, so they are not listed (section 11.7).
     - Run 13: ``[frozen]`` of 1.1 (424 cells added, none removed, resized
       or moved; 1,849 fillers taken out, recorded apart), passed
   * - 21
     - The change is more than one read-mux leg: the register space's bound
       moves from index 9 to 10, and the new ID changes constant bits of the
       read data.
     - Minor
     - Both are in the change list: ``reply_error`` at index 10 and the ID's
       bits 1:0 (section 11.2).
     - Run 13: ``equiv`` and ``rtl`` of 1.1, passed
   * - 22
     - The change list can't come from a flat netlist comparison, since
       resynthesis renames the gates.
     - Minor
     - The change is written by hand from the register names, and
       ``equiv`` and ``rtl`` prove it (section 11.2).
     - Run 13: ``equiv`` and ``rtl`` of 1.1, passed
   * - 23
     - The list of own checks for 1.1 was short: it left out the four-state
       reset simulation, the SLVT share, idle power and the models.
     - Minor
     - Every own check runs on 1.1 (``make own-checks-1.1``).
     - Run 13: every own check on 1.1, passed

4 Review of the release 1.2 plan
================================

The plan of release 1.2 (*masirah_bpd Design Specification*, section 12) was
reviewed for failures of the metal-only fix across its parts, 1.1's change
list among them, and the plan was corrected for each finding. The findings
are numbered on from section 3. Runs are named by their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run, and outcome
   * - 24
     - Saturation taken from the carry into bit 15 closes a loop, since every
       carry net of bits 1 to 15 is the NAND of the enable and the lower
       bits' term: a ring of three inversions that oscillates at 0xFFFF with
       a failing beat queued. Gating only the inverted enable lets bit 0
       count on, as the active-low enable feeds bit 0's XOR directly.
     - Serious
     - Saturation is the NAND of ``fail_p15`` and ``fail_f15``, which hold no
       enable, and gates the enable's root gate on its CONVERGED input, so
       that both of the enable's loads see it (section 12.2).
     - Run 17: the register file test holds FAILURES at 0xFFFF over 200
       failing beats, passed; run 18: ``structure`` (no loop) and
       ``equiv`` of 1.2, passed
   * - 25
     - A count that only saturates is useless to the controller: a window
       arrives every 2 us, so with a poll a minute any patch with more than
       0.22% unconverged windows reads 0xFFFF from the first poll on, and
       only ``rst_n``, which also stops the decoder, would clear it.
     - Serious
     - FAILURES also clears when read, and a failing beat counted in the
       cycle of the read is the first of the new count; the interface
       specification states both rules (sections 4.2 and 4.3).
     - Run 17: the register file test with a read in a cycle in which a beat
       is counted (100 such reads), passed on 1.2; it fails on the 1.1
       module, as it must
   * - 26
     - The spares' ties drive low, so an AND-position input left on the tie
       net holds its gate's output: an AO22 used as an OR would read ID bit
       0 and CONTROL.ENABLE as 0.
     - Minor
     - The change list names each spare input that stays on the tie net
       (``keep``) and each joined to a used input (``tie``); the stage fails
       on any other input of a spare in use left on the tie net. The AO22
       uses all four inputs, and the ID needs no spare: input A2 of bit 0's
       read-mux gate moves onto the net of A1.
     - Run 18: ``equiv`` and ``rtl`` of 1.2, passed; the bench's
       ``+test=axi_map`` reads ID 0x4250_4403, passed
   * - 27
     - Nothing held the masks to M1 to M4: 1.1's incremental route rerouted
       430 nets, 12 clock nets among them, so the same route could change
       every layer from M1 to M7 for a few changed nets.
     - Minor
     - Every net outside the change is fixed for the router, the change's
       wires above M4 are fixed, and new wire keeps to M2 to M4 with the cut
       above M4 blocked near it. The final stage compares every net's wires
       and every shape above M4 with 1.1's, and ``mask-list-1.2`` fails on
       a changed layer outside M1 to M4 and V1 to V3.
     - Run 18: 17 nets rerouted (the 6 new nets and 11 of 1.1's), all in
       the change, no clock net;
       mask list M1 to M4 and V1 to V3, passed; ``mask-list-bad`` (1.0
       against 1.1) fails, as it must (run 17)
   * - 28
     - The short test would run nowhere in sign-off: the bench can't reach
       inside the design, and the top-level bench can't reach 0xFFFF in its
       time (about 90 million cycles).
     - Minor
     - The register file test is an own check of ``make signoff-1.2`` and of
       CI, and two mutants of the new logic that the top-level bench passes
       are run against it (*masirah_bpd Testbench and Register Tests*,
       section 2, and ``tb/mutants.rst``, section 4).
     - Run 17: ``regfile-1.2-mutant``, both mutants pass the bench and fail
       the test, passed; run 18 and CI run the test

5 Review of the release 2.0 plan
================================

The plan of release 2.0, the 1.2 GHz grade (*masirah_bpd Design
Specification*, section 13), was reviewed for what the faster clock breaks
and for what 1.0's flow left untimed, and the plan was corrected for each
finding. The findings are numbered on from section 4. Runs are named by
their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run, and outcome
   * - 29
     - The nominal insertion window was derived with a 5% derate. In 1.2 the
       derates moved the tree's ends from 303.4 and 323.8 ps nominal to
       281.5 and 347.0 ps, by 7.2%; a new tree at 296 to 332 ps nominal
       meets section 5's figures but gives 274.6 to 355.8 ps with the
       derates, outside 280 to 350 ps at both ends.
     - Serious
     - The grade's tree aims its nominal leaves at about 302 to 327 ps:
       root buffers up to a target of mean arrival, and no further, then
       turned to slower flavours in steps of a few ps (section 13.4). Every
       tree trial is judged by the clock-tree check with the derates.
     - Run 22: target 313 ps, 286.2 to 341.6 ps after the tree stage but
       276.7 to 340.8 ps on the routed layout, failed at the early end;
       run 23: target 319 ps, 283.8 to 348.0 ps with the derates, passed;
       run 24: the clock-tree check at sign-off, passed
   * - 30
     - The scan enable's change between shift and capture is timed in no
       mode: 1.0 to 1.2 hold ``scan_en`` at 0 in ``func`` and at 1 in
       ``shift``. Timed at half the period in ``func`` it would take 334 ps
       at 833 ps to reach every scan flop.
     - Serious
     - The grade holds ``scan_en`` at 0 in ``func`` with its reason and
       times it live in ``shift`` against its 2.0 ns budget, with
       ``test_mode`` at 1; a hold stage in ``shift`` repairs its paths at
       FF. The released constraints of 1.0 to 1.2 stay, and the README
       lists their untimed scan enable as open.
     - Run 21: 1.2's layout in the grade's ``shift`` misses hold from
       ``scan_en`` by 20.1 ps; run 23: worst setup +1,474.3 ps at SS and
       hold +18.2 ps at FF from ``scan_en``, 19,897 endpoints; run 24:
       ``slack`` and ``constrained`` of the grade in ``shift``, passed
   * - 31
     - An SLVT flop takes more hold slack than FF has: its clock-to-output
       delay at FF falls by 9 to 12 ps against +9.6 ps of hold slack at FF,
       so a path at +10 ps into a regfile data input fails once its start
       flop is swapped.
     - Minor
     - A cell is swapped to SLVT only where every path through it keeps at
       least its gain in hold slack at FF, and hold is repaired at FF after
       every trial. The grade swapped no cell by hand: its SLVT cells are
       synthesis's and the repairs', and both hold stages ran after them.
     - Runs 22 and 23: hold at FF repaired in both modes, +11.2 ps in the
       layout tool's extraction; run 24: hold at FF in ``slack``, passed
   * - 32
     - 52% starting utilization and a fixed outline can't both hold: each
       1% of extra cell area from synthesis at 833 ps adds 0.35 points, so a
       floorplan check at 52% would fail the grade on every landing.
     - Minor
     - The outline governs the grade. Its starting utilization is reported
       beside 1.0's, and the floorplan and scan check holds it to outline,
       keep-outs, pin sides, orientations, routing layers and chains.
       Synthesis at 833 ps gave 12,994.6 um2 of cells with scan flops,
       52.0% of the core with the macros, beside 1.0's 52.06%, so the
       check's bound on utilization holds too.
     - Run 24: the floorplan and scan check on the grade, passed;
       ``[frozen]`` outline, passed
   * - 33
     - More paths fail at 833 ps than the four named in the plan: every
       ``clk`` path with less than 166.7 ps of slack at 1.0 GHz, every
       half-period pin path with less than 83.5 ps, and the AXI slave keeps
       536 ps inside instead of 870 ps.
     - Minor
     - The first trial times 1.2's routed layout at 833 and 1,666 ps in both
       modes and lists every failing path by class before any lever is
       pulled (``make baseline-1200mhz``); the grade's placed, tree and
       final layouts are listed by the same classes.
     - Run 21: 734 failing endpoints in ten classes, worst -129.7 ps;
       runs 22 and 23: 8 at placement, none after the tree

6 Review of the release 1.3 plan
================================

The plan of release 1.3, power recovery (*masirah_bpd Design
Specification*, section 14), was reviewed for what breaks when the released
design moves to lower power while its function, cycles, pins and every
other target stay. The plan and the draft limits were corrected for each
finding. The findings are numbered on from section 5. Runs are named by
their record in ``runs/``, and run 40 is the sign-off of 1.3.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run, and outcome
   * - 34
     - The power goal's interval and mode were not locked. The draft limits
       held only ``power_mw`` at most 75.0 mW, and the run, interval and
       mode came from the project's own configuration. An interval running
       on to the idle interval's end adds 4,200 ns at about 26.9 mW, so
       1.2's unchanged layout averages (86.29 x 10,000 + 26.9 x 4,200) /
       14,200 = 68.7 mW and passes.
     - Serious
     - The limits of 1.3 lock mode ``func``, the run ``workload`` and the
       interval from ``full_load_start_ns`` to ``full_load_end_ns``, 1.2's
       own (section 14.2).
     - Run 40: ``power`` and ``goals`` of 1.3's sign-off, passed: 64.55 mW
       on the locked interval in mode ``func`` at TT, at most 75.0 mW
   * - 35
     - The goal could be met from the SRAM views alone. Of 1.2's 86.29 mW,
       29.38 mW are standard cells, 33.91 mW the views and 23.00 mW the
       fixed figures, so 63.29 mW can be reduced. A gate per macro clock pin
       brings the views' clock part from 32.6 to 18.9 mW and the total to
       72.6 mW with no standard cell changed, on views that charge an idle
       clock edge as much as an access.
     - Serious
     - The specification gives sign-off's three parts, and a second locked
       goal holds the standard cells (``power_mw - macro_power_mw``) to at
       most 25.0 mW, 15% under 1.2. The macro saving is reported apart, as
       an estimate (section 14.2).
     - Standard cells and macro views by the project's estimate: run 27
       (1.2) 29.701 and 33.912 mW; runs 30, 31, 33, 34, 36 and 37 21.877 to
       22.231 mW against 20.046 mW (runs 32 and 35 not measured). Sign-off:
       run 38 21.96 mW and 20.04 mW, ``goals`` passed; run 40 21.49 mW in
       the standard cells (at most 25.0) and 43.06 mW in the macros (views
       20.06 mW, fixed figures 23.00 mW), ``goals`` passed
   * - 36
     - A leaf clock gate costs more than the insertion window leaves. The
       derates moved 1.2's ends by 0.928 and 1.072, so the nominal leaves
       must lie within 301.8 to 326.6 ps, of which 1.2 uses 20.4 ps. An
       ``ICGx2`` driving 14 clock pins takes 29.7 to 33.5 ps at SS, so 512
       gates at the edge-store entries push those flops to 357 to 372 ps
       with the derates, with about 90 ps of skew.
     - Serious
     - One gate per entry index, 16 in all, near the root with a subtree
       each, and the 17 macro gates fed from ``clk`` at the same depth. A
       trial tree on 1.2's placement with the gates in is judged with the
       derates before any other lever, and the window on the routed tree
       (sections 14.4 to 14.6).
     - Run 28: trial tree, ``clk`` 286.1 to 345.8 ps with the derates on
       the estimate, passed; runs 30 to 32 and 34: missed by 6.8, 1.1, 0.6
       and 0.5 ps; runs 33 and 35 to 37: passed with 0.7 to 1.9 ps at the
       early end; run 39: 283.0 to 348.2 ps, passed; run 40: the clock-tree
       check at sign-off, ``clk`` 283.0 to 348.2 ps and ``axi_clk`` 299.5 to
       341.0 ps with the derates on the final layout, passed
   * - 37
     - The idle ratio tightens as full load falls. The new gates sit behind
       gates already closed in idle, so idle standard-cell power stays at
       about 2.59 mW, and the 15% limit fails below 17.3 mW of full-load
       standard-cell power.
     - Minor
     - The specification states the bound, and the ratio is checked after
       each attempt. 1.3's layouts measured 2.750 to 2.879 mW idle, which
       moves the bound to 18.3 to 19.2 mW (section 14.2).
     - Idle-power check: 12.6% to 13.0% in runs 30, 31, 33, 34, 36 and 37,
       passed (runs 32 and 35 not measured); run 40 2.699 mW against 21.731
       mW, 12.4%, passed
   * - 38
     - The new gates' test enable was misstated. The plan said
       ``test_mode`` opens them, but every released gate takes
       ``scan_en``, and the specification's section on clock gating said
       ``test_mode`` too. Gates on ``test_mode`` would stay open in capture
       and hide the clock from the hold repair of mode ``shift``.
     - Minor
     - The new gates take ``scan_en`` like the released ones, and the
       specification's sentence is corrected (section 7.5): ``scan_en``
       opens every gate, and ``test_mode`` opens none.
     - ``rtl_1_3/masirah_bpd.sv`` ties every gate's test enable, the units'
       and the 33 new ones, to ``scan_en``. Run 40: scan shift check
       through every chain, passed, 19,890 flops in eight chains
   * - 39
     - Enables that only save power make mutants that no test can catch.
       1.2 scores 28 of 30 and 16 of 20 against bars of 26 and 14, and two
       of its survivors are enables of this kind.
     - Minor
     - Each gate is driven by the registered signal that also drives the
       function, and the mutant check runs on the first 1.3 RTL. A survivor
       gets a better test outside the locked files, the gate test of
       ``tests/mutants_1_3`` (section 14.7).
     - Run 29: 27 of 30 and 14 of 20, passed, with mutant 9 (a write
       gate's SE at 1) surviving the bench; ``mutants-1.3-bad``: the gate
       test fails on six mutants of the gating, of which the bench fails
       only one, passed
   * - 40
     - The bench can't give each macro port's duty. It is locked and
       reaches the design only through its ports.
     - Minor
     - The duty is counted from the workload's activity on the netlist, per
       macro port (section 14.3).
     - Run 27: 1,272 posterior reads, 1,008 posterior writes, 600 message
       reads, 720 message writes and 768 weight reads a window, and 1,421
       edges at every macro clock pin of 1.2

7 Faults of the schedule and of the resets
==========================================

Three faults were found in every released design: in the shared controller,
in the shared reset synchronizer, and in the AXI slave of releases 1.0, 1.1
and 1.2, which 1.3 and 2.0 use. The findings are numbered on from section 6.
Runs 44 to 51 are named by their record in ``runs/``. The release history
(section 10) gives which releases carry which fault.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run, and outcome
   * - 41
     - Legal graph tables take a window over 1,600 cycles. A read stalls
       until the write of its word, which lands 13 cycles after the last
       read of its slice, and reads follow table order. Tables whose layers
       first read what the layer before wrote last take up to 1,946 cycles.
     - Major
     - The layer schedule of finding 47, in every release's RTL. Earlier
       layouts keep the fault (release history, section 10).
     - Run 44: up to 1,946 cycles on the earlier schedule. Run 54: the
       latency tables pass on the new schedule, the longest at 1,600 cycles
   * - 42
     - In test mode a ``rst_n`` pulse that spans a ``clk`` edge and no
       ``axi_clk`` edge cleared the acknowledge toggle and left the request
       toggle set. The last access was carried out again after the reset,
       and an access in flight was answered OKAY.
     - Major
     - Under ``rst_n`` the ``clk`` domain closes an open access, copying
       the request into the acknowledge, and replies SLVERR with zero data.
       An access accepted at an edge that samples ``rst_n`` low is answered
       on the AXI side and not toggled (section 7.2).
     - Run 45: the test-mode pulses of ``+test=core_reset`` fail on commit
       98bea22 (a replayed write of STATE_FACTOR, a cut write answered
       OKAY) and pass on the mend in every release's description
   * - 43
     - The synchronizers cleared both stages asynchronously, so each
       synchronized reset fell at any time into flops of the other clock
       and into synchronous resets of its own. A write could go unanswered
       or be answered twice, a memory access could hang the port or land at
       a wrong address, and a register could take part of a write. The
       constraints timed both pins as synchronous inputs, so no report saw
       the race.
     - Major
     - Both stages sample the pin, so each synchronized reset changes only
       at an edge of its own clock. The ``clk`` domain reads the AXI reset
       through ``channel_live``, a register of the AXI domain. The reset
       pins lose their hold check, and the crossing entry states how each
       reset reaches the other domain (sections 7.3 and 9.1).
     - No zero-delay simulation shows the race. Runs 50 and 51: sign-off's
       crossings, sdc, constrained and exceptions checks pass on 1.3.1 and
       2.0.1, with the bypass kept (finding 45)
   * - 44
     - The new layouts of 1.3 and 2.0 left ``clk``'s leaves 0.3 to 2.2 ps
       under 280 ps with the derates in one or two gated branches, or 0.7
       ps over 350 ps, although their trees met the estimate.
     - Minor
     - A stage after the limits stage turns each driver of such leaves to
       the next slower flavour of its cell, where its leaves then fit with
       1.5 ps of margin and setup and hold keep their floors (section 15.3).
       The tree targets move to 317 ps (1.3.1) and 316 ps (2.0.1).
     - Run 46: 1.3.1 281.3 to 349.1 ps after 41 turns with a target of
       317 ps, 2.0.1 282.4 to 341.9 ps with no turn. Run 49, the layouts
       signed off: 1.3.1 281.7 to 345.8 ps with no turn, 2.0.1 281.2 to
       344.9 ps after 88 turns
   * - 45
     - Synthesis merged the test bypass of the reset synchronizers into the
       logic that reads the synchronized reset, an OA222 gate with the
       multiplexer's consensus terms among it. With ``test_mode`` at 0 the
       function no longer depends on the pin, but that gate's output still
       does, so sign-off's crossings check found ``rst_n`` at 1,297
       registers and clock-gate enables of 1.3.1 and failed both new
       layouts.
     - Major
     - The bypass passes the pin through one gate, ``test_mode`` AND the
       pin, on a kept net, so that in the netlist each pin drives only its
       synchronizer's first stage and that gate, which ``test_mode`` at 0
       holds at 0 (section 7.3). Same function.
     - Runs 47 and 48: crossings fails. Run 49: the synthesized netlists
       hold the gate. Runs 50 and 51: crossings passes on 1.3.1 and 2.0.1

8 Review of the schedule change and the AXI reset
=================================================

The layer schedule of the *masirah_bpd Design Specification*, sections 4 and
5, replaces the schedule of finding 41. It was reviewed as a plan before it
was built, by working tables and cycle traces through it with the cycle
model, and findings 48 to 57 are that review's. Finding 46 is a fault of the
AXI slave of every release, and finding 47 is the architecture change.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run, and outcome
   * - 46
     - The slave raised AWREADY and WREADY, then ``axi_rst_n`` fell, and the
       master, reset by the same pin, dropped its valids with other address
       and data on the bus. The slave took the next edge as a handshake and
       wrote STATE_FACTOR with what the master drove in reset. A response
       pending when the pin fell was still offered at the master's first
       edge out of a reset of two ``axi_clk`` periods.
     - Major
     - A transfer needs its valids at the ready edge. ``axi_rst_n`` must be
       held low for four periods of ``axi_clk``, which covers the
       synchronizer, an edge of sampling uncertainty and the edge that
       clears the response (interface specification, section 6).
     - Run 53: the new checks of ``+test=axi_reset`` fail on commit
       ad5c6f1 and pass on the mend in every release's description
   * - 47
     - Finding 41: legal tables took up to 1,946 cycles, and reordering the
       reads alone left 1,775.
     - Major
     - The state of each word is formed from the layer's last write of it,
       so the post passes' 528 reads go. Reads within a slice serve the
       next layer first, column blocks that no layer names take their
       state from virtual pulses with P from the prior RAM, and the
       iterations follow each other (sections 4.1, 4.5 and 5). Same results
       bit for bit.
     - Run 54: every bench run matches the model, and the latency tables,
       now in the normal runs, stay within 1,600 cycles
   * - 48
     - The first model of the plan left out the cost of column blocks that
       no layer names: each needs an S read, a P read and a free write
       slot in every iteration. A table naming 8 blocks took 1,605 to
       1,686 cycles once these were charged.
     - Major
     - P of such a block is its prior, which never changes in a window, so
       it comes from the prior RAM, whose port a virtual pulse leaves free,
       and only S is read.
     - Run 54: tables naming 7 or 8 blocks within 1,600 cycles
   * - 49
     - Holding every final pulse until the recheck of the iteration before
       settles stalled the outputs, and through the degree rule the reads:
       1,623 cycles on a table with a block named only in layer 0.
     - Major
     - A final pulse before the settle forms no state; its word gets a
       virtual pulse after the settle, which reads S and P.
     - Run 54
   * - 50
     - A state write issued up to 15 cycles before the settle landed after
       it, so an early stop after iteration ``n`` could find a state of
       iteration ``n + 1``.
     - Major
     - No state pulse of iteration ``n + 1`` is made before the settle of
       iteration ``n``, and after an early stop no pulse forms a state.
     - Run 54: ``early_stop`` and the early-stop windows of the case runs
       match the model's state words
   * - 51
     - With gaps in a slice's outputs, reads of the next slice overran the
       edge store, and its last read overwrote the lanes' fold result while
       the previous slice still pulsed.
     - Major
     - A read waits while the edge store is full, the last read of a slice
       waits for the previous slice's last pulse, and the lanes' min1 count
       steps on outputs, not cycles (sections 4.3 to 4.5).
     - Run 54: the degree-16 run matches the model
   * - 52
     - The model restarted the output sequencer and the bookings at each
       iteration, which iterations back to back don't.
     - Minor
     - The model carries them over and matches the RTL.
     - Run 54
   * - 53
     - Registered readiness missed a word set by the read decided in the
       cycle before, so a read could come before the write of its word.
     - Major
     - Each entry's scoreboard bits are registered from the scoreboard's
       next value, and the word of the read being decided is excluded.
     - Run 54
   * - 54
     - Each pulse's iteration, factor ``b`` and whether it writes came from
       a pass that no longer exists.
     - Major
     - Every pulse carries its iteration and kind to the post-stage.
     - Run 54
   * - 55
     - A table that names a block twice in one slice hung the reads, and a
       layer of more than 16 entries overran the read list.
     - Minor
     - A block already read in the slice is not waited for. Reads of a
       slice from the 17th on are kept as a set of entries beside the read
       list and pulse after the first 16 (section 4.3), so such tables give
       an undefined result but finish (interface specification, section
       4.4). The list of the first build wrapped, so the first reads of a
       longer slice never pulsed and the decoder hung.
     - Run 55: windows on tables whose first layer has 17 to 40 circulants
       finish; on the first build those of 18 and more hung
   * - 56
     - The last layer has no next layer, and the plan's 576 post reads were
       528.
     - Minor
     - Wording.
     - None
   * - 57
     - The decision store and its readers add selects that the plan did not
       count, and new paths at 833 ps: list to output entry, store to
       flips, write register to the decision count, settle to state write.
     - Minor
     - The output entry is taken from its list a cycle ahead, mask e-words
       are selected a cycle ahead, the e-words have a register of their
       own, and the recheck's entry is selected after a registered pop.
     - Runs 57 and 58: timing at sign-off
   * - 58
     - Release 1.0's flow, run on the RTL with the layer schedule, kept the
       fence of the control strip round the controller. Detailed routing
       left 29 violations, the route stage saved the layout all the same,
       and the limits stage's extraction refused it (32 faults of the
       layout), so ``make signoff`` stopped.
     - Major
     - 1.0's flow places the controller without a fence, as those of 1.3
       and 2.0 do; the route stage of every flow stops on any violation
       left; a hold stage of mode shift mends the reset pins' hold, which
       missed by 10 ps once the layout was routed.
     - Run 59: route closed with no violation, ``make signoff`` gave
       ``SIGNOFF PASS``; the route check stopped on a route cut to one
       iteration (4,434 violations)
