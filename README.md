# masirah_bpd

masirah_bpd is a weighted layered min-sum belief-propagation decoder for the
syndrome windows of one logical-qubit patch, hardened as one ASAP7 macro
whose core clock `clk` runs at 1.0 GHz. It holds 32 lanes and ten SRAM macros
(seven `fakeregfile_128x64`, three `fakeram_256x128`), and the qubit
controller abuts eight instances in one row: syndrome and correction streams
pass from the west edge to the east edge of every instance, and AXI4-Lite,
clocks, resets and scan use the south edge. A window arrives every 2,000
cycles and is decoded in at most 1,600.

Three releases are signed off: release 1.0 (commit 4a6816a, run 09),
release 1.1 (commit 339bf10, runs 13 and 14), a functional ECO on 1.0's
routed layout that adds the register FAILURES, and release 1.2 (commit
ac077b0, runs 18 and 19), a metal-only fix on 1.1's layout from its
spare cells that makes FAILURES saturate and clear when read. All three
build from committed files.

![Final layout of release 1.2](runs/release_1_2_layout.png)

*Final layout of release 1.2 (run 18), without filler cells. Registers are
coloured by unit: lanes blue, rotators orange, post-stage magenta,
controller red, syndrome buffer teal, AXI slave yellow, stream edge registers
green and SRAM read registers brown. Gates that synthesis left without a
unit name are grey, and the SRAM macros dark green along the north edge and
the sides. The cells of release 1.1's ECO and its sixteen registers are
cyan, the fourteen spare-cell clusters white, and the six spares that 1.2
uses red, in cluster `datapath_2` just above the control strip. The
pictures of release 1.0 (run 09) and 1.1 (run 13) are
[runs/final_layout.png](runs/final_layout.png) and
[runs/release_1_1_layout.png](runs/release_1_1_layout.png).*

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | *masirah_bpd Design Specification*: arithmetic, units, memories, schedule, clocks, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | *masirah_bpd Interface Specification*: ports, beats, AXI map, behaviour at the ports |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, each with its test or run |
| [doc/integration.rst](doc/integration.rst) | Notes for the row: outline, pins, clocks, hold across an abutment, resets, power, IR drop, scan, views |
| [runs/](runs/README.rst) | Run table and a record of each run that decided something |
| [views/](views/README.rst) | Committed hand-off views: LEF, Liberty at SS, TT and FF, SDC of both modes, pin table |
| [tb/mutants.rst](tb/mutants.rst) | Mutants that survive the testbench, with their reasons |
| [tools/README.rst](tools/README.rst) | Tools, versions and which tool runs each step |

## Targets and results

The figures of release 1.0 are from run 09, `make signoff` on a clean
checkout of commit 1844754 (record `runs/09_signoff.rst`), those of release
1.1 from run 13, `make signoff-1.1` (record `runs/13_signoff_1_1.rst`), and
those of release 1.2 from run 18, `make signoff-1.2` (record
`runs/18_signoff_1_2.rst`), unless the table names another run. Where a
column says "as 1.0" or "as 1.1", that release's run gave the same result. SS is 0.63 V and 100 C, with 5% OCV. Paths into and out of the SRAM
macros, and the power and IR drop, rest on the kit's typical-only SRAM views
and are estimates.

| Target (specification) | Release 1.0 | Release 1.1 | Release 1.2 | Run |
|---|---|---|---|---|
| `clk` 1.0 GHz, setup at SS, 30 ps uncertainty | +48.9 ps worst slack at SS (TNS 0); +286.9 ps at TT, +341.5 ps at FF | +48.7 ps at SS; +287.1 ps at TT, +341.1 ps at FF | +48.7 ps at SS; +286.8 ps at TT, +341.2 ps at FF | 09, 13, 18 |
| Hold at SS and FF, 8 ps uncertainty | +29.9 ps at SS, +18.6 ps at TT, +9.6 ps at FF (TNS 0) | +29.9, +18.6, +9.6 ps | +29.9, +18.6, +9.6 ps | 09, 13, 18 |
| `axi_clk` 500 MHz, synchronous to `clk` | timed with `clk` in mode `func`, met | as 1.0 | as 1.0 | 09, 13, 18 |
| Scan shift at 200 MHz (mode `shift`) | setup +2,191.4 ps at SS, hold +9.6 ps at FF | setup +2,160.9 ps at SS, hold +9.6 ps at FF | setup +2,160.7 ps at SS, hold +9.6 ps at FF | 09, 13, 18 |
| Port budgets: streams 350 ps, AXI 1.1 ns | constraints accepted by sign-off (`sdc`), port skew 10.6 ps | port skew 10.7 ps | port skew 10.7 ps | 09, 13, 18 |
| Insertion 280 to 350 ps, skew at most 80 ps at SS with 5% OCV | `clk` leaves 281.4 to 346.7 ps with the derates, skew 65.3 ps (nominal 303.3 to 323.5 ps); `axi_clk` 290.9 to 330.6 ps (nominal 309.4 to 311.6 ps); extracted | `clk` 281.5 to 346.9 ps with the derates, skew 65.4 ps (nominal 303.4 to 323.7 ps); `axi_clk` 291.0 to 330.6 ps | `clk` 281.5 to 347.0 ps with the derates, skew 65.4 ps (nominal 303.4 to 323.8 ps); `axi_clk` 291.1 to 330.7 ps; no clock net changed | 09, 13, 18, own check |
| Outline 1.4 times as tall as wide, 52% starting utilization | core 162.324 x 227.070 um (1.399), die 166.644 x 231.390 um (38,560 um2, goal 38,500 to 38,600); 52% by derivation, 54.6% final | the same outline ([frozen]); 54.8% before fill | the same outline and placement ([frozen]); 54.8% | 01, 09, 13, 18 |
| Signals on M1 to M7, supplies on M8 and M9 | sign-off `routing` and `grid` pass | as 1.0 | as 1.0; the fix changes M1 to M4 and V1 to V3 alone (mask list) | 09, 13, 18 |
| Static IR drop at most 2% per rail | 0.72% on VDD, 0.94% on VSS (estimate) | 0.94% on the worst rail (estimate) | 0.74% on VDD, 0.94% on VSS (estimate) | 09, 13, 18 |
| SLVT at most 25% of cells | 2.72% of 86,127 cells | 2.70% of 86,551 cells | as 1.1 | 09, 13, 18, own check |
| Idle standard-cell power at most 15% of full load | 2.593 mW against 29.698 mW, 8.7% | 2.594 mW against 29.700 mW, 8.7% | 2.594 mW against 29.701 mW, 8.7% | 09, 13, 18, own check |
| West and east stream pins matched | 122 pairs at the same offsets and layers; the pin table equals the LEF and the GDS pins | as 1.0 | as 1.0; LEF and pin table equal 1.1's | 09, 13, 18, own check |
| Liberty models within 5 ps of flat timing of two abutted instances | worst setup 0.86, 0.79 and 0.96 ps, hold 0.62, 0.58 and 0.61 ps at SS, TT and FF over 732 paths; the hand-off netlist, SPEF and SDC timed alone lie within 0.09 ps of sign-off | worst setup 0.87, 0.80 and 0.97 ps, hold 0.62, 0.59 and 0.62 ps; hand-off SDC within 0.10 ps | worst setup 0.87, 0.80 and 0.96 ps, hold 0.61, 0.58 and 0.62 ps; hand-off SDC within 0.10 ps | 09, 13, 18, own check |
| Window decoded in at most 1,600 cycles | 1,373 cycles (workload bench run) | as 1.0 | as 1.0 | 09, 13, 18 |
| Cells (49,000 estimated; planned at 76,656 from the first synthesis) | 76,518 after synthesis, 86,127 placed with scan, tree and repair buffers; sign-off's size check passes (at most 147,000) | 76,173 after synthesis of the 1.1 RTL, 86,551 placed with 266 spare and tie cells | 76,067 after synthesis of the 1.2 RTL, 86,551 placed, no cell added; 6 spares in use | 01, 09, 13, 18 |
| DRC and LVS | 0 DRC violations beyond the stock markers, LVS passed, router 0 violations | as 1.0 | as 1.0 | 09, 13, 18 |
| Power at full load (no target) | 86.29 mW at TT, 56.91 mW of it in the SRAM macros (estimate) | 86.29 mW at TT (estimate) | 86.29 mW at TT (estimate) | 09, 13, 18 |
| Coverage at least 90% of lines and branches | 100% of lines, 99.38% of branches | as 1.0 | as 1.0 | 09, 13, 18 |
| Mutants: 26 of 30, 14 of 20 in control logic | 28 of 30, 16 of 20 in control logic; six survivors listed with reasons in `tb/mutants.rst` | 28 of 30, 16 of 20; the same six survivors | 28 of 30, 16 of 20; the same six surviving mutations, numbered 11, 20, 90, 101, 103 and 108 in this draw; two mutants of the new logic pass the bench and fail the register file test (run 17) | 09, 13, 17, 18 |

## Release 1.0

Release 1.0 is commit 4a6816a. Its RTL, testbench, constraints, flow,
settings and committed views are those of commit 1844754; the commits
between them add the recorded figures (`runs/signoff.csv`), the layout
picture, the run records and the documents.

- **Sign-off.** `make signoff` on a clean checkout of commit 1844754 gave
  `SIGNOFF PASS` in both modes, and every own check passed (run 09,
  `runs/09_signoff.rst`). Every figure of this README comes from that run
  unless the table names another.
- **Release run.** `signoff run signoff/masirah_bpd.toml --release`
  (`make release`) on the layout of run 09 gave `SIGNOFF PASS` with 30
  checks passed and nothing open (run 10, `runs/10_release.rst`). The
  released layout is the final database of run 09.
- **Hand-off.** GDS, LEF, Liberty at SS, TT and FF, the routed netlist with
  and without supply pins, SPEF, the SDC of `func` and `shift` and the pin
  table, described in [views/README.rst](views/README.rst) and in the
  integration notes.
- **Rebuilding.** `make signoff` rebuilds the layout, the views, the whole
  sign-off run and the own checks from a clean checkout (about 110 minutes
  on 15 cores), `make release` then runs the release bars, and
  `make handoff handoff-models` builds the views alone from a built layout.
- **Closed and open.** Every target is met; what stays open is listed in
  the next section.

## Release 1.1

Release 1.1 is commit 339bf10: release 1.0 with the register FAILURES at
0x0028, a count of the windows whose correction beat did not converge, and
ID 0x4250_4402 (*masirah_bpd Interface Specification*, sections 4.2 and
4.3). Ports, pins, streams, budgets, the other registers and the decoding
are 1.0's. Runs 13 and 14 signed off the layout that the flow of commit
9a5e2cf builds; commit cd455e7 adds its views, figures and picture. After
that, the chain splice moved unchanged into a script of its own (commit
339bf10), and `make eco-1.1` then rebuilt a final DEF, GDS and chain list
byte for byte those of runs 13 and 14; the other commits after cd455e7 add
run records and documents only.

- **What changed.** The 1.1 RTL is `rtl_1_1/bpd_axi_slave.sv` beside the
  frozen `rtl/` (`design_1_1.json`); the reference model and the bench take
  the change under the define `BPD_RELEASE_1_1`. The layout is a
  functional ECO on 1.0's final database (`flow/eco_1_1`, `make eco-1.1`):
  141 gates, 16 scan registers and their own clock leaf, written by hand as
  a change list and proved by sign-off's `equiv` and `rtl`; 266 spare cells
  in 14 clusters for later metal-only fixes; 1,849 of 1.0's fillers taken
  out where new cells went; no cell of 1.0 moved, resized or removed. The
  design specification's section 11 gives the choices and the trials that
  were dropped.
- **Sign-off.** `make signoff-1.1` (run 13, `runs/13_signoff_1_1.rst`) gave
  `SIGNOFF PASS` with 30 checks passed, `[frozen]` keeping ports, pins, pin
  order, outline, placement and clock tree against 1.0's final DEF with the
  named exceptions, and every own check passed on 1.1.
- **Release run.** `make release-1.1` (`signoff run
  signoff/masirah_bpd_1_1.toml --release`) on the layout of run 13 gave
  `SIGNOFF PASS` with 31 checks passed and nothing open, the lock and the
  19 recorded figures compared (run 14, `runs/14_release_1_1.rst`). The
  released layout of 1.1 is the final database of run 13.
- **Testbench.** The bench fails, as it must, on a copy of the 1.1 module
  that counts the converged windows (`make bench-1.1-bad`, run 12).
- **Views.** `views/release_1_1/` beside 1.0's `views/`, built by
  `make handoff-1.1 handoff-models-1.1` and copied by `make views-1.1`.

## Release 1.2

Release 1.2 is commit ac077b0: release 1.1 with FAILURES held at 0xFFFF
and cleared by a read, a failing beat counted in the cycle of the read being
the first of the new count, and ID 0x4250_4403 (*masirah_bpd Interface
Specification*, sections 4.2 and 4.3). It is a metal-only fix: only M1 to M4
and the vias V1 to V3 differ from 1.1, so a wafer lot held before metal can
take it.

- **What changed.** The 1.2 RTL is `rtl_1_2/bpd_axi_slave.sv`
  (`design_1_2.json`, bench define `BPD_RELEASE_1_2`). The layout stage
  (`flow/eco_1_2`, `make eco-1.2`) reads 1.1's final database and applies a
  hand-written change list (`flow/eco_1_2/change_list.txt`): six spare cells
  of cluster `datapath_2` take new inputs and outputs, and 18 pins of 1.1's
  cells move to new nets. No cell is added, removed, moved or resized, and
  every net outside the change keeps its wires. The design specification's
  section 12 gives the list, how it was chosen and the routing method.
- **Masks.** `make mask-list-1.2` compares 1.1's and 1.2's GDS layer by
  layer: M1, V1, M2, V2, M3, V3 and M4 differ (1,285 shapes), and the
  comparison fails on any other layer; on 1.0 against 1.1 it fails, as it
  must (run 17).
- **Register file test.** A short test of the AXI slave alone drives over 65,536
  failing beats and windows, reads FAILURES in the cycle of a counted beat
  and checks both counters every cycle; it passes on 1.1 and 1.2 and fails
  on the 1.1 module with the 1.2 expectation (run 17). It runs in CI and in
  `make signoff-1.2`.
- **Sign-off.** `make signoff-1.2` (run 18, `runs/18_signoff_1_2.rst`) gave
  `SIGNOFF PASS` with 30 checks passed, `[frozen]` keeping ports, pins, pin
  order, outline, placement, base layers, clock tree and the wires of V4
  and M5 to M9 against 1.1's final DEF with no exception (cells added,
  removed, resized and moved 0, 17 nets rerouted), `equiv` and `rtl`
  proving the 1.2 RTL, and every own check passed on 1.2. Setup is +48.7 ps
  and hold +9.6 ps at SS and FF, as in 1.1, and no clock net changed.
- **Release run.** `make release-1.2` (`signoff run
  signoff/masirah_bpd_1_2.toml --release`) on the layout of run 18 gave
  `SIGNOFF PASS` with 31 checks passed and nothing open, the lock and the
  19 recorded figures compared (run 19, `runs/19_release_1_2.rst`). The
  released layout of 1.2 is the final database of run 18; commit ac077b0
  holds its design, flow, views, configuration and recorded figures, and the
  commits after it add records and documents only.
- **Views.** `views/release_1_2/`, built by `make handoff-1.2
  handoff-models-1.2` and copied by `make views-1.2`; the LEF and the pin
  table equal 1.1's.

Rebuilding the releases from a clean checkout:

- **Release 1.0:** `make signoff` rebuilds and signs off 1.0 in `build/flow`,
  `build/handoff` and `build/checks`; `make release` runs its release bars.
  None of 1.1's files is an input of 1.0's stages, so 1.0's stages do not
  rerun for 1.1. A clean checkout rebuilt 1.0 with a final DEF, GDS and
  netlist byte for byte those of run 09 (run 11), and the whole sign-off of
  1.0 ran again after 1.1's bench and model changes, on that layout rebuilt
  in the project folder (run 15, `SIGNOFF PASS`, 29 passed, recorded
  figures unchanged).
- **Release 1.1:** `make signoff-1.1` builds 1.0's final database if it is
  missing, runs the ECO stages into `build/release_1_1`, builds 1.1's views
  and picture, runs the whole sign-off of 1.1 and its own checks;
  `make release-1.1` runs its release bars.
- **Release 1.2:** `make signoff-1.2` builds 1.1's final database if it is
  missing, runs the metal-only stages into `build/release_1_2`, builds 1.2's
  views and picture, runs the whole sign-off of 1.2, its own checks, the
  timing of the stage, the mask list and the register file test;
  `make release-1.2` runs its release bars.
- **Both earlier releases again:** a clean checkout of commit 34081b6 rebuilt
  and signed off 1.0 (`make signoff`) and 1.1 (`make signoff-1.1`) with
  final DEFs byte for byte those of runs 09 and 13 (run 16). No input of
  1.0's or 1.1's stages changed after that commit (`rtl/`, `rtl_1_1/`,
  `flow/eco.tcl`, `flow/setup.tcl`, `flow/settings/`, `flow/eco_1_1/`).
  With release 1.2 in place, `make -j4 eco-1.2` on commit de82eca
  rebuilt both from an empty build folder with the same final DEFs
  (run 18), and on commit daaf32b both whole sign-offs passed again with
  signoff 1.6d, recorded figures and views unchanged (run 20).

## Closed and open

**Signed off.** Release 1.0: `make signoff` on a clean checkout of commit
1844754 (run 09) gave `SIGNOFF PASS` in both modes, `func` and `shift`, and
every own check passed on the same layout, the insertion window with the 5%
derates included; its release run (run 10) gave `SIGNOFF PASS` with
nothing open. Release 1.1: `make signoff-1.1` on commit 9a5e2cf (run 13)
gave `SIGNOFF PASS` and every own check passed on 1.1; its release run
(run 14) gave `SIGNOFF PASS` with nothing open. Release 1.0's whole sign-off
ran again beside it and passed (run 15). Release 1.2: `make signoff-1.2`
(run 18) gave `SIGNOFF PASS` and every own check passed on 1.2; its
release run (run 19) gave `SIGNOFF PASS` with nothing open. A clean checkout of commit 34081b6
rebuilt releases 1.0 and 1.1 with their final layouts unchanged, and both
whole sign-offs passed again (run 16); with release 1.2 in place they
passed once more, layouts and figures unchanged (run 20).

Closed for release 1.2 (run 18 unless named):

- The change in both specifications, the reference model, the RTL and the
  bench, which fails on the 1.1 module (run 17).
- The register file test: FAILURES held at 0xFFFF over 200 failing beats,
  100 reads in the cycle of a counted beat, WINDOWS wrapped three times,
  both counters checked every cycle; it fails on the 1.1 module with the
  1.2 expectation, and catches two mutants of the new logic that the bench
  passes (run 17). It closes 1.1's open item that the count's upper bits
  and wrap were never reached: on the 1.1 module FAILURES wraps twice.
- The metal-only stage from 1.1's final database by make, with 1.0's and
  1.1's inputs byte-identical (run 16).
- `[frozen]` with base layers and the wires of V4 and M5 to M9: no change,
  no exception; 0 cells added, removed, resized or moved, 17 nets rerouted;
  0 of 606 clock nets changed.
- The mask list: M1, V1, M2, V2, M3, V3 and M4 alone (1,285 shapes); it
  fails on 1.0 against 1.1 (run 17).
- Every own check on 1.2, the clock window with the derates (`clk` 281.5 to
  347.0 ps), the register file test and the mask list among them.

Closed for release 1.1 (run 13 unless named):

- The change in both specifications, the reference model, the RTL and the
  bench; the bench checks FAILURES in every run that queues beats, with
  five unconverged windows in `+test=random`, and the SLVERR boundary at
  0x002C, and fails on the bad copy (run 12).
- The ECO from 1.0's final database by make, in 1.0's order of repairs,
  with 1.0's inputs byte-identical (run 11).
- `[frozen]`: 424 cells added, 0 removed, resized or moved, 430 nets
  rerouted; 1,849 fillers taken out, which the check does not count.
- The clock window at SS with the derates: `clk` 281.5 to 346.9 ps against
  281.4 to 346.7 ps in 1.0; 12 of 606 clock nets changed wiring, judged by
  the window check.
- Every own check on 1.1: the clock window, the scan shift through the new
  chain lengths, the floorplan and scan targets before fill, the four-state
  reset simulation, the SLVT share, idle power, the pin table, the models
  and the hand-off SDC.

Closed for release 1.0:

- The full-size RTL passes its eleven testbench runs against the reference
  model in Verilator and in the four-state simulator, on the RTL and on the
  synthesized and final netlists.
- Timing in both modes at SS, TT and FF with extracted parasitics, port
  budgets, clock trees, electrical limits, equivalence, crossings, DRC, LVS,
  IR drop and power, as sign-off judges them.
- Clock insertion within 280 to 350 ps at SS with the derates, for both
  clocks and the SRAM clock pins (run 08 found the miss of run 07 and its
  fix).
- Global routing ends with no overflow, and detailed routing starts from it
  (run 08 traced the 3 tracks that the run table had given to an earlier
  round).
- The project's own checks: scan shift through all eight chains, the
  four-state reset simulation, the clock-tree window, utilization and
  floorplan, the SLVT share, idle power, the pin table against the LEF and
  the GDS, the Liberty models against flat timing of two abutted instances,
  and the hand-off SDC timed alone against sign-off.
- The hand-off views: `make handoff handoff-models` builds GDS, LEF, the
  three Liberty models, the netlists with and without supply pins, SPEF, the
  SDC of both modes and the pin table. LEF, Liberty, SDC and the pin table
  are committed in `views/` and held to the rebuilt ones.

Open, and listed:

- The insertion window leaves 1.4 ps at its early end and 3.3 ps at its late
  end in 1.0 (run 09), 1.5 and 3.1 ps in 1.1 (run 13), and 1.5 and 3.0 ps
  in 1.2 (run 18). The data path's branch arrives about 8 ps earlier after
  routing than the tree builder estimates, and the controller's registers
  at the west end of the control strip, the most crowded corner of the core,
  arrive last.
- Six mutants survive the testbench (11, 20, 90, 100, 102 and 107), each
  listed with its reason in `tb/mutants.rst`. Mutant 11 changes only power,
  which no port shows, and sign-off admits no probe inside the design. The
  proofs of 100 and 107 by the equivalence tool ended without an answer, and
  the others were not proved.
- Power, IR drop and the paths at the SRAM macros rest on the kit's
  typical-only fakeram views, so they are estimates.
- The hand-off SDC check reads copies of the kit's flip-flop Liberty without
  one clock-gate condition, which OpenSTA needs in mode `shift`
  (`views/README.rst`).
- The top-level bench still keeps FAILURES below 8 and never reads it in
  the cycle of a counted beat; the register file test covers both, but it
  reads the slave's registers by name, so sign-off's mutant check does not
  count its catches (`tb/mutants.rst`, section 4).
- The bench's runs take 40 s together, at the edge of sign-off's aim of
  40 s.
- In release 1.2 the router placed new M2 to M4 wire closer to clock wires
  than the clock nets' non-default spacing at 13 places (the clock wires
  stay as they are; the kit's spacing rules hold, and the window check on
  extracted wires moved by 0.1 ps).
- The change's own path in 1.2 (bit 0 of FAILURES to bit 6 through the
  saturation term) has 37.3 ps in the layout tool's extraction at SS, the
  least of any path there; sign-off's worst path is elsewhere at +48.7 ps.
- Cluster `datapath_2` has no NAND3, AND2, OR2 or AO22 left; a later fix of
  the register file takes them from `control_m`, 20 um further away.

## RTL freeze

The RTL of release 1.0 is frozen at commit 0c3e220, the last commit that
changed `rtl/`, and `rtl/` is byte-identical since. Later changes to the
RTL need a reason from a report, a review finding, a failing test or a
change of the specifications. Release 1.1's one changed module,
`rtl_1_1/bpd_axi_slave.sv` (commit 422697b), has the last: the interface
specification gained FAILURES and the new ID. Release 1.2's,
`rtl_1_2/bpd_axi_slave.sv` (commit 12ede54), has the same: FAILURES
saturates and clears when read, and ID reads 0x4250_4403.

## Tools

The project needs these installed tools:

- `signoff` (1.6d), the project's sign-off: only its `SIGNOFF PASS` verdict
  signs a design off. Its configurations are `signoff/masirah_bpd.toml`
  (release 1.0), `signoff/masirah_bpd_1_1.toml` (release 1.1) and
  `signoff/masirah_bpd_1_2.toml` (release 1.2), which all include the
  specification's locked limits `signoff/masirah_bpd.limits.toml`.
  Items that still fail would be listed in `signoff/pending`, which is now
  absent because nothing is pending.
- the synthesis, layout, simulation and equivalence tools named, with their
  versions and the steps they run, in [tools/README.rst](tools/README.rst);
- Verilator, OpenROAD and OpenSTA (layout pictures, hand-off SPEF and SDC,
  the hand-off SDC check), KLayout's Python module (GDS merge, pin check),
  make, Tcl and Python 3 with NumPy.

## Test command

```
make ci
```

`make ci` checks the committed test cases against their generator, runs the
reference model's self-check, runs `signoff run signoff/masirah_bpd.toml
--only lock,design,bench,coverage,mutants` and the same for releases 1.1
and 1.2 (`signoff/masirah_bpd_1_1.toml`, `signoff/masirah_bpd_1_2.toml`),
runs the register file test on the 1.1 and 1.2 modules and on the bad
input that must fail, takes the flow through placement
and fails on an unconstrained endpoint, an unmatched constraint, an illegal
macro or an unconnected supply (seen to fail on a bad input), holds the placed
design to the floorplan and scan targets (seen to fail on a bad input),
proves the placed netlist equal to the RTL, and runs `signoff run --early` on
the placed DEF. The sign-off run of the RTL and the bench goes on beside the
flow, and each part prints its output in one piece when it ends, with the
time since the start. A failure of any part fails `make ci`, after the other
parts have finished. `.ci/run` installs what it needs and runs it. A clean clone of commit
81b88fb passed `.ci/run` with an empty HOME in 8 min 42 s on an otherwise
idle machine (14:38 to 14:47 on 2026-12-22); its longest parts were the RTL
and bench sign-off runs of the three releases (8 min 16 s, 8 min 42 s and
8 min 40 s for 1.0, 1.1 and 1.2).

`make signoff` rebuilds every result of release 1.0 from a clean checkout: synthesis, layout
to GDS, the layout picture, the hand-off views, the whole `signoff run` with
its figures recorded in `runs/signoff.csv`, the project's own checks
(`check-floorplan`, `reset-x`, `scan-shift`, `checks-pd`) and the worst paths
by class (`report-paths`). `make release` runs `signoff run --release` on the
layout that `make signoff` built. `make views` copies the rebuilt views into
`views/`. `make signoff-1.1`, `make release-1.1` and `make views-1.1` do the
same for release 1.1 in `build/release_1_1` and `views/release_1_1`, and
`make signoff-1.2`, `make release-1.2` and `make views-1.2` for release 1.2
in `build/release_1_2` and `views/release_1_2`.
`build/` holds every built file and is not committed.
