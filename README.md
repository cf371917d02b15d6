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

*Final layout of run 07 (commit 53b313f). The three weight RAMs and seven
register files stand along the north edge and the sides, the lanes fill the
centre, and the control strip and the stream regions lie along the south,
west and east edges. Filler cells are shown grey.*

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | *masirah_bpd Design Specification*: arithmetic, units, memories, schedule, clocks, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | *masirah_bpd Interface Specification*: ports, beats, AXI map, behaviour at the ports |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, each with its test or run |
| [doc/integration.rst](doc/integration.rst) | Notes for the row: abutment, clocking, supplies |
| [runs/](runs/README.rst) | Run table and a record of each run that decided something |
| [views/](views/README.rst) | Committed hand-off views: LEF, Liberty at SS, TT and FF, pin table |
| [tools/README.rst](tools/README.rst) | Tools, versions and which tool runs each step |

## Targets and results

Figures are from run 07, the whole sign-off run on the layout of commit
53b313f (record `runs/07_signoff.rst`), unless the table names another run.
SS is 0.63 V and 100 C, with 5% OCV. Paths into and out of the SRAM macros,
and the power and IR drop, rest on the kit's typical-only SRAM views and are
estimates.

| Target (specification) | Measured | Run |
|---|---|---|
| `clk` 1.0 GHz, setup at SS, 30 ps uncertainty | +48.9 ps worst slack at SS (TNS 0); +282.9 ps at TT, +340.7 ps at FF | 07 |
| Hold at SS and FF, 8 ps uncertainty | +31.6 ps at SS, +10.8 ps at FF (TNS 0) | 07 |
| `axi_clk` 500 MHz, synchronous to `clk` | timed with `clk` in mode `func`, met | 07 |
| Scan shift at 200 MHz (mode `shift`) | setup +2,230 ps at SS, hold +10.8 ps at FF | 07 |
| Port budgets: streams 350 ps, AXI 1.1 ns | constraints accepted by sign-off (`sdc`), port skew 14.5 ps | 07 |
| Insertion 280 to 350 ps, skew at most 80 ps at SS | `clk` leaves 285.8 to 308.2 ps, skew 22.5 ps; `axi_clk` 304.6 to 306.4 ps, skew 1.9 ps (nominal arrivals, extracted) | 07, own check |
| Outline 1.4 times as tall as wide, 52% starting utilization | core 162.324 x 227.070 um (1.399), die 166.644 x 231.390 um (38,560 um2); 52% by derivation, 53.7% placed, 54.5% final | 01, 07 |
| Signals on M1 to M7, supplies on M8 and M9 | sign-off `routing` and `grid` pass | 07 |
| Static IR drop at most 2% per rail | 0.94% on VSS, 0.63% on VDD (estimate) | 07 |
| SLVT at most 25% of cells | 2.12% of 85,671 cells | 07, own check |
| Idle standard-cell power at most 15% of full load | 2.427 mW against 28.768 mW, 8.4% | 07, own check |
| West and east stream pins matched | 122 pairs at the same offsets and layers | 07, own check |
| Liberty models within 5 ps of flat timing of two abutted instances | worst 0.82, 0.69 and 0.88 ps at SS, TT and FF over 732 paths | 07, own check |
| Window decoded in at most 1,600 cycles | 1,373 cycles (workload bench run) | 07 |
| About 49,000 cells (estimate) | 76,518 cells after synthesis, 85,671 placed with scan, tree and repair buffers | 07 |
| DRC and LVS | 0 DRC violations beyond the stock markers, LVS passed, router 0 violations | 07 |
| Power at full load (no target) | 85.35 mW at TT, 56.91 mW of it in the SRAM macros (estimate) | 07 |
| Coverage at least 90% of lines and branches | 100% of lines, 99.38% of branches | 07 |
| Mutants: 26 of 30, 14 of 20 in control logic | 28 of 30, 16 of 20 in control logic | 07 |

## Closed and open

**Signed off.** The whole `signoff run signoff/masirah_bpd.toml` of run 07
gave `SIGNOFF PASS` in both modes, `func` and `shift`, and the project's own
checks passed on the same layout. The figures of this README come from
that run, on the layout of commit 53b313f; later commits change documents
only.

Closed:

- The full-size RTL passes its eleven testbench runs against the reference
  model in Verilator and in the four-state simulator, on the RTL and on the
  synthesized and final netlists.
- Timing in both modes at SS, TT and FF with extracted parasitics, port
  budgets, clock trees, electrical limits, equivalence, crossings, DRC, LVS,
  IR drop and power, as sign-off judges them.
- The project's own checks: scan shift through all eight chains, the
  four-state reset simulation, clock insertion and skew, utilization and
  floorplan, the SLVT share, idle power, matched stream pins and the Liberty
  models against flat timing of two abutted instances.
- The hand-off views: `make handoff handoff-models` builds GDS, LEF, the
  three Liberty models, the netlists, SPEF, SDC and the pin table; LEF,
  Liberty and the pin table are committed in `views/` and held to the
  rebuilt ones.

Open, and listed:

- `signoff/pending` holds one project row, `locked_cell_estimate`: the
  locked limits plan 98,000 cells, twice the requirements' estimate of about
  49,000. The design passes the size check at 76,518 cells, but would miss a
  bar of 1.5 times 49,000.
- The clock-tree check judges nominal arrivals. With the 5% derates the
  earliest `clk` leaf arrives at 264.6 ps, under the 280 ps of the window.
- Power, IR drop and the paths at the SRAM macros rest on the kit's
  typical-only fakeram views, so they are estimates.
- Six mutants survive the testbench; `tb/mutants.rst` gives, for each, why
  it leaves every port unchanged.

## RTL freeze

The RTL is frozen at commit 0c3e220, the last commit that changed `rtl/`.
Later changes to the RTL need a reason from a report, a review finding or a
failing test. The commits since then changed the testbench, the layout
flow, the views and the documents.

## Tools

The project needs these installed tools:

- `signoff` (1.6), the project's sign-off: only its `SIGNOFF PASS` verdict
  signs a design off. Its configuration is `signoff/masirah_bpd.toml`, which
  includes the specification's locked limits `signoff/masirah_bpd.limits.toml`;
  items that still fail are listed in `signoff/pending`.
- the synthesis, layout, simulation and equivalence tools named, with their
  versions and the steps they run, in [tools/README.rst](tools/README.rst);
- Verilator, OpenROAD (layout pictures), KLayout's Python module (GDS merge),
  make, Tcl and Python 3.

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
the placed DEF. `.ci/run` installs what it needs and runs it.

`make signoff` rebuilds every result from a clean checkout: synthesis, layout
to GDS, the hand-off views, the whole `signoff run` and the project's own
checks (`check-floorplan`, `reset-x`, `scan-shift`, `checks-pd`). `make views`
copies the rebuilt views into `views/`. `build/` holds every built file and
is not committed.
