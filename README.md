# masirah_bpd

masirah_bpd is a weighted layered min-sum belief-propagation decoder for the
syndrome windows of one logical-qubit patch, hardened as one ASAP7 macro
whose core clock `clk` runs at 1.0 GHz. It holds 32 lanes and ten SRAM macros
(seven `fakeregfile_128x64`, three `fakeram_256x128`), and the qubit
controller abuts eight instances in one row: syndrome and correction streams
pass from the west edge to the east edge of every instance, and AXI4-Lite,
clocks, resets and scan use the south edge. A window arrives every 2,000
cycles and is decoded in at most 1,600.

![Final layout](runs/final_layout.png)

*Final layout of run 09 (commit 1844754), without filler cells. Registers
are coloured by unit: lanes blue, rotators orange, post-stage magenta,
controller red, syndrome buffer teal, AXI slave yellow, stream edge registers
green and SRAM read registers brown. Gates that synthesis left without a
unit name are grey, and the SRAM macros dark green along the north edge and
the sides.*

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

Figures are from run 09, `make signoff` on a clean checkout of commit
1844754 (record `runs/09_signoff.rst`), unless the table names another
run. SS is 0.63 V and 100 C, with 5% OCV. Paths into and out of the SRAM
macros, and the power and IR drop, rest on the kit's typical-only SRAM views
and are estimates.

| Target (specification) | Measured | Run |
|---|---|---|
| `clk` 1.0 GHz, setup at SS, 30 ps uncertainty | +48.9 ps worst slack at SS (TNS 0); +286.9 ps at TT, +341.5 ps at FF | 09 |
| Hold at SS and FF, 8 ps uncertainty | +29.9 ps at SS, +18.6 ps at TT, +9.6 ps at FF (TNS 0) | 09 |
| `axi_clk` 500 MHz, synchronous to `clk` | timed with `clk` in mode `func`, met | 09 |
| Scan shift at 200 MHz (mode `shift`) | setup +2,191.4 ps at SS, hold +9.6 ps at FF | 09 |
| Port budgets: streams 350 ps, AXI 1.1 ns | constraints accepted by sign-off (`sdc`), port skew 10.6 ps | 09 |
| Insertion 280 to 350 ps, skew at most 80 ps at SS with 5% OCV | `clk` leaves 281.4 to 346.7 ps with the derates, skew 65.3 ps (nominal 303.3 to 323.5 ps); `axi_clk` 290.9 to 330.6 ps (nominal 309.4 to 311.6 ps); extracted | 09, own check |
| Outline 1.4 times as tall as wide, 52% starting utilization | core 162.324 x 227.070 um (1.399), die 166.644 x 231.390 um (38,560 um2, goal 38,500 to 38,600); 52% by derivation, 54.6% final | 01, 09 |
| Signals on M1 to M7, supplies on M8 and M9 | sign-off `routing` and `grid` pass | 09 |
| Static IR drop at most 2% per rail | 0.72% on VDD, 0.94% on VSS (estimate) | 09 |
| SLVT at most 25% of cells | 2.72% of 86,127 cells | 09, own check |
| Idle standard-cell power at most 15% of full load | 2.593 mW against 29.698 mW, 8.7% | 09, own check |
| West and east stream pins matched | 122 pairs at the same offsets and layers; the pin table equals the LEF and the GDS pins | 09, own check |
| Liberty models within 5 ps of flat timing of two abutted instances | worst setup 0.86, 0.79 and 0.96 ps, hold 0.62, 0.58 and 0.61 ps at SS, TT and FF over 732 paths; the hand-off netlist, SPEF and SDC timed alone lie within 0.09 ps of sign-off | 09, own check |
| Window decoded in at most 1,600 cycles | 1,373 cycles (workload bench run) | 09 |
| Cells (49,000 estimated; planned at 76,656 from the first synthesis) | 76,518 after synthesis, 86,127 placed with scan, tree and repair buffers; sign-off's size check passes (at most 147,000) | 01, 09 |
| DRC and LVS | 0 DRC violations beyond the stock markers, LVS passed, router 0 violations | 09 |
| Power at full load (no target) | 86.29 mW at TT, 56.91 mW of it in the SRAM macros (estimate) | 09 |
| Coverage at least 90% of lines and branches | 100% of lines, 99.38% of branches | 09 |
| Mutants: 26 of 30, 14 of 20 in control logic | 28 of 30, 16 of 20 in control logic; six survivors listed with reasons in `tb/mutants.rst` | 09 |

## Release 1.0

Release 1.0 is the commit that adds this section, tagged `v1.0`. Its RTL,
testbench, constraints, flow, settings and committed views are those of
commit 1844754; the commits after it add the recorded figures
(`runs/signoff.csv`), the layout picture, the run records and the documents.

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

## Closed and open

**Signed off.** `make signoff` on a clean checkout of commit 1844754
(run 09) gave `SIGNOFF PASS` in both modes, `func` and `shift`, and every
own check passed on the same layout, the insertion window with the 5%
derates included. The release run on that layout (run 10) gave
`SIGNOFF PASS` with nothing open. The commits after 1844754 add the recorded figures, the
layout picture, the run records and the documents.

Closed:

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
  end (run 09). The data path's branch arrives about 8 ps earlier after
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

## RTL freeze

The RTL is frozen at commit 0c3e220, the last commit that changed `rtl/`.
Later changes to the RTL need a reason from a report, a review finding or a
failing test. The commits since then changed the testbench, the layout
flow, the views and the documents.

## Tools

The project needs these installed tools:

- `signoff` (1.6), the project's sign-off: only its `SIGNOFF PASS` verdict
  signs a design off. Its configuration is `signoff/masirah_bpd.toml`, which
  includes the specification's locked limits `signoff/masirah_bpd.limits.toml`.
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
--only lock,design,bench,coverage,mutants`, takes the flow through placement
and fails on an unconstrained endpoint, an unmatched constraint, an illegal
macro or an unconnected supply (seen to fail on a bad input), holds the placed
design to the floorplan and scan targets (seen to fail on a bad input),
proves the placed netlist equal to the RTL, and runs `signoff run --early` on
the placed DEF. The sign-off run of the RTL and the bench goes on beside the
flow, and each part prints its output in one piece when it ends, with the
time since the start. A failure of any part fails `make ci`, after the other
parts have finished. `.ci/run` installs what it needs and runs it. A clean clone of commit 1844754 passed `.ci/run` with an empty HOME in 9 min 23 s, beside a layout run on the same machine.

`make signoff` rebuilds every result from a clean checkout: synthesis, layout
to GDS, the layout picture, the hand-off views, the whole `signoff run` with
its figures recorded in `runs/signoff.csv`, the project's own checks
(`check-floorplan`, `reset-x`, `scan-shift`, `checks-pd`) and the worst paths
by class (`report-paths`). `make release` runs `signoff run --release` on the
layout that `make signoff` built. `make views` copies the rebuilt views into
`views/`. `build/` holds every built file and is not committed.
