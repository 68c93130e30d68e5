# Lichen

Lichen is the post-silicon trace buffer of a server I/O die. It takes trace
records from four recovered-clock lanes (781.25 MHz), closes them into a
1.0625 GHz core clock, keeps up to 512 records in 16 KB of SRAM as one chain per
source, and returns a requested chain on a 128-bit readout stream. A 576-bit
mesh bus passes through it on a 1.25 GHz fabric clock. The block is one level,
`lichen`, with 10 SRAM macros and about 48,000 cells in ASAP7, placed flat.

![Placed layout](runs/lichen_place.png)

The picture is the placed design of run review-fixes (commit d8b1b18).

## Status

The design is not signed off. The full RTL with all ten macros synthesizes,
the bench passes on the RTL with coverage and mutants in CI, and the design is
placed on the designed floorplan with every clock within its placement
target. The clock tree, routing and everything after them are not built in a
recorded run yet.

| target | limit | measured | run, commit |
|---|---|---|---|
| cells (synthesis) | about 48,000, at most 96,000 | 48,936 | review-fixes, d8b1b18 |
| `SOURCES` | 24 to 40, nearest 48,000 cells | 36 | sources-36, dbefebe |
| record interval (bench) | at most 2.72 core cycles | 2.71 | `test=throughput`, d8b1b18 |
| buffer read to bank write | at most 8 core cycles | 4 | `make core-path`, dbefebe |
| bench runs on RTL | all pass | 12 of 12 | signoff `bench`, d8b1b18 |
| coverage, lines and branches | 90% each | 99.0%, 98.4% | signoff `coverage`, d8b1b18 |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | signoff `mutants`, d8b1b18 |
| placed WNS core_clk at SS | -47 ps (5% of 941) | -6.3 ps | review-fixes, d8b1b18 |
| placed WNS fabric_clk at SS | -40 ps | +1.0 ps | review-fixes, d8b1b18 |
| placed WNS rx0_clk to rx3_clk at SS | -64 ps | +346.2 ps or more | review-fixes, d8b1b18 |
| SLVT share | at most 25% | 21.2% (synthesis) | review-fixes, d8b1b18 |
| utilization at floorplan | 52% | 51.2% | review-fixes, d8b1b18 |

Placed timing is at SS with ideal clocks, scan flops and clock gates in, 5% OCV
on cells and nets, 10% on the typical-only SRAM views and 28 ps of setup
uncertainty. Figures that rest on the SRAMs' typical-only Liberty are
estimates. The runs are listed in `runs/runs.csv`, with a record of each in
`runs/`.

## Open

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
  be shown in zero-delay simulation. The part of `test=review` that sweeps its
  phase passes on the old RTL too; the synchronizer is left to sign-off's
  crossings check, which needs a final netlist.
- A global route of the SOURCES 36 placement of run sources-36 left 585
  overflowing edges (30 rounds), mostly on M6 where the west bank pair and
  lane 1's regfile block M1 to M4 (runs/congestion-sources-36.rst).
- After a lane reset, `LANE_STATUS` shows the old counts until the next header
  is read.
- Clock tree, routing, ECO, power and IR drop, DRC and LVS, gate-level
  simulation, equivalence and the hand-off views are not in a recorded run
  yet. Every check of `signoff run` beyond lock, design, bench, coverage and
  mutants is open, and is listed in `signoff/pending`.
- The scan shift simulation through every chain and the four-state reset
  simulation are not in CI yet.
- Four mutants survive, listed in runs/function.rst with their reasons.
- `rtl/lichen.sv` repeats its per-lane instances instead of a generate loop.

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
