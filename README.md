# Lichen

Lichen is the post-silicon trace buffer of a server I/O die. It takes trace
records from four recovered-clock lanes (781.25 MHz), closes them into a
1.0625 GHz core clock, keeps up to 512 records in 16 KB of SRAM as one chain per
source, and returns a requested chain on a 128-bit readout stream. A 576-bit
mesh bus passes through it on a 1.25 GHz fabric clock. The block is one level,
`lichen`, with 10 SRAM macros and about 48,000 cells in ASAP7, placed flat.

![Placed layout](runs/lichen_place.png)

The picture is the placed design of run bank-row-memories (commit 75878a7), with the link and time memories at the foot of the bank row.

## Status

The design is not signed off. The full RTL with all ten macros synthesizes,
the bench passes on the RTL with coverage and mutants in CI, every scan chain
shifts, and the design is placed on the designed floorplan with every clock
within its placement target. The clock trees are built and the design routes
globally with no overflow, but setup and hold are not yet repaired after the
tree, and detailed routing had not converged when this was written, so there
is no GDS and no whole `signoff run` yet. Sign-off's logic, gate-level and
layout checks that need no routing pass on the global-route database.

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
| placed WNS core_clk at SS | -47 ps (5% of 941) | -0.3 ps | bank-row-memories, 75878a7 |
| placed WNS fabric_clk at SS | -40 ps | +92.9 ps | bank-row-memories, 75878a7 |
| placed WNS rx0_clk to rx3_clk at SS | -64 ps | +343.0 ps or more | bank-row-memories, 75878a7 |
| global route overflow | none | 0 | first-route |
| WNS core_clk at global route, SS | 0 | -106.9 ps (no repair after the tree) | first-route |
| worst hold at global route | 0 | -117.5 ps at FF (no repair) | first-route |
| clock skew, core_clk at SS | 80 ps | 60.5 ps over registers, 98.8 ps with SRAM clock pins (missed) | `make clock-report`, first-route |
| clock insertion, core_clk at SS | 350 ps | 337.0 ps to registers, 375.2 ps to bank clocks (missed) | `make clock-report`, first-route |
| lane tree insertion at SS | 100 ps (plan) | 131.6 to 177.9 ps (missed) | `make clock-report`, first-route |
| Gray bus spread and delay | 120 ps, 600 ps | lane 1 read pointer 129.0 ps spread at SS (missed), 213.7 ps delay; FF passes | `make gray-report`, first-route |
| SLVT share | at most 25% | 14.6% of cells | `make design-report`, first-route |
| utilization at floorplan | 52% | 52.6% (cells and macros over the core, after rounding to the row grid) | bank-row-memories, 75878a7 |
| die outline | from 52% at 1.4:1 | 194.83 x 140.40 um, 27,354 um2 (core 190.51 x 136.08 um) | bank-row-memories, 75878a7 |

Placed timing is at SS with ideal clocks, scan flops and clock gates in, 5% OCV
on cells and nets, 10% on the typical-only SRAM views and 28 ps of setup
uncertainty; from the tree on, clocks are propagated and port budgets count
from the mean clock arrival. Figures that rest on the SRAMs' typical-only
Liberty are estimates. The runs are listed in `runs/runs.csv`, with a record of
each in `runs/`; runs/first-route.rst has the tree, route and sign-off
figures.

The RTL is not ready to freeze: timing after the tree has not been repaired,
so the allocator's take and ingest paths, which set the core clock, may still
need RTL work.

## Open

- Setup and hold repair after the clock tree: `flow/global_route.tcl` now
  repairs with the port budgets read from the ideal edge, because with the
  reference pin at the mean clock arrival every repair move retimed the whole
  design. A whole run of it has not been made (runs/first-route.rst).
- Detailed routing of run first-route had not converged when this was
  written, so there is no GDS, and the routing, antenna, DRC, LVS, timing,
  power and IR checks of sign-off have not run on a routed design.
- The SRAM clock pins hang on the nearest leaf of the register tree and arrive
  up to 38 ps after the latest register, which breaks the 80 ps skew and 350 ps
  insertion of core_clk; the lane trees are padded to their clock gates'
  branches and miss the plan's 100 ps.
- The lane 1 read pointer's bits reach their first synchronizer stage 129.0 ps
  apart at SS on the global-route database, against 120 ps.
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
| `make synth`, `floorplan`, `pdn`, `global`, `place`, `cts`, `groute`, `route`, `final`, `gds` | one flow stage each, into `build/lichen/`, rerun when the content of its inputs changes |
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
