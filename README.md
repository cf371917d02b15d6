# masirah_bpd

masirah_bpd is a weighted layered min-sum belief-propagation decoder for the
syndrome windows of one logical-qubit patch, hardened as one ASAP7 macro
whose core clock `clk` runs at 1.0 GHz, or at 1.2 GHz in its grade 2.0. It holds 32 lanes and ten SRAM macros
(seven `fakeregfile_128x64`, three `fakeram_256x128`), and the qubit
controller abuts eight instances in one row: syndrome and correction streams
pass from the west edge to the east edge of every instance, and AXI4-Lite,
clocks, resets and scan use the south edge. A window arrives every 2,000
cycles, and the requirements limit its decoding to 1,600 cycles: it takes
1,082 on the base table, and at most 1,600 on every legal table run or found
by search.

Releases 1.0, 1.1 and 1.2 run at 1.0 GHz; release 2.0 (commit 9d6e7f8) is a
1.2 GHz grade of release 1.2, for a DAC at 2.4 GS/s, laid out anew and closed
at 833 ps (`clk`) and 1,666 ps (`axi_clk`) with 1.2's function, outline, pins
and pin order (*masirah_bpd Design Specification*, section 13). Release 1.3
(commit b750c01) is release 1.2's function at 1.0 GHz at lower power, a
drop-in for 1.2, with clock gates at the lanes' edge-store entries and at
every SRAM clock pin (section 14).

Releases 1.3.1 and 2.0.1 are 1.3 and 2.0 with a mend of the resets, laid
out anew by the same flows, with the ports, pins, pin order, outline, LEF,
ID and sign-off configurations of 1.3 and 2.0 (section 15), and signed off
(runs 50 and 51). Releases 1.3.2 and 2.0.2 add a new layer schedule, which
bounds the window latency, a mend of the AXI slave under `axi_rst_n` and a
mend for tables with a layer of more than 16 circulants (section 16), laid
out with the controller placed without a fence (run 56), and are signed
off: `make signoff-1.3` and `make signoff-1200mhz`, each run with no other
sign-off beside it, gave `SIGNOFF PASS` with 30 checks (runs 60 and 61).
Release 1.0.2 is release 1.0's RTL with the same mends, laid out anew by
1.0's flow with the controller unfenced and hold of mode shift repaired,
and is signed off: `make signoff-1.0` gave `SIGNOFF PASS` with 29 checks (run
59). Releases 1.1.2 and 1.2.2 are the functional ECO of 1.1 and the
metal-only fix of 1.2 made again on that layout, and are signed off: `make
signoff-1.1` and `make signoff-1.2` gave `SIGNOFF PASS` with 30 checks
(runs 62 and 63). `make signoff` runs all five sign-offs in turn.

![Final layout of release 1.3.2](runs/release_1_3_layout.png)

*Final layout of release 1.3.2 (run 60), without filler cells. Registers are
coloured by unit, the SRAM macros are dark green along the north edge and the
sides, the 33 clock gates of 1.3 are bright green near the clock root, the SLVT
cells cyan and the spare clusters white. The full key and the pictures of
releases 1.0 to 1.2 and 2.0 are given in
[doc/releases.rst](doc/releases.rst).*

## Faults and the releases that carry them

| Fault | Carried by | Mended in |
|---|---|---|
| Window latency over 1,600 cycles on some legal graph tables, up to 1,946 (design review, finding 41) | 1.0, 1.1, 1.2, 1.3, 2.0, 1.3.1, 2.0.1 | RTL of every release from commit f122c3e (finding 47); laid out and signed off in 1.0.2, 1.1.2, 1.2.2, 1.3.2 and 2.0.2 |
| A transfer whose valids a master in `axi_rst_n` dropped is carried out, and a response to an access cut by a two-period reset is offered after it (finding 46) | 1.0, 1.1, 1.2, 1.3, 2.0, 1.3.1, 2.0.1 | RTL of every release from commit 7092feb, with `axi_rst_n` held for four periods; laid out and signed off in 1.0.2, 1.1.2, 1.2.2, 1.3.2 and 2.0.2 |
| A window on a table with a layer of 18 or more circulants, which the graph table rules forbid, never finishes (finding 55) | The RTL of every release from commit f122c3e to 48cd191; no released layout | RTL of every release from commit 7711ac9; laid out and signed off in 1.0.2, 1.1.2, 1.2.2, 1.3.2 and 2.0.2 |
| In test mode a short `rst_n` pulse replays the last AXI access, and an access in flight answers OKAY (finding 42) | 1.0, 1.1, 1.2, 1.3, 2.0 | RTL of every release from commit cecae6c; signed off in 1.3.1, 2.0.1 and every release from 1.0.2 on |
| A reset of one domain, asserted asynchronously, can hang the AXI port, answer twice or write a word wrongly (finding 43) | 1.0, 1.1, 1.2, 1.3, 2.0 | RTL and constraints of every release from commits cecae6c, 7aa5f74 and 886c464 (the test bypass kept through synthesis, finding 45); signed off in 1.3.1, 2.0.1 and every release from 1.0.2 on |

The RTL of every release carries every mend, and CI checks it. The layouts
that carry them are 1.0.2, 1.1.2 and 1.2.2 at 1.0 GHz (1.1.2 and 1.2.2 are
ECOs on 1.0.2's layout), 1.3.2 and 2.0.2, and each is signed off. Every
release as released rebuilds at commit 98bea22 (`doc/releases.rst`,
sections 6 and 10).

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
| [doc/releases.rst](doc/releases.rst) | Releases: content, sign-off, release runs, views and open items of each release |

## Targets and results

The figures of releases 1.0, 1.1 and 1.2 are from runs 09 (`make signoff` on
a clean checkout of commit 1844754), 13 (`make signoff-1.1`) and 18
(`make signoff-1.2`), unless the Run column names another run. "As 1.0" or
"as 1.1" means that release's run gave the same result. SS is 0.63 V and
100 C, with 5% OCV. Paths at the SRAM macros, power and IR drop rest on the
kit's typical-only SRAM views and are estimates.
Those of release 2.0 are from run 24 (`make signoff-1200mhz`, layout of
commit a94ba9a, figures in commit 9d6e7f8), and those of release 1.3 from
run 40 (`make signoff-1.3` from an empty build folder, layout of commit
d59372d's flow, figures in commit b750c01). The figures of releases 1.3.1
and 2.0.1, which replace 1.3 and 2.0, are in the second table.

| Target (specification) | Release 1.0 | Release 1.1 | Release 1.2 | Release 2.0 | Release 1.3 | Run |
|---|---|---|---|---|---|---|
| `clk` 1.0 GHz (2.0: 1.2 GHz), setup at SS, 30 ps uncertainty | +48.9 ps worst slack at SS (TNS 0); +286.9 ps at TT, +341.5 ps at FF | +48.7 ps at SS; +287.1 ps at TT, +341.1 ps at FF | +48.7 ps at SS; +286.8 ps at TT, +341.2 ps at FF | +55.0 ps at SS at 833 ps (1.2 GHz); +202.6 ps at TT, +259.1 ps at FF | +49.9 ps at SS; +255.7 ps at TT, +321.6 ps at FF | 09, 13, 18, 24, 40 |
| Hold at SS and FF, 8 ps uncertainty | +29.9 ps at SS, +18.6 ps at TT, +9.6 ps at FF (TNS 0) | +29.9, +18.6, +9.6 ps | +29.9, +18.6, +9.6 ps | +30.4, +18.6, +10.2 ps | +32.6, +21.3, +3.4 ps (at FF at an SRAM data pin, estimate) | 09, 13, 18, 24, 40 |
| `axi_clk` 500 MHz, synchronous to `clk` | timed with `clk` in mode `func`, met | as 1.0 | as 1.0 | 600 MHz, timed with `clk` in mode `func`, met | as 1.0 | 09, 13, 18, 24, 40 |
| Scan shift at 200 MHz (mode `shift`) | setup +2,191.4 ps at SS, hold +9.6 ps at FF | setup +2,160.9 ps at SS, hold +9.6 ps at FF | setup +2,160.7 ps at SS, hold +9.6 ps at FF | setup +1,503.7 ps at SS from the live `scan_en`, hold +10.2 ps at FF | setup +1,720.5 ps at SS from the live `scan_en`, hold +3.4 ps at FF | 09, 13, 18, 24, 40 |
| Port budgets: streams 350 ps, AXI 1.1 ns | constraints accepted by sign-off (`sdc`), port skew 10.6 ps | port skew 10.7 ps | port skew 10.7 ps | the same budgets at 833 ps, accepted by `sdc`; port skew 10.1 ps | port skew 9.3 ps | 09, 13, 18, 24, 40 |
| Insertion 280 to 350 ps, skew at most 80 ps at SS with 5% OCV | `clk` leaves 281.4 to 346.7 ps with the derates, skew 65.3 ps (nominal 303.3 to 323.5 ps); `axi_clk` 290.9 to 330.6 ps (nominal 309.4 to 311.6 ps); extracted | `clk` 281.5 to 346.9 ps with the derates, skew 65.4 ps (nominal 303.4 to 323.7 ps); `axi_clk` 291.0 to 330.6 ps | `clk` 281.5 to 347.0 ps with the derates, skew 65.4 ps (nominal 303.4 to 323.8 ps); `axi_clk` 291.1 to 330.7 ps; no clock net changed | `clk` 283.8 to 348.0 ps with the derates, skew 64.1 ps (nominal 305.8 to 324.3 ps); `axi_clk` 299.7 to 341.6 ps | `clk` 283.0 to 348.2 ps with the derates, skew 65.2 ps (nominal 304.2 to 324.1 ps); `axi_clk` 299.5 to 341.0 ps | 09, 13, 18, own check, 24, 40 |
| Outline 1.4 times as tall as wide, 52% starting utilization | core 162.324 x 227.070 um (1.399), die 166.644 x 231.390 um (38,560 um2, goal 38,500 to 38,600); 52% by derivation, 54.6% final | the same outline ([frozen]); 54.8% before fill | the same outline and placement ([frozen]); 54.8% | 1.2's outline, pins and pin order ([frozen]); 52.0% at the start beside 1.0's 52.06%, 53.8% placed | 1.2's outline, pins and pin order ([frozen]); 48.8% at synthesis beside 1.0's 52.06%, 50.4% placed | 01, 09, 13, 18, 24, 40 |
| Signals on M1 to M7, supplies on M8 and M9 | sign-off `routing` and `grid` pass | as 1.0 | as 1.0; the fix changes M1 to M4 and V1 to V3 alone (mask list) | as 1.0 | as 1.0 | 09, 13, 18, 24, 40 |
| Static IR drop at most 2% per rail | 0.72% on VDD, 0.94% on VSS (estimate) | 0.94% on the worst rail (estimate) | 0.74% on VDD, 0.94% on VSS (estimate) | 0.75% on VDD, 1.13% on VSS, macros at 2.4 and 3.6 mW (estimate) | 0.58% on VDD, 0.82% on VSS (estimate) | 09, 13, 18, 24, 40 |
| SLVT at most 25% of cells | 2.72% of 86,127 cells | 2.70% of 86,551 cells | as 1.1 | 5.18% of 85,968 cells (RVT 87.3%, LVT 7.5%) | 2.82% of 79,120 cells (RVT 93.41%, LVT 3.77%) | 09, 13, 18, own check, 24, 40 |
| Idle standard-cell power at most 15% of full load | 2.593 mW against 29.698 mW, 8.7% | 2.594 mW against 29.700 mW, 8.7% | 2.594 mW against 29.701 mW, 8.7% | 3.068 mW against 35.695 mW at 1.2 GHz, 8.6% | 2.699 mW against 21.731 mW, 12.4% | 09, 13, 18, own check, 24, 40 |
| West and east stream pins matched | 122 pairs at the same offsets and layers; the pin table equals the LEF and the GDS pins | as 1.0 | as 1.0; LEF and pin table equal 1.1's | as 1.0; LEF and pin shapes equal 1.2's | as 1.0; LEF and pin shapes equal 1.2's | 09, 13, 18, own check, 24, 40 |
| Liberty models within 5 ps of flat timing of two abutted instances | worst setup 0.86, 0.79 and 0.96 ps, hold 0.62, 0.58 and 0.61 ps at SS, TT and FF over 732 paths; the hand-off netlist, SPEF and SDC timed alone lie within 0.09 ps of sign-off | worst setup 0.87, 0.80 and 0.97 ps, hold 0.62, 0.59 and 0.62 ps; hand-off SDC within 0.10 ps | worst setup 0.87, 0.80 and 0.96 ps, hold 0.61, 0.58 and 0.62 ps; hand-off SDC within 0.10 ps | worst setup 1.01, 1.00 and 1.00 ps, hold 0.61, 0.64 and 0.63 ps at 833 ps; hand-off SDC within 0.07 ps | worst setup 0.88, 0.99 and 1.02 ps, hold 0.61, 0.65 and 0.64 ps; hand-off SDC within 0.72 ps | 09, 13, 18, own check, 24, 40 |
| Window decoded in at most 1,600 cycles | 1,373 cycles (workload bench run) | as 1.0 | as 1.0 | 1,373 cycles, 1.14 us at 1.2 GHz | as 1.0 | 09, 13, 18, 24, 40 |
| Cells (49,000 estimated; planned at 76,656 from the first synthesis) | 76,518 after synthesis, 86,127 placed with scan, tree and repair buffers; sign-off's size check passes (at most 147,000) | 76,173 after synthesis of the 1.1 RTL, 86,551 placed with 266 spare and tie cells | 76,067 after synthesis of the 1.2 RTL, 86,551 placed, no cell added; 6 spares in use | 75,878 after synthesis at 833 ps, 85,968 placed with 266 spare and tie cells | 62,094 after synthesis at 1.0 ns, 79,120 placed with 266 spare and tie cells | 01, 09, 13, 18, 24, 40 |
| DRC and LVS | 0 DRC violations beyond the stock markers, LVS passed, router 0 violations | as 1.0 | as 1.0 | as 1.0 | as 1.0 | 09, 13, 18, 24, 40 |
| Power at full load (no target; 1.3: at most 75.0 mW, and 25.0 mW in the standard cells) | 86.29 mW at TT, 56.91 mW of it in the SRAM macros (estimate) | 86.29 mW at TT (estimate) | 86.29 mW at TT (estimate) | 103.32 mW at TT, 67.99 mW of it in the SRAM macros (estimate) | 64.55 mW at TT (goal at most 75.0 mW), 21.49 mW in the standard cells (goal at most 25.0 mW), 43.06 mW in the SRAM macros (views 20.06, fixed 23.00; estimate) | 09, 13, 18, 24, 40 |
| Coverage at least 90% of lines and branches | 100% of lines, 99.38% of branches | as 1.0 | as 1.0 | as 1.0 | as 1.0 | 09, 13, 18, 24, 40 |
| Mutants: 26 of 30, 14 of 20 in control logic | 28 of 30, 16 of 20 in control logic; six survivors listed with reasons in `tb/mutants.rst` | 28 of 30, 16 of 20; the same six survivors | 28 of 30, 16 of 20; the same six surviving mutations, numbered 11, 20, 90, 101, 103 and 108 in this draw; two mutants of the new logic pass the bench and fail the register file test (run 17) | 28 of 30, 16 of 20; the same six survivors | 28 of 30, 16 of 20; survivors 20, 90, 101, 103 and 108 as 1.2's, and 9 (a write gate's test enable held at 1), which the gate test kills | 09, 13, 17, 18, 24, 29, 40 |

The figures of releases 1.3.1 and 2.0.1 are from runs 50 (`make
signoff-1.3`, layout that the files of commit 886c464 build, figures in
commit 0d1d2fa) and 51 (`make signoff-1200mhz`, the same commit's layout,
figures in commit 4fa9fd8). Both give `SIGNOFF PASS` with 30 checks, and every
own check passed on each. 1.3.1's release run (run 52, `make release-1.3`)
gave `SIGNOFF PASS` with its 21 recorded figures held and nothing open; no
release run of 2.0.1 was made. Targets that the table leaves out are met as by
1.3 and 2.0: outline, pins and pin order equal 1.2's (`[frozen]`), signals
on M1 to M7, DRC and LVS clean, coverage 100% of lines and 99.38% of
branches, 1,373 cycles on the workload.

| Target (specification) | Release 1.3.1 | Release 2.0.1 |
|---|---|---|
| Setup at SS (`func`), TT, FF | +107.8 ps at 1.0 GHz; +261.5 ps, +324.0 ps | +60.3 ps at 1.2 GHz (833 ps); +192.6 ps, +248.3 ps |
| Hold at SS, TT, FF | +31.2, +21.1, +10.4 ps | +29.8, +18.5, +10.7 ps |
| Scan shift setup at SS | +1,511.9 ps | +1,699.8 ps |
| Port skew of `clk` at SS | 9.1 ps | 6.5 ps |
| Insertion 280 to 350 ps, skew at most 80 ps at SS with 5% OCV (own check) | `clk` 281.7 to 345.8 ps, skew 64.1 ps; `axi_clk` 299.7 to 341.4 ps | `clk` 281.2 to 344.9 ps, skew 63.6 ps; `axi_clk` 301.1 to 344.5 ps |
| Static IR drop at most 2% per rail (estimate) | 0.77% on VDD, 0.82% on VSS | 0.95% on VDD, 1.13% on VSS |
| SLVT at most 25% of cells (own check) | 3.22% of 79,703 cells | 4.78% of 84,894 cells |
| Idle standard-cell power at most 15% of full load (own check) | 2.773 mW against 21.956 mW, 12.6% | 3.170 mW against 35.639 mW, 8.9% |
| Power at full load (1.3: at most 75.0 mW, 25.0 mW in the standard cells) | 64.76 mW at TT, 21.71 mW in the standard cells, 43.05 mW in the SRAM macros (estimate) | 103.28 mW at TT, 35.25 mW in the standard cells, 68.03 mW in the SRAM macros (estimate) |
| Liberty models within 5 ps of flat timing (own check) | worst setup 0.83, 0.77, 0.95 ps, hold 0.53, 0.56, 0.59 ps; hand-off SDC within 0.08 ps | worst setup 0.93, 0.80, 0.94 ps, hold 0.67, 0.57, 0.61 ps; hand-off SDC within 0.53 ps |
| Cells | 61,819 after synthesis, 79,703 placed | 75,547 after synthesis, 84,894 placed |
| Mutants: 26 of 30, 14 of 20 in control logic | 28 of 30, 16 of 20; survivors 9, 20, 91, 102, 104 and 109 (`tb/mutants.rst`, section 5) | 28 of 30, 16 of 20; the same survivors, the datapath gate's numbered 10 |

The figures of release 1.0.2 are from run 59 (`make signoff`, now `make
signoff-1.0`, on the flows of commit 5897a99; figures, views and picture in
commit ee3b463), and those of 1.1.2 and 1.2.2 from runs 62 and 63 (`make
signoff-1.1` and `make signoff-1.2`; figures and pictures in commit
20928ab). Each gave `SIGNOFF PASS`, with 29, 30 and 30 checks; every own
check passed but the utilization, open with the pending row. Targets that
the table leaves out are met as by 1.0: outline, pins and pin order equal
1.0's, with the LEF unchanged, signals on M1 to M7, DRC and LVS clean.

| Target (specification) | Release 1.0.2 | Release 1.1.2 | Release 1.2.2 |
|---|---|---|---|
| Setup at SS (`func`), TT, FF | +88.1 ps at 1.0 GHz; +277.8 ps, +335.1 ps | +88.1 ps; +278.2 ps, +335.5 ps | +29.4 ps, on the change's saturation path; +276.8 ps, +334.8 ps |
| Hold at SS, TT, FF | +32.8, +19.9, +10.8 ps | +32.8, +19.9, +10.5 ps | +32.8, +19.9, +10.4 ps |
| Scan shift setup at SS | +2,136.7 ps | +2,124.6 ps | +2,124.9 ps |
| Port skew of `clk` at SS (`func`) | 6.1 ps | 6.4 ps | 6.7 ps |
| Insertion 280 to 350 ps, skew at most 80 ps at SS with 5% OCV (own check) | `clk` 282.8 to 340.0 ps, skew 57.2 ps; `axi_clk` 288.4 to 328.9 ps | `clk` 282.9 to 341.1 ps, skew 58.3 ps; `axi_clk` 288.5 to 329.0 ps | `clk` 282.9 to 341.2 ps, skew 58.3 ps; no clock net changed |
| Static IR drop at most 2% per rail (estimate) | 0.55% on VDD, 0.82% on VSS | 0.55%, 0.82% | 0.55%, 0.82% |
| SLVT at most 25% of cells (own check) | 3.40% of 101,604 cells | 3.39% of 102,027 cells | as 1.1.2 |
| Idle standard-cell power at most 15% of full load (own check) | 2.523 mW against 27.534 mW, 9.2% | 2.524 mW against 27.536 mW, 9.2% | as 1.1.2 |
| Power at full load (no target) | 77.45 mW at TT, 27.23 mW in the standard cells, 50.22 mW in the SRAM macros (estimate) | 77.45 mW at TT (estimate) | 77.45 mW at TT (estimate) |
| Liberty models within 5 ps of flat timing (own check) | worst setup 0.62, 0.66, 0.87 ps, hold 0.51, 0.38, 0.42 ps; hand-off SDC within 0.12 ps | worst setup 0.62, 0.66, 0.87 ps, hold 0.51, 0.39, 0.43 ps; hand-off SDC within 0.32 ps | worst setup 0.62, 0.66, 0.87 ps, hold 0.51, 0.38, 0.42 ps; hand-off SDC within 0.05 ps |
| Window decoded in at most 1,600 cycles | 1,082 cycles on the workload; at most 1,600 on the bench's latency tables | as 1.0.2 | as 1.0.2 |
| Cells | 90,509 after synthesis, 101,604 placed | 90,495 after synthesis of the 1.1 RTL, 102,027 placed with 266 spare and tie cells | 90,537 after synthesis of the 1.2 RTL, 102,027 placed, no cell added; 6 spares in use |
| Frozen items (`[frozen]`) | none | 423 cells added, none moved, resized or removed; 282 nets rerouted | no change; 17 nets rerouted, only M1 to M4 and V1 to V3 changed (mask list) |
| Coverage at least 90% of lines and branches | 99.91% of lines, 99.21% of branches | as 1.0.2 | as 1.0.2 |
| Mutants: 26 of 30, 14 of 20 in control logic | 26 of 30, 16 of 20 (`tb/mutants.rst`, section 6) | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 |
| Utilization 52% +- 4% | 59.4% placed, open (`signoff/pending`) | 60.5%, open | 60.5%, open |

The figures of releases 1.3.2 and 2.0.2 are from runs 60 (`make
signoff-1.3`) and 61 (`make signoff-1200mhz`), which gave `SIGNOFF PASS` on
the layouts that the files of commit 0398ec1 build and those of commit
d5a1f15 rebuild byte for byte; runs 58 and 57 on the same layouts gave the
same figures. They are recorded in `runs/signoff.csv` under
`masirah_bpd_1_3` and `masirah_bpd_1200mhz`, in place of those of 1.3.1 and
2.0.1, which are in the file at commit ad5c6f1.

| Target (specification) | Release 1.3.2 | Release 2.0.2 |
|---|---|---|
| Setup at SS (`func`), TT, FF | +107.5 ps at 1.0 GHz; +289.3 ps, +338.6 ps | +32.8 ps at 1.2 GHz (833 ps); +176.4 ps, +240.9 ps |
| Hold at SS, TT, FF | +32.8, +20.5, +10.8 ps | +29.2, +18.7, +10.9 ps |
| Scan shift setup at SS | +1,634.2 ps | +1,420.0 ps |
| Insertion 280 to 350 ps, skew at most 80 ps at SS with 5% OCV | `clk` 281.3 to 341.5 ps, skew 60.2 ps; `axi_clk` 299.1 to 340.7 ps (own check) | `clk` 283.7 to 339.7 ps, skew 56.0 ps; `axi_clk` 297.3 to 339.5 ps (own check) |
| Static IR drop at most 2% per rail (estimate) | 0.76% on the worst rail | 0.98% on the worst rail |
| Power at full load (1.3: at most 75.0 mW, 25.0 mW in the standard cells) | 62.89 mW at TT, 21.42 mW in the standard cells (estimate) | 92.93 mW at TT, 32.91 mW in the standard cells (estimate) |
| Window decoded in at most 1,600 cycles | 1,082 cycles on the workload; at most 1,600 on the bench's latency tables | as 1.3.2 |
| Cells | 76,198 after synthesis, 97,110 placed | 91,134 after synthesis, 102,898 placed |
| Mutants: 26 of 30, 14 of 20 in control logic | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 |
| DRC | 0 | 0 |

## Rebuilding

Each release rebuilds from a clean checkout into `build/`, which is not committed.

- `make signoff` runs the five targets below one after the other, so that
  one whole sign-off runs at a time: `signoff-1.0`, `signoff-1.1`,
  `signoff-1.2`, `signoff-1.3` and `signoff-1200mhz`. It fails if any
  fails, and runs the later ones all the same. Each target builds its
  release from synthesis to GDS with its views and picture, runs the whole
  sign-off with its figures recorded in `runs/signoff.csv`, and runs every
  own check on it. Judged from the runs of each target alone (59 to 63),
  the chain takes six to seven hours on 15 cores; it has not been run
  through to the end (run 64).
- Release 1.0.2: `make signoff-1.0`; `make views` writes its views.
- Releases 1.1.2 and 1.2.2: `make signoff-1.1` runs the ECO stages on
  1.0.2's final layout, and `make signoff-1.2` the metal-only stages on
  1.1.2's; `make views-1.1` and `make views-1.2` write their views.
- Releases 1.3.2 and 2.0.2: `make signoff-1.3` and `make signoff-1200mhz`;
  `make views-1.3` and `make views-1200mhz` write their views. Both first
  build release 1.2's final layout as released, the reference of their
  `[frozen]` check, from the files of commit 98bea22 in
  `build/release_1_2_released`.
- Releases 1.3.1 and 2.0.1 as signed off, with their views and figures: the
  same targets at commit ad5c6f1.
- Releases 1.0, 1.1, 1.2, 1.3 and 2.0 as released, with their views and
  figures: at commit 98bea22, `make signoff` (1.0 alone there), `make
  signoff-1.1` (the ECO on 1.0's final database), `make signoff-1.2` (the
  metal-only stage on 1.1's), `make signoff-1200mhz` and `make
  signoff-1.3`, and the `release` targets of each. The change lists of 1.1
  and 1.2 as released fit only that commit's layout of 1.0. They stay in
  `flow/eco_1_1/released` and `flow/eco_1_2/released`, outside the build
  and CI, and run only at commit 98bea22.
- `make latency-tables` runs the bench's latency run alone with 1.3's
  sources; every release's bench also runs it.

The project needs these installed tools: `signoff` (1.6d), the project's
sign-off, whose `SIGNOFF PASS` verdict alone signs a design off; the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst); and Verilator, OpenROAD, OpenSTA,
KLayout's Python module, make, Tcl and Python 3 with NumPy.
`signoff/pending` holds one row of the project's own: the placed
utilization, 59.4% in 1.0.2, 60.5% in 1.1.2 and 1.2.2, 56.3% in 1.3.2 and 59.7% in 2.0.2 against the floorplan
target of 52% +- 4%, which the frozen outline and the new schedule's 13,000
more cells leave out of reach. The floorplan check prints it as open.

The test command, which `.ci/run` calls after installing what it needs, is

```
make ci
```

It checks the test cases and the reference model, runs `signoff run --only
lock,design,bench,coverage,mutants` for releases 1.0, 1.1 and 1.2 and the
register file tests, takes the flow through placement with its constraint,
floorplan and scan checks, proves the placed netlist equal to the RTL and runs
`signoff run --early` on the placed DEF. For the 1.2 GHz grade and for
release 1.3 it runs `signoff run --only lock,design,bench`, takes each
flow through global placement with the endpoint and supply checks, proves
that netlist equal to the RTL and runs `signoff run --early` on the placed
DEF; for 1.3 it also runs the register file test and the gate test of
`tests/mutants_1_3` with its mutants. A failure of any part fails `make ci`
after the other parts have finished. A clean clone of commit 20928ab ran
`.ci/run` with an empty HOME and the default 9 jobs, with nothing else
running, and passed in 17 min 42 s with all 25 parts passing. The commits
after 20928ab change documents and run records only. The lock check is N/A in a clone, since a clone outside the project folder
has no locked copy to compare, and `signoff lock` passes in the project.


## Closed and open

Releases 1.0.2, 1.1.2, 1.2.2, 1.3.2 and 2.0.2 carry every mend of the
faults table and are signed off, each by a whole sign-off of its own target
with no other sign-off beside it (runs 59 to 63): every design whose
figures `runs/signoff.csv` records has `SIGNOFF PASS` on the layout that
this commit builds. The five were not signed off in one run of `make
signoff`, which runs their targets in turn. From a clean clone (run 64) it
rebuilt the final layouts of 1.0.2, 1.1.2 and 1.2.2 byte for byte and gave
`SIGNOFF PASS` with every own check passed for 1.0.2 and 1.1.2 before it
was stopped; the sign-offs of 1.2.2, 1.3.2 and 2.0.2 did not run in it.

1.0.2's flow places the controller without a fence, whose fence had left
the route unclosed and stopped the limits stage's extraction (RCX-0577),
repairs hold of mode shift, which had missed by 10 ps at the reset
synchronizers, and stops at the route stage on any violation left. 1.1.2
is 1.1's functional ECO made again on 1.0.2's final layout, from a change
list that reads the mended netlist, and 1.2.2 is 1.2's metal-only fix made
again on 1.1.2 with the spares of cluster `control_m`. Open for 1.0.2,
1.1.2 and 1.2.2:

- The placed utilization, 59.4% in 1.0.2 and 60.5% in 1.1.2 and 1.2.2, is
  listed in `signoff/pending`.
- The `clk` window leaves 2.8 ps at its early end (282.8 ps) and 10.0 ps at
  its late end (340.0 ps) with the derates in 1.0.2, 2.9 and 8.9 ps in
  1.1.2, and 2.9 and 8.8 ps in 1.2.2.
- 1.2.2's worst setup path at SS is its own saturation term, +29.4 ps in
  sign-off. The layout tool's extraction (`make timing-1.2`) gives the same
  path -2.1 ps (TNS -4.3 ps); the difference between the two extractions
  was not traced.
- Cluster `control_m` has no NAND3, AND2, OR2 or AO22 left for a later fix
  of the register file; `control_w` is the next nearest.
- The window latency bound, the four surviving mutants and the unknown bits
  of the four-state simulator, as for 1.3.2 and 2.0.2 below.
- No release run (`make release`, `release-1.1`, `release-1.2`) was made.

Releases 1.3.2 and 2.0.2 carry every mend of the faults table, meet every
target in the table above and are signed off (runs 60 and 61), and every
own check passed on each but the utilization. Open for them:

- In runs 57 and 58, beside a CI run and another RTL check, the RTL check
  dropped its first, unoptimised reading of the RTL and failed; run alone or
  beside own checks only (runs 59 to 63) it kept that reading and passed.
  Why it drops the reading under load was not found, so a whole sign-off
  runs with no other sign-off or CI run beside it.
- The window latency is at most 1,600 cycles on every table that the bench
  runs and that the cycle model's search found, with no margin and no proof
  (design specification, section 16.1).
- The placed utilization, 59.7% in 2.0.2 and 56.3% in 1.3.2, is listed in `signoff/pending`.
- The `clk` window leaves 1.3 ps at its early end in 1.3.2 (281.3 ps) and
  3.7 ps in 2.0.2 (283.7 ps), with the derates.
- Four mutants of the new controller survive in each draw (`tb/mutants.rst`,
  section 6); none was proved equivalent by a tool.
- In the four-state simulator the windows of tables with layers of 32 and
  40 circulants leave unknown bits in LAST_CORRECTION and FAILURES, whose
  source was not traced (run 55).
- No release run of either was made.

Releases 1.3.1 and 2.0.1 are signed off (runs 50 and 51) and close the two
reset faults. Each synchronizer's test bypass passes its pin through one
gate with `test_mode` on a kept net, so that in mode `func` the pin reaches
only the synchronizer (finding 45). Releases 1.3 and 2.0 as released carry
the reset faults; their views and figures are those of commit 98bea22.

Open for 1.3.1 and 2.0.1:

- Their layouts carry the earlier layer schedule, whose window latency exceeds 1,600 cycles on some legal graph tables, up to 1,946 (run 44), and the AXI slave of finding 46. The RTL of every release carries both mends, as the faults table above gives.
- The `clk` window leaves 1.7 ps at its early end and 4.2 ps at its late end in 1.3.1, and 1.2 and 5.1 ps in 2.0.1, where the window trim turned 88 clock drivers to a slower flavour (run 49).
- `rst_n` must be held low across two periods of `clk`, and `axi_rst_n` across four periods of `axi_clk`, while the clocks run: a reset given while the clocks are stopped is not seen, so the four-state reset check starts the clocks before its first release.
- The RTL of 1.0, 1.1 and 1.2 with the mends is laid out as 1.0.2, 1.1.2 and 1.2.2.
- ID reads 0x4250_4403 in 1.3.1 and 2.0.1 as in 1.2, 1.3 and 2.0, so software can't tell a mended release from the others.
- 2.0.1 has no release run (`make release-1200mhz` was not run on it); 1.3.1's passed (run 52).
- The items below on mutants, the typical-only SRAM views, the hand-off SDC check's Liberty copies and the bench's time hold for 1.3.1 and 2.0.1 as well.

The items that follow are those of the releases as released.

Release 1.0 is signed off by run 09 on a clean checkout of commit 1844754,
release 1.1 by run 13 on commit 9a5e2cf and release 1.2 by run 18, whose
figures commit ac077b0 holds. Their release runs (10, 14 and 19) gave
`SIGNOFF PASS` with nothing open, and all three meet every target. These
items are open for 1.0 to 1.2:

- The insertion window leaves 1.4 ps at its early end and 3.3 ps at its late end in 1.0, and 1.5 and 3.0 ps in 1.2.
- Six mutants survive the testbench, each listed with its reason in `tb/mutants.rst`.
- Power, IR drop and the paths at the SRAM macros rest on the kit's typical-only fakeram views and are estimates.
- The hand-off SDC check reads copies of the kit's flip-flop Liberty without one clock-gate condition (`views/README.rst`).
- The top-level bench keeps FAILURES below 8 and never reads it in the cycle of a counted beat, which the register file test covers outside sign-off's mutant count.
- The bench's runs take 40 s together, at the edge of sign-off's aim of 40 s.
- In 1.2, new M2 to M4 wire lies closer to clock wires than the clock nets' non-default spacing at 13 places, within the kit's rules.
- The change's own path in 1.2 has 37.3 ps in the layout tool's extraction at SS, the least of any path there.
- Cluster `datapath_2` has no NAND3, AND2, OR2 or AO22 left for a later fix of the register file.
- The released constraints of 1.0 to 1.2 hold scan_en at 0 in mode func and at 1 in mode shift, so the scan enable's change between shift and capture is timed in no mode of those releases; the 2.0 grade times it in mode shift.

Release 2.0 is signed off by run 24 (`make signoff-1200mhz`: `SIGNOFF PASS`,
30 checks, and every own check on the grade passed) on the layout that the
files of commit a94ba9a build; commit 9d6e7f8 holds its figures, views and
picture, and its release run (25) gave `SIGNOFF PASS` with nothing open.
Synthesis at 833 ps closed it on the first attempt (+55.0 ps at SS in
sign-off); the second attempt only moved the clock tree's target so that
the window holds on the routed layout (runs 21 to 23). Releases 1.0 to 1.2
rebuild beside it byte for byte (run 26). Open for 2.0:

- The insertion window of `clk` leaves 3.8 ps at its early end and 2.0 ps at its late end, and the tree's target (319 ps) is set from the offset of run 22 between the estimated and the routed tree.
- SLVT is 5.18% of the cells; no cell was swapped to another flavour for leakage where slack is to spare.
- The items above on mutants, the typical-only SRAM views, the hand-off SDC check's Liberty copies and the bench's time hold for 2.0 as well.

Release 1.3 is signed off by run 40 (`make signoff-1.3` from an empty
build folder: `SIGNOFF PASS`, 30 checks, and every own check on 1.3 passed)
on the layout that the flow of commit d59372d builds; commit b750c01 holds
its figures and picture, and its views are those of commit 828650c. Its
release run (41) gave `SIGNOFF PASS` with nothing open. It meets both power
goals: 64.55 mW on the workload (86.29 mW in 1.2) and 21.49 mW in the
standard cells (29.38 mW). Releases 1.0 to 1.2 and 2.0 rebuild beside it
byte for byte (runs 40 and 42). Open for 1.3 (detail in
[doc/releases.rst](doc/releases.rst), section 9):

- The insertion window of `clk` leaves 3.0 ps at its early end and 1.8 ps at its late end; the tree's target (322 ps) is set from the routed spread of attempt 9.
- Hold at FF is +3.4 ps in sign-off (1.2: +9.6 ps), at an SRAM data pin whose view is typical only.
- About 10,800 hold buffers sit on scan hops between gated clock branches.
- Mutant 9 (a write gate's test enable held at 1) survives the bench and is killed by the gate test of `tests/mutants_1_3`; an entry gate that opens without a fold rests on that test alone.
- The macro part of the saving (13.85 mW by the project's estimate) rests on typical-only SRAM views that charge an idle clock edge as much as an access.
- No register group beyond the edge store was gated, and the others' load duty was not measured: the window's margins and the idle limit are the reasons.
- The items above on the typical-only SRAM views, the hand-off SDC check's Liberty copies and the bench's time hold for 1.3 as well.

