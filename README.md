# Lichen

Lichen is the post-silicon trace buffer of a server I/O die. It takes trace
records from four recovered-clock lanes (781.25 MHz), closes them into a
1.0625 GHz core clock, keeps up to 512 records in 16 KB of SRAM as one chain per
source, and returns a requested chain on a 128-bit readout stream. A 576-bit
mesh bus passes through it on a 1.25 GHz fabric clock. The block is one level,
`lichen`, with 10 SRAM macros and about 48,000 cells in ASAP7, placed flat.

## Status

The design is not signed off. In run gate-copies the level was built with
`make gds` in a clean build folder, from synthesis through clock trees, global
and detailed routing to a GDS, and `signoff run` ran whole on it
(runs/gate-copies.rst). Detailed routing finished with no violations. Timing
is not closed: core_clk misses setup by 104.0 ps at SS on the allocator's
one-cycle take, which the current RTL has replaced by a two-cycle take that has
not been through the flow yet, and in shift mode the lane resets miss removal by 38.3 ps. Clock slew at TT
(13 pins) and IR drop are open. Every other check of sign-off passes.

![Routed layout](runs/lichen_route.png)

The picture shows M2 to M5 of the routed design of run gate-copies (flow of
commit c3db16d), with the macros in grey.

| target | limit | measured | run, commit |
|---|---|---|---|
| cells (synthesis) | about 48,000, at most 96,000 | 47,417 (43,068 without ties and buffers) | gate-copies, c3db16d |
| `SOURCES` | 24 to 40, nearest 48,000 cells | 36 | sources-36, dbefebe |
| record interval (bench) | at most 2.72 core cycles | 2.71 | sign-off `bench`, take-register |
| buffer read to bank write | at most 8 core cycles | 4 | `make core-path`, take-register |
| bench runs on RTL | all pass | 12 of 12 runs | sign-off `bench`, take-register |
| coverage, lines and branches | 90% each | 99.0%, 98.5% | sign-off `coverage`, take-register |
| mutants | 85% of all, 70% of control | 27 of 30 (90.0%), 20 of 20 | sign-off `mutants`, take-register |
| control outputs after reset | none unknown | pass | `make reset-sim`, take-register |
| placed WNS core_clk at SS | -47 ps (5% of 941) | +39.7 ps (repaired with a 50 ps margin) | gate-copies, 5e919b4 |
| placed WNS fabric_clk at SS | -40 ps | +92.9 ps | gate-copies, 5e919b4 |
| placed WNS rx0_clk to rx3_clk at SS | -64 ps | +343.0 ps or more | gate-copies, 5e919b4 |
| WNS core_clk after the tree, SS | 0 | -15.6 ps | gate-copies, c3db16d |
| worst hold after the tree | 0 | +15.5 ps at SS, +14.2 ps at FF | gate-copies |
| global route overflow | none | 0 (30.1% usage) | gate-copies |
| WNS core_clk at global route, SS | 0 | -80.8 ps | gate-copies |
| WNS fabric_clk at global route, SS | 0 | +13.1 ps | gate-copies |
| worst hold at global route | 0 | +6.7 ps at SS, +5.7 ps at FF | gate-copies |
| detailed route | no violations | 0 after 7 iterations, 49 min 43 s | gate-copies |
| clock skew, core_clk | 80 ps | 47.8 ps at SS, 45.4 ps at FF | `make clock-report` on the final database, gate-copies |
| clock insertion, core_clk at SS | 350 ps | 321.2 ps | `make clock-report` on the final database, gate-copies |
| lane tree insertion at SS | 100 ps (plan) | 146.6 to 163.5 ps (missed) | `make clock-report` on the final database, gate-copies |
| Gray bus spread and delay | 120 ps, 600 ps | 97.1 ps worst spread (lane 1 read pointer, SS), 244.7 ps worst delay | `make gray-report` on the final database, gate-copies |
| `signoff run`, whole | SIGNOFF PASS | FAIL: open slack, clocks, IR and exceptions; electrical failed only on its stale pending row | gate-copies, 91c168e |
| setup at SS, sign-off | 0 | -104.0 ps, 2,632 endpoints | gate-copies |
| hold, sign-off | 0 | functional mode passes; shift-mode removal -38.3 ps at SS (lane resets) | gate-copies |
| clock pin slew at TT | 60 ps | 89.7 ps on 13 of 8,503 pins | gate-copies |
| static IR drop | 3% | 5.35% VDD, 5.56% VSS, with macros at Liberty power plus the limits' figure | gate-copies |
| power at TT | none | 104.0 mW, 80.4 mW of it in the macros | sign-off `power`, gate-copies |
| scan shift on the final netlist | every chain | 16 chains, 8,247 flops pass | `make scan-shift`, gate-copies |
| SLVT share | at most 25% | 14.0% of cells | `make design-report` on the final database, gate-copies |
| utilization at floorplan | 52% | 52.6% (cells and macros over the core, after rounding to the row grid) | bank-row-memories, 75878a7 |
| die outline | from 52% at 1.4:1 | 194.83 x 140.40 um, 27,354 um2 (core 190.51 x 136.08 um) | bank-row-memories, 75878a7 |

Placed timing is at SS with ideal clocks, scan flops and clock gates in, 5% OCV
on cells and nets, 10% on the typical-only SRAM views and 28 ps of setup
uncertainty. From the tree on, clocks are propagated and port budgets count
from the mean clock arrival. Routed figures come from extraction read at each
corner, which agrees with sign-off's on the same database. Figures that rest on
the SRAMs' typical-only Liberty are estimates. The runs are listed in
`runs/runs.csv`, with a record of each in `runs/`. The flow scripts of run
gate-copies are those of the current commit, except that the ECO stage's setup
repair was tried and removed (runs/gate-copies.rst), so its final database is
the routed one, which the current ECO stage passes through.

The RTL is not ready to freeze. In run gate-copies setup missed by 104.0 ps
at SS on the allocator's take, which read the walk source's context, compared
it with all 36 tails and decided in one cycle. The take now decides from a copy
of that context registered a cycle earlier (runs/take-register.rst). On the
allocator alone, synthesized at SS without wires, its worst path went from
+124.0 ps (the take) to +225.6 ps, where the ingest update now sets it. That
path was about -64 ps after routing in run gate-copies. The level has not been
synthesized, placed or routed with the two-cycle take. The die outline at 52%
starting utilization is 194.83 x 140.40 um, 27,354 um2.

## Open

- Setup at SS is -104.0 ps on core_clk (2,632 endpoints) in run gate-copies,
  set by the allocator's one-cycle take. The two-cycle take that replaces it
  and the ingest update behind it have not been timed on a placed design. On the routed database, setup repair on extracted
  parasitics reached -53.8 ps but did not stop at its move cap, so the ECO
  stage repairs slew and hold only.
- In shift mode the lane reset ports miss removal by up to 38.3 ps at the core's
  lane reset synchronizers against their core-clock budget, because the flow
  repairs hold in functional mode only.
- Clock pin slew at TT is 89.7 ps against 60 ps on 13 pins of the readout's
  queue registers. The lane trees are 147 to 164 ps at SS against the plan's
  100 ps.
- Static IR drop is 5.35% on VDD and 5.56% on VSS at the lane register files.
  A grid with M7 straps every 10 um, wider M8 and M9 straps and M7 straps over
  the register files was estimated at about 2.7% on the database of run
  full-pass, but not routed. Sign-off counts each macro at its Liberty power
  plus the figure of the specification's limits (8.1 mW for a register file),
  where the requirements state 3 mW and 6 mW.
- Sign-off's exception audit times no recovery or removal path, so the
  shift-mode hold cut on a lane clock's reset budget into the core reads as
  matching no path. It stands as a 'tool:' row in `signoff/pending`. Sign-off's
  shift-mode removal report of run full-pass showed the paths it cuts
  (rx1_rst_n into u_lane_core_reset1, -210.8 ps), and that failure is gone in
  run gate-copies.
- `readout_ready` drives the readout's output register enable directly, so
  that one beat a cycle is possible, and `rxN_valid` passes an AND with the
  lane reset before its boundary flop; both depart from registering every
  port right at the boundary.
- A take waits at most two cycles for a fresh copy of its source's context.
  Under back-to-back ingest at one record every 2 cycles it can still wait
  without bound for its prefetch or a patch entry; at the specified 2.72 cycles
  the readout got 0.78 to 0.92 of the ingest rate with the one-cycle take. The
  allocator Murphi model bounds the wait for a fresh copy, and for the other
  waits shows only that a path back to idle exists.
- A lane that stops publishing while it stays locked makes the healthy lanes
  drop frames as counted discards until it publishes again or is reset.
- The lane reset's asynchronous hazard in the core (second review, S3) cannot
  be shown in zero-delay simulation, and the part of `test=review` that sweeps
  its phase passes on the old RTL too. Sign-off's crossings check, which
  passes on the final netlist, covers the synchronizer's structure.
- After a lane reset, `LANE_STATUS` shows the old counts until the next header
  is read.
- Three mutants survive, listed in runs/take-register.rst with their reasons.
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
| `make synth`, `floorplan`, `pdn`, `global`, `place`, `cts`, `groute`, `route`, `eco`, `final`, `gds` | one flow stage each, into `build/lichen/`, rerun when the content of its inputs changes (`eco` repairs slew and hold left after detailed routing) |
| `make signoff` | builds the level to GDS, runs `signoff run signoff/lichen.toml` whole, then the project's own checks on the final design and `make views` |
| `make views` | the hand-off views (GDS, abstract, SS and FF timing models, netlists, SPEF, SDC of each mode and corner) in `build/lichen/views/`, then `make check-views` (`VIEWS_ODB` and `VIEWS_GDS` name other sources) |
| `make check-views` | reads every view back and compares their ports, then checks an abstract with one pin taken out, which must fail |
| `make compare-model` | port timing of the SS and FF models against flat timing of the same views |
| `make scan-shift` | shifts a pattern through all 16 chains (`SCAN_DESIGN` names the database or netlist) |
| `make reset-sim` | four-state reset simulation in Icarus |
| `make clock-report`, `gray-report` | skew and insertion of every clock, and the eight Gray buses, at SS and FF (`REPORT_ODB`) |
| `make design-report` | utilization and SLVT share (`DESIGN_ODB`) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make function` | signoff's lock, design, bench, coverage and mutant checks |
| `make core-path` | buffer-read-to-bank-write latency test |
| `make take-probe` | the bench's `review` run with a probe in the allocator that counts the take races reached (outside CI) |
| `make model` | the two Murphi models (outside CI, about 11 minutes) |
| `make image` | the layout picture in runs/ |
| `make correlate` | splits the setup slack of the worst 100 core_clk endpoints by stage (clock latency, cells, wires, hold buffers, vias, derates) and compares the placement estimate's wire RC with the latest stage's parasitics, into `build/lichen/correlate/` (about 10 minutes on 4 threads) |

`build/` is a working folder and is not kept in the repository.

## Contents

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface, integration notes and the design review table |
| `rtl/` | the SystemVerilog of every unit |
| `macros/` | simulation models of the four SRAM macro types |
| `model/` | Python reference model, vector generator and Murphi models |
| `tb/` | the top-level testbench and its vectors |
| `tests/` | the core path test, scan shift and reset simulations, the floorplan and hand-off view checks, bad inputs for the checks and CI steps |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | the run table, run records and the layout picture |
