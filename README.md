# Lichen

Lichen is the post-silicon trace buffer of a server I/O die. It takes trace
records from four recovered-clock lanes (781.25 MHz), closes them into a
1.0625 GHz core clock, keeps up to 512 records in 16 KB of SRAM as one chain per
source, and returns a requested chain on a 128-bit readout stream. A 576-bit
mesh bus passes through it on a 1.25 GHz fabric clock. The block is one level,
`lichen`, with 10 SRAM macros and about 48,000 cells in ASAP7, placed flat.

![Routed layout](runs/lichen_route.png)

The picture shows M4 (orange) and M5 (green) of the routed design of run
two-cycle-take (commit 8a237ee), with the macros in grey: the record banks in
two pairs along the north edge, the link and time memories at the foot of the
center column, and the lane register files on the south edge.

## Status

The design is not signed off. In run two-cycle-take the level was built from
the frozen RTL to a GDS, and `make signoff` ran sign-off whole and the
project's own checks on it (runs/two-cycle-take.rst):

    SIGNOFF FAIL lichen (not signed off): 26 passed; failed: electrical; open:
    slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is met in both modes at every corner, and the power grid, clock trees,
DRC, LVS, crossings, equivalence, exceptions and the function checks pass.
Two misses are left. Hold on 30 mesh inputs misses by 7.9 ps at FF, because
no stage repairs hold there. The `test_mode` net has 465 ps of slew at SS
against 320 ps, because placement's slew repair skipped it while case analysis
held it at 0. The flow of commit b98ef1d fixes both at their cause. A partial
run up to global route shows both fixes working, but nothing has been routed or
signed off with them yet. The project's own checks all pass on that run.

**RTL freeze: commit 782fd7a** (the allocator's two-cycle take, from the
review of doc/design_review.rst). From there on, a change to `rtl/` needs a
reason from a report, a review finding or a failing test, named in its commit
message. The die outline is fixed at 194.832 x 140.40 um (27,354 um2) in
`flow/floorplan.tcl` and checked by `make check-floorplan`.

There is no release yet. Nothing is signed off, so no commit is tagged.

| target | limit | measured | run, commit |
|---|---|---|---|
| cells (synthesis) | about 48,000, at most 96,000 | 47,320 (43,381 without ties and buffers) | two-cycle-take, 782fd7a |
| `SOURCES` | 24 to 40, nearest 48,000 cells | 36 | sources-36, dbefebe |
| record interval (bench) | at most 2.72 core cycles | 2.71 | sign-off `bench`, two-cycle-take |
| buffer read to bank write | at most 8 core cycles | 4 | `make core-path`, two-cycle-take |
| bench runs on RTL and netlists | all pass | 12 of 12 runs, gate simulation 24 of 24 | sign-off `bench`, `gatesim`, two-cycle-take |
| lane skew and clock offset | 48 words, 300 ppm each way | 49.79 words, lanes at +300 and -300 ppm, at least one slip each way | `+test=skew`, two-cycle-take |
| coverage, lines and branches | 90% each | 99.0%, 98.5% | sign-off `coverage`, two-cycle-take |
| mutants | 85% of all, 70% of control | 28 of 30 (93.3%), 20 of 20 | sign-off `mutants`, two-cycle-take |
| control outputs after reset | none unknown | pass | `make reset-sim`, two-cycle-take |
| die outline | 27,360 um2 | 194.83 x 140.40 um, 27,354 um2 | `make check-floorplan`, two-cycle-take |
| utilization, logic and macros | 52% at floorplan | 52.6% at floorplan, 59.5% final | two-cycle-take |
| placed WNS core_clk at SS | -47 ps (5% of 941) | +50.1 ps (repaired with a 50 ps margin) | two-cycle-take, 782fd7a |
| WNS core_clk after the tree, SS | 0 | +0.6 ps | two-cycle-take, 782fd7a |
| WNS core_clk at global route, SS | 0 | -27.6 ps | two-cycle-take, 782fd7a |
| WNS core_clk routed, SS | 0 | -58.6 ps | two-cycle-take, 782fd7a |
| global route overflow | none | 0 (28.2% usage) | two-cycle-take |
| detailed route | no violations | 0, 27 min 4 s on 8 threads | two-cycle-take |
| hold buffers | as few as hold needs | 4,638 after the tree, 368 at global route (7,648 and more in run gate-copies) | two-cycle-take |
| setup, sign-off | 0 at every corner | +2.4 ps SS, +96.7 ps TT, +130.8 ps FF | two-cycle-take, 8a237ee |
| hold, sign-off | 0 at every corner | +1.6 ps SS; -3.6 ps TT, -7.9 ps FF on the mesh inputs (missed) | two-cycle-take, 8a237ee |
| slew | 320 ps | 465 ps at SS on 7 pins of the `test_mode` net (missed) | two-cycle-take, 8a237ee |
| clock pin slew at TT | 60 ps | 51.9 ps | sign-off `clocks`, two-cycle-take |
| clock skew and insertion, core_clk at SS | 80 ps, 350 ps | 74.8 ps, 326.2 ps (macro clock pins included) | `make clock-report`, two-cycle-take |
| lane tree insertion at SS | 170 ps (plan) | 158.7 to 163.6 ps | `make clock-report`, two-cycle-take |
| Gray bus spread and delay, SS and FF | 120 ps, 600 ps | 61.3 ps worst spread (lane 1 read pointer, SS), 163.2 ps worst delay | `make gray-report`, two-cycle-take |
| static IR drop | 3% | 2.64% VDD, 2.78% VSS | sign-off `ir`, two-cycle-take |
| DRC, LVS | clean | 0 violations, LVS passes | sign-off, two-cycle-take |
| power at TT | none | 104.9 mW, 80.4 mW of it in the macros | sign-off `power`, two-cycle-take |
| scan shift on the final netlist | every chain | 16 chains, 8,310 flops pass | `make scan-shift`, two-cycle-take |
| SLVT share | at most 25% | 16.5% of cells | `make design-report`, two-cycle-take |
| `signoff run`, whole | SIGNOFF PASS | FAIL: electrical failed, slack open | two-cycle-take, 8a237ee |

Placed timing is at SS with ideal clocks, scan flops and clock gates in, 5% OCV
on cells and nets, 10% on the typical-only SRAM views and 28 ps of setup
uncertainty. From the tree on, clocks are propagated and port budgets count
from the mean clock arrival. Routed figures come from extraction read at each
corner, which agrees with sign-off's on the same database. Figures that rest on
the SRAMs' typical-only Liberty are estimates. The runs are listed in
`runs/runs.csv`, with a record of each in `runs/`.

Run two-cycle-take was routed at commit 782fd7a in a clean clone, and
`make signoff` then ran at commit 8a237ee, whose changes reach no stage before
the ECO stage (make found every earlier stage's inputs unchanged). Later
commits change placement and repair for the next run.

The ECO stage repairs by threshold voltage only: cells on failing setup paths
go to SLVT worst first, cells on failing hold paths to RVT, so that no cell
moves and no wire changes. The resizer's setup repair on the routed database
ran past its cap in run gate-copies and crashed in run hold-margin, and the
reroute after resized cells broke the connectivity of 8,155 nets there
(runs/hold-margin.rst).

## Open

- Hold on the mesh inputs misses by 7.9 ps at FF and 3.6 ps at TT
  (30 endpoints). The repair constraints cut hold on the mesh inputs, and the
  fabric tree had 39 ps of skew in this run against 22.5 ps in run
  hold-margin. Commit b98ef1d gives them a hold budget, as for the command and
  scan inputs. In run mesh-hold, which went as far as global route, worst hold
  there went from -18.5/-21.4 ps to +7.4/+0.4 ps at SS/FF with it
  (runs/mesh-hold.rst). It has not been routed or signed off.
- The `test_mode` net has 465 ps of slew at SS. Commit b98ef1d frees it from
  case analysis while placement repairs slew, and in run mesh-hold placement
  buffered it. Its slew at sign-off is not yet measured.
- core_clk skew is 74.8 ps at SS with the macro clock pins, close to 80 ps.
- Place-to-route correlation: of the 130 ps lost from placement to routing in
  run hold-margin, about 43 ps came at the tree, 79 ps from the placement
  estimate to the global routes and 15 ps at extraction. A calibrated
  placement estimate (`set_wire_rc -signal -resistance 4.2283e-02
  -capacitance 2.3348e-01`) put the tree stage within 13 ps of routed timing
  when timed, but it has not been run through the flow.
- The ECO stage can only swap threshold voltages. It cannot add hold buffers
  or resize a cell, because the reroute of changed nets failed.
- The timing models keep only the latest clock-to-output arc of each output,
  so the earliest output change reads later than in flat timing: by up to
  29.6 ps at SS on the scan outputs, and by 158.5 ps on `command_ready`,
  which the core reset's release raises through the synchronizer. The
  integration notes state a margin for each, which `make compare-model`
  holds every port to (run hold-budget, runs/model-compare.rst).
- `readout_ready` drives the readout's output register enable directly, so
  that one beat a cycle is possible, and `rxN_valid` passes an AND with the
  lane reset before its boundary flop; both depart from registering every
  port right at the boundary.
- A take waits at most two cycles for a fresh copy of its source's context.
  Under back-to-back ingest at one record every 2 cycles it can still wait
  without bound for its prefetch or a patch entry. The allocator Murphi model
  bounds the wait for a fresh copy, and for the other waits shows only that a
  path back to idle exists.
- A lane that stops publishing while it stays locked makes the healthy lanes
  drop frames as counted discards until it publishes again or is reset.
- The lane reset's asynchronous hazard in the core (second review, S3) cannot
  be shown in zero-delay simulation. Sign-off's crossings check, which passes
  on the final netlist, covers the synchronizer's structure.
- After a lane reset, `LANE_STATUS` shows the old counts until the next header
  is read.
- Two mutants survive in sign-off's draw of run two-cycle-take: bit 8 of the
  lane receiver's overflow-count limit, and bit 20 of the link memory model's
  read data (their reasons are in runs/take-register.rst). `make take-probe`
  reaches three of its review cases only once or twice.
- `rtl/lichen.sv` repeats its per-lane instances instead of a generate loop,
  and the top-level bench, the core path test and the reset simulation each
  instantiate `lichen` with all its ports.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which
alone decides what is signed off), Yosys with `read_slang`, SymbiYosys with
Yices, OpenROAD, Verilator, KLayout, Python 3 with pytest, and, for `make
model` only, rumur (Debian package `rumur`). The ASAP7 platform is read in place from `$FLOW_HOME`.

## Use

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, checks that the committed vectors equal
the generated ones, measures the core path latency, runs
`signoff run signoff/lichen.toml --only lock,design,bench,coverage,mutants`,
builds the flow through global placement with its constraint, macro, supply
and floorplan checks, flushes every scan chain of that database, runs the
four-state reset simulation, proves the core reset gate of `readout_valid`,
and runs `signoff run --early` on the placed
database. It prints `N passed, N failed` at the end.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `global`, `place`, `cts`, `groute`, `route`, `eco`, `final`, `gds` | one flow stage each, into `build/lichen/`, rerun when the content of its inputs changes (`eco` repairs slew and hold left after detailed routing) |
| `make signoff` | builds the level to GDS, runs `signoff run signoff/lichen.toml` whole, then the project's own checks on the final design and `make views` |
| `make views` | the hand-off views (GDS, abstract, SS and FF timing models, netlists, SPEF, SDC of each mode and corner) in `build/lichen/views/`, then `make check-views` (`VIEWS_ODB` and `VIEWS_GDS` name other sources) |
| `make check-views` | reads every view back and compares their ports, then checks an abstract with one pin taken out, which must fail |
| `make compare-model` | timing of every registered port through the SS and FF models against flat timing of the same views, held to the margins in doc/integration.rst, then the same figures against notes with `command_ready`'s hold margin at 0, which must fail |
| `make scan-shift` | shifts a pattern through all 16 chains (`SCAN_DESIGN` names the database or netlist) |
| `make reset-sim` | four-state reset simulation in Icarus |
| `make reset-gate` | SymbiYosys proof that `readout_valid`'s register is 0 in the cycle the core reset releases, and that the synchronized core reset falls only with `core_rst_n` low, then the same proof on two broken copies of the RTL, which must fail |
| `make clock-report`, `gray-report` | skew and insertion of every clock, and the eight Gray buses, at SS and FF (`REPORT_ODB`) |
| `make design-report` | utilization and SLVT share (`DESIGN_ODB`) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make function` | signoff's lock, design, bench, coverage and mutant checks |
| `make core-path` | buffer-read-to-bank-write latency test |
| `make take-probe` | the bench's `review` run with a probe in the allocator that counts the take races reached (outside CI) |
| `make model` | the two Murphi models (outside CI, about 11 minutes) |
| `make image`, `image-route` | the placed and routed layout pictures in runs/ |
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
