# Lichen

Lichen is the post-silicon trace buffer of a server I/O die. It takes trace
records from four recovered-clock lanes (781.25 MHz), closes them into a core
clock of 1.0625 GHz, or 1.125 GHz in the faster speed grade, keeps up to 512
records in 16 KB of SRAM as one chain per source, and returns a requested chain
on a 128-bit readout stream. A 576-bit mesh bus passes through it on a
1.25 GHz fabric clock. The block is one level, `lichen`, with 10 SRAM macros
and about 48,000 cells in ASAP7, placed flat.

![Routed layout](runs/lichen_route.png)

The picture shows M4 (orange) and M5 (green) of the routed design of run
release-1.2 (commit aaf5469, `make image-route`), whose layout equals release
1.1's, with the macros in grey: the record banks in two pairs along the north
edge, the link and time memories at the foot of the center column, and the
lane register files on the south edge.

## Results

These are release 1.2's figures, from run release-1.2 pass 2 (commit aaf5469,
run record *Release 1.2*). That run was `make signoff RECORD=1` from a shallow
clone beside the specification's lock of its day. It rebuilt release 1.0 from
the tree, applied the lane status ECO and ran sign-off whole at the 1.0625 GHz
grade on both configurations of that release, the project's own checks and
the views, with every step passing. Release 2.0 has not been signed off, so no
figure below describes its layout or the 1.125 GHz grade.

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
| Gray bus spread and delay, SS and FF | 120 ps, 600 ps | 59.7 ps worst spread, 151.1 ps worst delay |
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

Every Gray bus is listed in *Lichen build and checks*, section Gray bus
report. How each stage times and repairs the design is given in *Lichen timing
closure*, and every run is listed in `runs/runs.csv` with a record in `runs/`.

## Status

HEAD is release 2.0, in progress. It has the lane status change in the RTL and
a new layout closed at the 1.125 GHz grade, with the same boundary as release
1.2. One build is signed off at both speed grades, with
`signoff/lichen.toml` (1.0625 GHz) and `signoff/lichen-1125.toml` (1.125 GHz).
It has not been signed off yet.

**Release 1.2: commit aaf5469** (run release-1.2). **RTL freeze: commit
782fd7a.** From the freeze on, a change to `rtl/` needs a reason from a report,
a review finding or a failing test, named in its commit message.

| version | commit | run | change | verdict |
|---|---|---|---|---|
| 1.0 | 46bb182 | release-1.0 | first release, signed off first at commit 9b4e301 (run hold-budget) | SIGNOFF PASS, 28 passed; `--release` PASS, 29 passed |
| 1.1 | 67cc20b | release-1.1 | lane status cleared by a lane reset, as a functional ECO on release 1.0's routed database | SIGNOFF PASS, 29 passed, frozen against 1.0; `--release` PASS, 30 passed |
| 1.2 | aaf5469 | release-1.2 | layout identical to 1.1; ECO as a patch on the frozen design; rebuilds without history | `eco/lichen.toml` SIGNOFF PASS, 29 passed, frozen against 1.0 and goals met; `signoff/lichen.toml` SIGNOFF PASS, 28 passed; `--release` on `eco/lichen.toml` PASS, 30 passed |
| 2.0 | in progress | none yet | new layout closed at 1.125 GHz, lane status change in the RTL, both speed grades | not signed off |

Releases 1.0 to 1.2 stay buildable from their own commits. A shallow clone
(`git clone --depth 1`) of the release's commit, placed beside the
specification's lock of its day, which held only the 1.0625 GHz limits file,
runs `make signoff`. How release 1.2 held its ECO is described in *Lichen
build and checks*, section Releases.

## Open

- In release 1.2, setup at SS passes by 0.7 ps and hold at FF by 0.6 ps, so
  that layout has no timing margin (*Lichen timing closure*).
- The DRT-1231 fix rests on a cause inferred from the wire, the router's
  window and the removal of the stop. The stop inside that window was not
  seen in the router (run record *DRT-1231 on reloaded routes*).
- A lane reset that meets a header read of that lane in the same core cycle
  is proven only on the deskew alone (`make lane-clear`). The bench cannot
  reach it at the ports (run record *Lane status cleared by a lane reset*).
- In release 1.2, core_clk skew is 71.2 ps at SS with the macro clock pins,
  against 80 ps. A balancing fix in the tree stage cut it but lost 29 ps of
  setup at global route, and is not in the flow (run record *Clock skew*).
- The ECO stage's hold-buffer pass (`make eco ECO_HOLD_MARGIN=4`) is off by
  default. On release 1.0's routes it moved no other cell, routed clean in two
  rounds (60 delay cells) and passed sign-off's timing checks with hold at
  +4.0 ps at FF, but the whole sign-off and the full `make eco` loop were not
  run on it (run record *ECO hold buffers*).
- The timing models keep only the latest clock-to-output arc of each output,
  so the earliest output change reads later than in flat timing: by up to
  29.6 ps at SS on the scan outputs, and by 158.5 ps on `command_ready`,
  which the core reset's release raises through the synchronizer. The
  integration notes state a margin for each, which `make compare-model`
  holds every port to (run record *Model against flat timing*).
- A take can wait without bound under back-to-back ingest at one record every
  two cycles (*Lichen interface*, section Readout under ingest).
- Known limitations for integration are listed in *Lichen integration notes*,
  section Known limitations.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which
alone decides what is signed off), Yosys with `read_slang`, SymbiYosys with
Yices, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Tcl, Python 3
with pytest, and, for `make model` only, rumur (Debian package `rumur`). The
ASAP7 platform is read in place from `$FLOW_HOME`.

## Use

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, the vector check, the core path test,
sign-off's function checks of `signoff/lichen.toml` and the lock check of
`signoff/lichen-1125.toml`, the flow through global placement with its
constraint and floorplan checks, the scan shift on that database, the
four-state reset simulation, the reset gate and lane clear proofs, the ECO
procedure checks and `signoff run --early` at both grades. It prints
`N passed, N failed` at the end.

The whole sign-off, which takes hours and runs outside CI, is:

    make signoff

It builds the flow to GDS in `build/lichen/`, runs `signoff run` whole on both
configurations, the project's own checks on the final database, the hand-off
views and the model comparison, and fails if any of them failed. The other
targets are described in *Lichen build and checks*.
