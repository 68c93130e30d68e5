# Lichen

Lichen is the post-silicon trace buffer of a server I/O die. It takes trace
records from four recovered-clock lanes (781.25 MHz), closes them into a
1.0625 GHz core clock, keeps up to 512 records in 16 KB of SRAM as one chain per
source, and returns a requested chain on a 128-bit readout stream. A 576-bit
mesh bus passes through it on a 1.25 GHz fabric clock. The block is one level,
`lichen`, with 10 SRAM macros and about 48,000 cells in ASAP7, placed flat.

![Routed layout](runs/lichen_route.png)

The picture shows M4 (orange) and M5 (green) of the routed design of run
release-1.2 (commit aaf5469, `make image-route`), whose layout equals release
1.1's, with the macros in grey: the record banks in two pairs along the north
edge, the link and time memories at the foot of the center column, and the
lane register files on the south edge.

## Results

Every figure is from run release-1.2 pass 2 (runs/release-1.2.rst, commit
aaf5469): `make signoff RECORD=1` from a shallow clone beside the
specification's lock, which rebuilt release 1.0 from the tree, applied the
lane status ECO and ran sign-off whole on both configurations, the project's
own checks and the views, with every step passing, in 3 h 8 min. The layout is
release 1.0's (run release-1.0, runs/release-1.0.rst) with 16 cells added and
no cell moved, and equals release 1.1's.

| target | limit | measured |
|---|---|---|
| `signoff run`, whole | SIGNOFF PASS | `eco/lichen.toml` PASS, 29 passed, frozen against release 1.0 and goals met; `signoff/lichen.toml` PASS, 28 passed |
| ECO, sign-off's frozen check | ports, pins, pin order, outline, placement and clock tree kept | 16 cells added, 0 removed, 0 resized, 0 moved, 199 nets rerouted |
| setup at SS, TT, FF | 0 | +0.7, +98.2, +145.2 ps |
| hold at SS, TT, FF | 0 | +2.4, +4.7, +0.6 ps |
| slew, capacitance | 320 ps, Liberty | 305.2 ps worst at SS, none over |
| clock skew and insertion, core_clk at SS | 80 ps, 350 ps | 71.2 ps, 322.5 ps (macro clock pins included) |
| clock skew and insertion, fabric_clk at SS | 80 ps, 350 ps | 23.0 ps, 236.0 ps |
| lane tree insertion at SS | 170 ps (plan) | 147.1 to 163.6 ps |
| clock pin slew at TT | 60 ps | 54.7 ps |
| Gray bus spread and delay, SS and FF | 120 ps, 600 ps | 59.7 ps worst spread, 151.1 ps worst delay (table below) |
| static IR drop | 3% | 2.64% VDD, 2.78% VSS |
| DRC, LVS | clean | 0 violations, LVS passes |
| SLVT share | at most 25% | 14.8% of cells |
| cells (synthesis) | about 48,000, at most 96,000 | 46,799 in the patched copy's synthesis (42,827 without ties and buffers), which equiv compares with the ECO's netlist; 47,320 in release 1.0's |
| die outline | 27,360 um2, about 1.4:1 | 194.83 x 140.40 um, 27,354 um2 |
| utilization, logic and macros | 52% at floorplan | 52.6% at floorplan, 59.6% final (`make design-report`) |
| record interval (bench) | at most 2.72 core cycles | 2.71 |
| readout walk at the full link rate | 5.44 core cycles a record, no beat gap over 87 | 3.70, longest gap 14 |
| buffer read to bank write | at most 8 core cycles | 4 |
| lane skew and clock offset | 48 words, 300 ppm each way | 48.21 to 49.79 words, lanes at +300, -300, 0, -300 ppm, at least one slip each way |
| bench runs on RTL and netlists | all pass | 12 of 12, gate simulation 24 of 24 |
| coverage, lines and branches | 90% each | 99.0%, 98.5% |
| mutants | 85% of all, 70% of control | 29 of 30, 20 of 20 |
| scan shift, final netlist | every chain | 16 chains, 8,310 flops |
| control outputs after reset | none unknown | pass |
| power at TT | none | 104.9 mW, 80.4 mW of it in the macros |

The Gray buses, from `make gray-report` on the ECO's final database of run release-1.2 pass 2:

| bus | spread SS | delay SS | spread FF | delay FF |
|---|---|---|---|---|
| lane 0 write pointer | 22.3 ps | 104.1 ps | 12.4 ps | 51.9 ps |
| lane 0 read pointer | 42.1 ps | 126.4 ps | 26.8 ps | 62.2 ps |
| lane 1 write pointer | 19.8 ps | 102.7 ps | 10.2 ps | 51.2 ps |
| lane 1 read pointer | 59.7 ps | 144.0 ps | 29.9 ps | 69.4 ps |
| lane 2 write pointer | 19.4 ps | 103.9 ps | 10.1 ps | 52.2 ps |
| lane 2 read pointer | 20.2 ps | 124.2 ps | 11.0 ps | 61.1 ps |
| lane 3 write pointer | 23.9 ps | 103.2 ps | 12.7 ps | 51.9 ps |
| lane 3 read pointer | 41.3 ps | 151.1 ps | 21.4 ps | 74.8 ps |

How each stage times and repairs the design is in doc/closure.rst, and every
run is listed in `runs/runs.csv` with a record in `runs/`.

## Status

**Release 1.2: commit aaf5469** (run release-1.2). **RTL freeze: commit
782fd7a.** From the freeze on, a change to `rtl/` needs a reason from a report,
a review finding or a failing test, named in its commit message.

| version | commit | run | change | verdict |
|---|---|---|---|---|
| 1.0 | 46bb182 | release-1.0 | first release, signed off first at commit 9b4e301 (run hold-budget) | SIGNOFF PASS, 28 passed; `--release` PASS, 29 passed |
| 1.1 | 67cc20b | release-1.1 | lane status cleared by a lane reset, as a functional ECO on release 1.0's routed database | SIGNOFF PASS, 29 passed, frozen against 1.0; `--release` PASS, 30 passed |
| 1.2 | aaf5469 | release-1.2 | layout identical to 1.1; ECO as a patch on the frozen design; rebuilds without history | `eco/lichen.toml` SIGNOFF PASS, 29 passed, frozen against 1.0 and goals met; `signoff/lichen.toml` SIGNOFF PASS, 28 passed; `--release` on `eco/lichen.toml` PASS, 30 passed |

The repository carries no tags: a release is known by its commit. Run
release-1.2 pass 2 is one `make signoff RECORD=1` from a shallow clone of
aaf5469 (`git clone --depth 1`, no history) with an empty build folder. It
rebuilt release 1.0 from the tree with figures equal to run release-1.0's and
a DEF equal to the one built from 46bb182's files, applied the patches and the
ECO with a DEF equal to release 1.1's, signed off both configurations, and
passed every own check, the views and compare-model (3 h 8 min). Then
`signoff run eco/lichen.toml --release` on the same build passed, 30 passed,
in 26 min (runs/release-1.2.rst). Run
release-1.1 built every stage from a clean clone of 37c2b19, and then ran
sign-off, the own checks and the views again at 67cc20b, which only changes how
the scan shift finds its chain list. A clean clone of 67cc20b, built from
nothing by `make signoff RECORD=1`, then gave SIGNOFF PASS with every own check
passing and the same recorded figures, and `--release` passed on that build
(runs/release-1.1.rst).

### How the tree holds the releases

The tree holds release 1.0's design as it was signed off: `rtl/`, `model/`,
`tb/`, `tests/`, `constraints/`, the flow's stage scripts and
`signoff/lichen.toml`. `make base` rebuilds its final database in
`build/lichen/` from them, with no git command, and checks its figures against
run release-1.0's. The lane status change is an ECO on that database. Its RTL,
model, testbench and proof changes are the patches in `eco/`, which make
applies to a copy in `build/eco/source/`, and `flow/eco_lane_status.tcl` makes
the layout change, followed by the ECO, final and GDS stages in
`build/eco/lichen/`. `eco/lichen.toml` signs the ECO off with a `[frozen]`
table against release 1.0's database and its own goals (no cell moved or
removed, 16 added, at most 250 nets rerouted). The layout equals release
1.1's, cell for cell and wire for wire.

## Open

- Setup at SS passes by 0.7 ps and hold at FF by 0.6 ps, so the design has no
  timing margin (doc/closure.rst).
- How sign-off counts 199 rerouted nets for the ECO, against the 22 nets that
  the DEF comparison finds with real changes and 236 clock nets that differ
  only by taper, was not traced (runs/release-1.2.rst).
- The DRT-1231 fix rests on a cause inferred from the wire, the router's
  window and the removal of the stop; the stop inside that window was not
  seen in the router (runs/drt-1231.rst).
- A lane reset that meets a header read of that lane in the same core cycle
  is proven only on the patched deskew alone (`make lane-clear`). The bench cannot
  reach it at the ports (runs/lane-status.rst).
- core_clk skew is 71.2 ps at SS with the macro clock pins, against 80 ps. A
  balancing fix in the tree stage cut it but lost 29 ps of setup at global
  route, and is not in the flow (runs/clock-skew.rst).
- The ECO stage's hold-buffer pass (`make eco ECO_HOLD_MARGIN=4`) is off by
  default. On release 1.0's routes it moved no other cell, routed clean in two
  rounds (60 delay cells) and passed sign-off's timing checks with hold at
  +4.0 ps at FF, but the whole sign-off and the full `make eco` loop were not
  run on it (runs/eco-buffers.rst).
- The timing models keep only the latest clock-to-output arc of each output,
  so the earliest output change reads later than in flat timing: by up to
  29.6 ps at SS on the scan outputs, and by 158.5 ps on `command_ready`,
  which the core reset's release raises through the synchronizer. The
  integration notes state a margin for each, which `make compare-model`
  holds every port to (runs/model-compare.rst).
- A take can wait without bound under back-to-back ingest at one record every
  two cycles (doc/interface.rst, Readout under ingest).
- Known limitations for integration are listed in doc/integration.rst.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which
alone decides what is signed off), Yosys with `read_slang`, SymbiYosys with
Yices, OpenROAD, Verilator, KLayout, Python 3 with pytest, and, for `make
model` only, rumur (Debian package `rumur`). The ASAP7 platform is read in
place from `$FLOW_HOME`.

## Use

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, checks that the committed vectors equal
the generated ones, measures the core path latency, runs
`signoff run signoff/lichen.toml --only lock,design,bench,coverage,mutants`,
builds the flow through global placement with its constraint, macro, supply
and floorplan checks, flushes every scan chain of that database, runs the
four-state reset simulation, proves the core reset gate of `readout_valid`,
checks the ECO procedures on a router log and on moved cells, and runs
`signoff run --early` on the placed database. For the ECO it applies the
patches to a copy, runs the patched model's tests and
`signoff run eco/lichen.toml --only lock,design,bench` on the copy, and proves
the lane clear on the patched deskew. It prints `N passed, N failed` at the end.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `global`, `place`, `cts`, `groute`, `route`, `eco`, `final`, `gds` | one stage each of release 1.0's flow from the RTL in the tree, into `build/lichen/`, rerun when the content of its inputs changes (`eco` repairs slew and hold left after detailed routing) |
| `make base` | release 1.0's GDS (`make gds`), then checks its ECO stage figures against run release-1.0's row in `runs/runs.csv` |
| `make eco-source` | copies the design, its tests and documents into `build/eco/source/` and applies the patches in `eco/`; a patch that needs fuzz or an offset stops make |
| `make release` | the lane status ECO (`flow/eco_lane_status.tcl`) on release 1.0's final database, then the ECO, final and GDS stages on it, into `build/eco/lichen/` |
| `make eco-synth` | synthesis of the patched RTL into `build/eco/lichen/synth.v`, which sign-off's equivalence check compares with the ECO's final netlist |
| `make signoff` | builds both releases from the tree, runs `signoff run` whole on `signoff/lichen.toml` (release 1.0) and on `eco/lichen.toml` (release 1.2), then the project's own checks on the ECO's final database and patched copy (`make eco-checks`), `make views` and `make compare-model`; sign-off compares its figures with `runs/signoff.csv`, and `make signoff RECORD=1` records them there instead |
| `make signoff-base`, `signoff-eco` | one of the two whole sign-off runs |
| `make eco-checks` | the floorplan check, scan shift, clock and Gray reports and SLVT share on the ECO's final database, and the reset simulation and core path test on the patched copy |
| `make eco-bench` | sign-off's lock, design and bench checks of the ECO's configuration, on the patched copy |
| `make views` | the hand-off views (GDS, abstract, SS and FF timing models, netlists, SPEF, SDC of each mode and corner) of release 1.2 in `build/eco/lichen/views/`, then `make check-views` (`VIEWS_ODB` and `VIEWS_GDS` name other sources) |
| `make check-views` | reads every view back and compares their ports, then checks an abstract with one pin taken out, which must fail |
| `make compare-model` | timing of every registered port through the SS and FF models against flat timing of the same views, held to the margins in doc/integration.rst, then the same figures against notes with `command_ready`'s hold margin at 0, which must fail |
| `make scan-shift` | shifts a pattern through all 16 chains (`SCAN_DESIGN` names the database or netlist) |
| `make reset-sim` | four-state reset simulation in Icarus (`SOURCE=build/eco/source` runs it on the patched copy, as do `make core-path` and `make test-model`) |
| `make reset-gate` | SymbiYosys proof that `readout_valid`'s register is 0 in the cycle the core reset releases, and that the synchronized core reset falls only with `core_rst_n` low, then the same proof on two broken copies of the RTL, which must fail |
| `make lane-clear` | SymbiYosys proof on the patched copy's deskew alone that a lane's copy of its CRC, overflow and lock-loss counts is 0 after each cycle of its lane clear, a header load in the same cycle included, then the same proof on a deskew whose header load wins, which must fail |
| `make eco-procs` | the ECO procedures' reading of a router log that names a pin without access point, and their count of moved cells (`tclsh`) |
| `make clock-report`, `gray-report` | skew and insertion of every clock, and the eight Gray buses, at SS and FF (`REPORT_ODB`) |
| `make clock-paths` | each clock's branches at SS and the cells on its latest and earliest clock paths (`REPORT_ODB`) |
| `make design-report` | utilization and SLVT share (`DESIGN_ODB`) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make function` | signoff's lock, design, bench, coverage and mutant checks of release 1.0's configuration |
| `make core-path` | buffer-read-to-bank-write latency test |
| `make take-probe` | the bench's `review` run with a probe in the allocator that counts the take races reached (outside CI) |
| `make model` | the two Murphi models (outside CI, about 11 minutes) |
| `make image`, `image-route` | the placed and routed layout pictures in runs/ (the routed one of release 1.2) |
| `make correlate` | splits the setup slack of the worst 100 core_clk endpoints by stage (clock latency, cells, wires, hold buffers, vias, derates) and compares the placement estimate's wire RC with the latest stage's parasitics, into `build/lichen/correlate/` (about 10 minutes on 4 threads) |

`build/` is a working folder and is not kept in the repository.

## Contents

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface, integration notes, timing closure and the design review table |
| `rtl/` | the SystemVerilog of every unit |
| `macros/` | simulation models of the four SRAM macro types |
| `model/` | Python reference model, vector generator and Murphi models |
| `tb/` | the top-level testbench and its vectors |
| `tests/` | the core path test, scan shift and reset simulations, the floorplan and hand-off view checks, bad inputs for the checks and CI steps |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis and OpenROAD scripts, one per stage, the ECO scripts and the DEF comparison |
| `signoff/` | release 1.0's sign-off configuration, the part that both configurations include, and the specification's limits (no item is pending) |
| `eco/` | the lane status ECO: its patches to the RTL, model, testbench and proofs, and its sign-off configuration |
| `runs/` | the run table, run records and the layout picture |
