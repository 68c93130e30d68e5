# Lichen

Lichen is the post-silicon trace buffer of a server I/O die. It takes trace
records from four recovered-clock lanes (781.25 MHz), closes them into a
1.0625 GHz core clock, keeps up to 512 records in 16 KB of SRAM as one chain per
source, and returns a requested chain on a 128-bit readout stream. A 576-bit
mesh bus passes through it on a 1.25 GHz fabric clock. The block is one level,
`lichen`, with 10 SRAM macros and about 48,000 cells in ASAP7, placed flat.

## Status

The design is not signed off. In run full-pass the level was built from
synthesis through clock trees, global and detailed routing to a GDS, and
`signoff run` ran whole on it (runs/full-pass.rst). Detailed routing finished
with no violations. Timing is not closed: setup after the tree was left to an
ECO stage that this run did not reach, so core_clk misses setup by 151 ps at
SS, and a few port and reset paths miss hold. The bench, coverage, mutants,
scan shift, equivalence, crossings, DRC, LVS and the other layout checks
pass; IR drop, clock slew and four slew limits are open.

![Routed layout](runs/lichen_route.png)

The picture shows M2 to M5 of the routed design of run full-pass (commit
5905b54), with the macros in grey.

| target | limit | measured | run, commit |
|---|---|---|---|
| cells (synthesis) | about 48,000, at most 96,000 | 47,417 (43,068 without ties and buffers) | bank-row-memories, 75878a7 |
| `SOURCES` | 24 to 40, nearest 48,000 cells | 36 | sources-36, dbefebe |
| record interval (bench) | at most 2.72 core cycles | 2.71 | `test=throughput`, d8b1b18 |
| buffer read to bank write | at most 8 core cycles | 4 | `make core-path`, 9173a7f (CI) |
| bench runs on RTL | all pass | 12 of 12 | signoff `bench`, d8b1b18 |
| coverage, lines and branches | 90% each | 99.0%, 98.4% | signoff `coverage`, d8b1b18 |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | signoff `mutants`, d8b1b18 |
| scan shift, 16 chains | every chain | 8,247 flops pass | `make scan-shift`, bank-row-memories |
| control outputs after reset | none unknown | pass | `make reset-sim`, 9173a7f (CI) |
| placed WNS core_clk at SS | -47 ps (5% of 941) | +39.7 ps (repaired with a 50 ps margin) | full-pass, d043944 |
| placed WNS fabric_clk at SS | -40 ps | +92.9 ps | full-pass, d043944 |
| placed WNS rx0_clk to rx3_clk at SS | -64 ps | +343.0 ps or more | full-pass, d043944 |
| global route overflow | none | 0 | full-pass |
| WNS core_clk at global route, SS | 0 | -112.2 ps, 2,629 endpoints (setup not repaired after the tree) | full-pass |
| WNS fabric_clk at global route, SS | 0 | -30.3 ps, one mesh input | full-pass |
| worst hold at global route | 0 | -44.0 ps at SS, -30.7 ps at FF (at FF, command inputs left out of repair) | full-pass |
| clock skew, core_clk | 80 ps | 96.9 ps at SS, 88.8 ps at FF, inside the ingest record's gated branch (missed) | `make clock-report` on the tree, full-pass |
| clock insertion, core_clk at SS | 350 ps | 359.6 ps (missed); SRAM clock pins 336.3 to 359.0 ps | `make clock-report` on the tree, full-pass |
| lane tree insertion at SS | 100 ps (plan) | 153.0 to 169.5 ps (missed) | `make clock-report` on the tree, full-pass |
| Gray bus spread and delay at SS | 120 ps, 600 ps | 90.6 ps worst spread (lane 1 read pointer), 227.2 ps worst delay | `make gray-report` on the tree, full-pass |
| detailed route | no violations | 0 after 7 iterations, 59 min 40 s | full-pass |
| `signoff run`, whole | SIGNOFF PASS | FAIL: open slack, clocks, electrical and IR; every other check passes | full-pass, 5905b54 |
| setup at SS, sign-off | 0 | -151.3 ps, 2,860 endpoints (no setup repair after the tree, ECO not run) | full-pass |
| hold, sign-off | 0 | -39.0 ps at SS, -25.0 ps at FF (command inputs); shift-mode lane resets -147.6 ps | full-pass |
| clock pin slew at TT | 60 ps | 162.7 ps on 35 pins of the ingest record's gated branch | full-pass |
| static IR drop | 3% | 7.76% VDD, 9.65% VSS | full-pass |
| scan shift on the final netlist | every chain | 16 chains, 8,247 flops pass | `make scan-shift`, full-pass |
| SLVT share | at most 25% | 13.6% of cells | `make design-report` on the final database, full-pass |
| utilization at floorplan | 52% | 52.6% (cells and macros over the core, after rounding to the row grid) | bank-row-memories, 75878a7 |
| die outline | from 52% at 1.4:1 | 194.83 x 140.40 um, 27,354 um2 (core 190.51 x 136.08 um) | bank-row-memories, 75878a7 |

Placed timing is at SS with ideal clocks, scan flops and clock gates in, 5% OCV
on cells and nets, 10% on the typical-only SRAM views and 28 ps of setup
uncertainty; from the tree on, clocks are propagated and port budgets count
from the mean clock arrival. Figures that rest on the SRAMs' typical-only
Liberty are estimates. The runs are listed in `runs/runs.csv`, with a record of
each in `runs/`; runs/first-route.rst has the tree, route and sign-off
figures.

The RTL is not ready to freeze: setup after the tree misses by 151 ps at SS on
the allocator's walk from its read select into the contexts, 26 cells deep,
and whether the ECO stage closes that without pipelining the walk is not yet
known. The die outline at 52% starting utilization is 194.83 x 140.40 um,
27,354 um2.

## Open

- Setup after the tree is not repaired: the tree stage found no miss on the
  placement estimates, the global routes read -112.2 ps, and sign-off reads
  -151.3 ps. The ECO stage (`flow/eco.tcl`) is written but has not run.
  Setup repair with propagated clocks takes seconds a move.
- Hold: the command inputs (-39.0 ps at SS) are left out of repair, because a
  single numeric budget is right at one corner only; the shift-mode SDC checks
  the lane resets' lane-clock budget at core-domain synchronizers.
- The ingest record's gated branch has leaves 97 ps apart and 162.7 ps of
  clock slew at TT, which sets the core skew (96.9 ps at SS against 80) and
  insertion (359.6 ps against 350). The lane trees are 153 to 170 ps at SS
  against the plan's 100 ps.
- Static IR drop is 7.76% on VDD and 9.65% on VSS at lane 3's register file.
- The route stage's own report reads extracted timing about 290 ps better than
  sign-off: it extracts once in a session with two corners.
- Run full-pass kept a tree database built with an earlier `flow/repair.tcl`
  whose budget wrapper did not take effect, and made its final database
  without the ECO stage (runs/full-pass.rst), so `make` from a clean checkout
  does not repeat it exactly.
- `readout_ready` drives the readout's output register enable directly, so
  that one beat a cycle is possible, and `rxN_valid` passes an AND with the
  lane reset before its boundary flop; both depart from registering every
  port right at the boundary.
- Under back-to-back ingest at one record every 2 cycles, takes can wait
  without bound; at the specified 2.72 cycles the readout got 0.78 to 0.92 of
  the ingest rate. The allocator Murphi model shows that a path back to idle
  exists, but bounds no wait.
- A lane that stops publishing while it stays locked makes the healthy lanes
  drop frames as counted discards until it publishes again or is reset.
- The lane reset's asynchronous hazard in the core (second review, S3) cannot
  be shown in zero-delay simulation, and the part of `test=review` that sweeps
  its phase passes on the old RTL too. Sign-off's crossings check, which
  passes on the global-route netlist, covers the synchronizer's structure.
- After a lane reset, `LANE_STATUS` shows the old counts until the next header
  is read.
- Four mutants survive, listed in runs/function.rst with their reasons.
- `rtl/lichen.sv` repeats its per-lane instances instead of a generate loop,
  and the top-level bench, the core path test and the reset simulation each
  instantiate `lichen` with all its ports.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which
alone decides what is signed off), Yosys with `read_slang`, OpenROAD, Verilator,
KLayout, Python 3 with pytest, and, for `make model` only, rumur (Debian
package `rumur`). The ASAP7 platform is read in place from `$FLOW_HOME`.

## Use

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, checks that the committed vectors equal
the generated ones, measures the core path latency, runs
`signoff run signoff/lichen.toml --only lock,design,bench,coverage,mutants`,
builds the flow through global placement with its constraint, macro, supply
and floorplan checks, flushes every scan chain of that database, runs the
four-state reset simulation, and runs `signoff run --early` on the placed
database. It prints `N passed, N failed` at the end.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `global`, `place`, `cts`, `groute`, `route`, `eco`, `final`, `gds` | one flow stage each, into `build/lichen/`, rerun when the content of its inputs changes (`eco` repairs the timing left after detailed routing) |
| `make signoff` | builds the level to GDS, runs `signoff run signoff/lichen.toml` whole and then the project's own checks on the final design |
| `make scan-shift` | shifts a pattern through all 16 chains (`SCAN_DESIGN` names the database or netlist) |
| `make reset-sim` | four-state reset simulation in Icarus |
| `make clock-report`, `gray-report` | skew and insertion of every clock, and the eight Gray buses, at SS and FF (`REPORT_ODB`) |
| `make design-report` | utilization and SLVT share (`DESIGN_ODB`) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make function` | signoff's lock, design, bench, coverage and mutant checks |
| `make core-path` | buffer-read-to-bank-write latency test |
| `make model` | the two Murphi models (outside CI, about 11 minutes) |
| `make image` | the layout picture in runs/ |

`build/` is a working folder and is not kept in the repository.

## Contents

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface, integration notes and the design review table |
| `rtl/` | the SystemVerilog of every unit |
| `macros/` | simulation models of the four SRAM macro types |
| `model/` | Python reference model, vector generator and Murphi models |
| `tb/` | the top-level testbench and its vectors |
| `tests/` | the core path test, scan shift and reset simulations, the floorplan check, bad inputs for the checks and CI steps |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | the run table, run records and the layout picture |
