# Lichen

Lichen is the post-silicon trace buffer of a server I/O die. It takes trace
records from four recovered-clock lanes (781.25 MHz), closes them into a core
clock of 1.0625 GHz, or 1.125 GHz in the faster speed grade, keeps up to 512
records in 16 KB of SRAM as one chain per source, and returns a requested chain
on a 128-bit readout stream. A 576-bit mesh bus passes through it on a
1.25 GHz fabric clock. The block is one level, `lichen`, with 10 SRAM macros
and about 48,000 cells in ASAP7, placed flat.

![Routed layout](runs/lichen_route.png)

The picture shows M4 (orange) and M5 (green) of the routed layout of run
lane-marks (commit ec1d26e, drawn by `make image-route`'s command from that
build's final DEF), with the macros in grey:
the record banks in two pairs along the north edge, the link and time
memories at the foot of the center column, and the lane register files on
the south edge.

![Spare groups](runs/lichen_spares.png)

The spare groups of run lane-marks' layout, drawn by `make image-spares`'s
command from that build's final DEF and spare list (commit ec1d26e): red
squares hold spare gates and `core_clk` flops, blue ones also spare flops of a
lane clock. The macros are grey and the M5 straps faint green. The pool took
47 groups and 925 cells there, 1.67% of the standard cells and 122.68 um2.

## Results

Every figure is from one build, run lane-marks (runs/lane-marks.rst): `make
gds` in a clone of commit aeabca0 on 8 threads from an empty build folder,
with its ECO stage run again in a clone of commit ec1d26e, which adds the
stage's clock skew step, from the same routed database. It is the layout with
the lane marks, the lane and deskew mends, the spare pool and the
synchronizer pairs. It is signed off at both grades.

| target | limit | 1.0625 GHz (`lichen`) | 1.125 GHz (`lichen-1125`) |
|---|---|---|---|
| `signoff run`, whole | SIGNOFF PASS | PASS, 28 passed | PASS, 28 passed |
| setup at SS, TT, FF | 0 | +45.1, +113.8, +153.3 ps | +15.6, +113.8, +153.3 ps |
| hold at SS, TT, FF | 0 | +12.2, +10.0, +3.9 ps | +12.2, +10.0, +3.9 ps |
| core_clk skew and insertion at SS, macro pins in | 80 ps, 350 ps | 71.7 ps, 313.7 ps | the same |
| lane clock skew and insertion at SS, macro pins in | 80 ps; 170 ps (plan) | 14.4 to 41.5 ps; 147.9 to 161.0 ps | the same |
| static IR drop | 3% | 1.62% | 1.68% |
| power at TT (workload) | goal: 74.0 mW and 75.0 mW | 73.2 mW | 74.3 mW |
| standard cell area (`cell_area_um2`) | goal: under 8,176.77 um2 | 8,058.0 um2 | the same |
| DRC, LVS, equivalence, crossings | clean | pass | the same |
| SLVT share | at most 25% (release 2.2: 13.2%) | 4.9% of cells | the same |
| cells (synthesis) | about 48,000, at most 96,000 | 48,008 (44,194 without ties and buffers) | the same |
| record interval (bench) | at most 2.72 core cycles | 2.71 | 2.71 (bench at 1.0625 GHz) |
| lane skew and clock offset | 48 words, 300 ppm each way | 49.79 words, at least one slip each way | the same |
| bench runs on RTL and netlists | all pass | 20 of 20, gate simulation 24 of 24 | the same |
| coverage, mutants | 90%; 85% and 70% | 98.9% lines, 97.7% branches; 93.3%, 100% | the same |
| fault bench (`make faults`) | all pass | 10 runs and 16 random starts | the same |
| early and late models against flat timing (`make compare-model`) | within 3 ps | within 0.6 ps at SS and FF | the same |
| synchronizer pairs (`make sync-pairs`) | adjacent, nothing between | 74 of 74 abutting, no cell, QN to D 0.0 to 0.2 ps, hold at least +8.0 ps (FF) | the same |

Release 2.1's figures, the last released layout, are in runs/release-2.1.rst.
The Gray buses, the timing of each stage and every run are in *Lichen build
and checks*, *Lichen timing closure* and `runs/`.

## Status

**Lane marks: commit aeabca0, signed off at commit ec1d26e** (run
lane-marks).
A locked lane publishes a mark, a header entry alone, in place of every frame
that it does not store: a bad frame at any CRC error count, and a frame
skipped for want of room when one entry is free. The deskew tells a mark by
the two lowest bits of its CRC error field against the core's copy of the
count, which stays at `16'hFFFF` once saturated. Before, a saturated count
left the bad frame's mark out and a skipped frame had none, and from about 24
words of skew either cost the earliest lane a second, good frame. The fault
bench's runs `crc_saturated` and `skip_back_to_back` fail on the RTL before
and pass now. The layout built from aeabca0 passed every stage, but its
`core_clk` tree left two registers 83.8 ps before the latest sink, behind a
gate copy that the tree stage had clocked early for setup. Commit ec1d26e
gives the ECO stage a first step that takes the tree buffers feeding only
such early sinks to RVT; run again on the same routes, it brought the skew to
71.7 ps, and the layout passed sign-off whole at both grades, with the goals
in, and every own check (runs/lane-marks.rst).

**Lane and deskew mends: commit a088d1f, signed off at commit a4df9eb**
(run placer-buffers). A
frame whose release has started is now released whole when a lane loses lock,
and a lane reset during a release counts a discard only if records were lost.
A hunting lane locks on a good frame that it had no room to store, so a lane
can no longer hunt for ever behind its full buffer. A locked lane publishes a
bad frame's header alone, and the deskew drops that frame on every lane at
once, so one CRC error costs only its own frame up to 48 words of skew. The
core reset clears the allocator's walk source. The 74 synchronizer pairs are
placed abutting and fixed, with nothing between their stages. A second bench
of the top, `tests/faults/lichen_faults_tb.sv`, holds a run for each fault,
each failing on the RTL before the mends, and the lane model checks the new
rules (runs/lane-mends.rst). The first layout with the mends, run mends,
passed every sign-off check at both grades but the area goal: the mends add
about 96 um2 of logic, and its final database held 8,200.7 um2 against
8,176.7 um2. Its placement stages had put large buffers where smaller ones
serve: 416 BUFx16f among 433 slew buffers, 415 of which drive `scan_en`, and
a BUFx12f or BUFx16f on each mesh input. With buffers above BUFx8 barred while
the placer and the placement repair run (commits 39d3f32 and a4df9eb), run
placer-buffers holds 8,012.3 um2 and passed sign-off whole at both grades
(runs/placer-buffers.rst).

**Release 2.1: commit d28a1f1** (run release-2.1): release 2.0's function and
boundary with its power and area recovered at both grades. Each macro clock
pin has a clock gate enabled by the macro's own enable, the scan chains are
restitched by leaf group once the clock trees are built, the tree stage puts
one delay cell at each macro input and each register input that an input port
launches, and the ECO stage takes SLVT cells with setup slack back to LVT.
Power at TT on sign-off's workload fell from 105.0 to 73.0 mW at 1.0625 GHz
and from 107.6 to 74.1 mW at 1.125 GHz, the hold buffers and delay cells from
4,332 to 1,247, and standard cell area from 8,176.77 to 7,934.84 um2, with
setup at 888 ps at +16.3 ps against +15.1 and hold at +3.2 ps against +3.0.
One `make signoff` from a shallow clone of that commit, beside the lock, built
it from nothing and passed sign-off whole at both grades with the goals in,
the project's own checks, the views and compare-model, and `signoff run
--release` passed on that build for both configurations. It took two of the
three attempts that the release allowed (runs/release-2.1.rst).

**Release 2.2: not released.** It builds release 2.1's function and
boundary again with a pool of spare cells for metal-only changes and with an
early timing model beside each late one (runs/release-2.2.rst). The pool is 46
groups of 19 cells (2 scan flops on `core_clk`, NAND2, NOR2, inverters,
AOI21, OAI21, AO22, XOR2, XNOR2, a buffer, a delay cell and their own ties),
with 28 more spare flops on the lane clocks, placed after global placement so
that every `core_clk` and lane register has a group and a spare flop of its
clock within 30 um (*Lichen plan*, section Spare cells). Its spare flops are
leaves of their trees and links of their chains. The early models bring
`make compare-model` within 0.5 ps of flat timing on every port, where the
single model needed margins of up to 165 ps.

| figure (run attempt-1, commit 0c82f4f) | target | 1.0625 GHz | 1.125 GHz |
|---|---|---|---|
| `signoff run`, whole | SIGNOFF PASS | FAIL, `ir` | FAIL, `ir` |
| static IR drop | 3%; release 2.2: 2.83% | 3.24% | 3.28% |
| setup at SS | 888 ps: at least +15.1 ps | +30.9 ps | +15.0 ps |
| hold at FF | at least +3.0 ps | +3.8 ps | +3.8 ps |
| power at TT (workload) | 74.0 mW and 75.0 mW | 73.5 mW | 74.5 mW |
| standard cell area | under 8,176.77 um2 | 8,050.43 um2, spares 118.86 | the same |
| spare pool | 1 to 2% of cells, 30 um | 902 cells, 1.67%; at most 20.3 um | the same |
| model against flat timing | within 3 ps | within 0.5 ps | the same |
| core_clk skew, insertion at SS | 73.0 ps, 322.4 ps | 44.6 ps, 284.9 ps | the same |
| lane clock skew at SS | at most 44.5 ps | 12.1 to 43.9 ps | the same |
| hold buffers and delay cells | at most 1,400 | 1,121 | the same |
| SLVT share | at most 13.2% | 4.3% | the same |

Attempt 1 missed the drop, on the top row's VDD rail below the link and time
memories, which had no via to the M5 straps for 32 and 38 um, and setup at
888 ps by 0.1 ps, where the ECO stage's SLVT recovery stopped at its swap
margin. Attempt 2 (commit cd9068d) gives that row vias every 5.4 um and
makes the recovery stop 1 ps over release 2.0's +15.1 ps.
Attempt 2 cleared the drop (1.68% at 1.0625 GHz) and kept setup at 888 ps at
+16.2 ps in the ECO stage, but its new routes brought one M4 spacing fault
against a grid via above lane 2's register file, which the router did not
report, and one pin 2.4 ps over the slew limit, whose driver the recovery
had taken back to LVT. For the third attempt, the last that the release
allows, the ECO stage runs its slew step after the recovery and routes that
one net again with an M4 keep-out over the pad. On attempt 2's routes that
stage passed sign-off's routing, DRC and electrical checks. The third attempt
is still to be built from nothing and signed off whole.

The third attempt, the last that the release allows, is run mends. Its RTL
carries the lane and deskew mends, so it is no longer release 2.1's. It missed
the area goal as above, hold at FF by 0.15 ps (+2.85 ps against +3.0 ps) and
`core_clk` skew (77.0 ps with the macro clock pins, against 73.0 ps), and so has no `--release` run.
The ECO stage's reroute of attempt 2's net beside a grid via pad runs at commit
2c91c6f. From a088d1f on, the ECO stage takes such nets from `ECO_CROWDED`,
which is empty unless set.

Runs placer-buffers and lane-marks came after the third attempt and are not
attempts of release 2.2.

HEAD's RTL and flow build run lane-marks: the commits after ec1d26e change
documents and run records only. Run placer-buffers builds from commit
a4df9eb (5a64919 after it adds only comments), release 2.1 from its own
commit, d28a1f1, and release 2.0 from 4e2d454.

**RTL freeze: commit 782fd7a.** From the freeze on, a change to `rtl/` needs
a reason from a report, a review finding or a failing test, named in its
commit message.

| version | commit | run | change | verdict |
|---|---|---|---|---|
| 1.0 | 46bb182 | release-1.0 | first release, signed off first at commit 9b4e301 (run hold-budget) | SIGNOFF PASS, 28 passed; `--release` PASS, 29 passed |
| 1.1 | 67cc20b | release-1.1 | lane status cleared by a lane reset, as a functional ECO on release 1.0's routed database | SIGNOFF PASS, 29 passed, frozen against 1.0; `--release` PASS, 30 passed |
| 1.2 | aaf5469 | release-1.2 | layout identical to 1.1; ECO as a patch on the frozen design; rebuilds without history | `eco/lichen.toml` SIGNOFF PASS, 29 passed; `signoff/lichen.toml` SIGNOFF PASS, 28 passed; `--release` on `eco/lichen.toml` PASS, 30 passed |
| 2.0 | 4e2d454 | release-2.0 | new layout closed at 1.125 GHz, lane status change in the RTL, boundary equal to 1.2 | `lichen` and `lichen-1125` SIGNOFF PASS, 28 passed each; `--release` PASS on both, 29 passed each |
| 2.1 | d28a1f1 | release-2.1 | power and area recovered: macro clock gates, scan restitched by leaf group, hold repaired at its cause, SLVT recovery; boundary equal to 1.2 | `lichen` and `lichen-1125` SIGNOFF PASS, 28 passed each, goals in; `--release` PASS on both, 29 passed each |
| not released | a088d1f | mends | lane and deskew mends, spare pool, early models, synchronizer pairs placed; third attempt of 2.2 | `lichen` SIGNOFF FAIL, 27 passed, `goals` (cell area 8,200.7 um2); `lichen-1125` SIGNOFF FAIL, 27 passed, `goals` (cell area) |
| not released | a4df9eb | placer-buffers | mends' RTL; placement stages' buffers held to BUFx8 and smaller | `lichen` and `lichen-1125` SIGNOFF PASS, 28 passed each, goals in; `--release` not run |
| not released | ec1d26e | lane-marks | lane marks at a saturated count and for locked overflows (RTL of aeabca0); ECO stage's clock skew step | `lichen` and `lichen-1125` SIGNOFF PASS, 28 passed each, goals in; `--release` not run |

Releases 1.0 to 2.0 stay buildable from their own commits. A shallow clone
(`git clone --depth 1`) of the release's commit, placed beside the
specification's lock of its day, runs `make signoff`. The lock of releases
1.0 to 1.2 held only the 1.0625 GHz limits file. Release 2.0's lock is
today's: its limits files and bench equal, file by file, the copies in commit
4e2d454, which run release-2.0 built beside the lock. How release 1.2 held its ECO is described in *Lichen
build and checks*, section Releases.

## Open

- The lane trees of lanes 0 to 2 clock their register files' write ports 24
  to 45 ps before their registers at SS (`make clock-report` on the release
  build), because the gate of each write port hangs one level up the lane
  tree, which is two levels deep. Lane skew is up to 44.5 ps against 80 ps
  (release 2.0: 17.5 ps), and sign-off's timing includes it.
- core_clk skew is 71.7 ps at SS with the macro clock pins in run
  lane-marks, against 80 ps (run placer-buffers: 45.1 ps; run mends: 77.0 ps).
  The tree's balance varies from build to build of the same flow, from 38 to
  92 ps at the tree stage, and why is not traced. The tree stage's early
  clocking of gate copies for setup took two registers to 83.8 ps in run
  lane-marks, which the ECO stage's clock skew step now takes back; it slows
  only tree buffers that feed early sinks alone, so a wide tree with many
  early sinks on shared buffers would still fail the clock report.
- Margins are thin on hold: +3.9 ps at FF in run lane-marks (run
  placer-buffers: +3.4 ps; run mends: +2.8 ps, under the ECO stage's hold
  margin of 3 ps, which its SLVT recovery took back from +3.0 ps; release
  2.1: +3.2 ps). Setup at SS is +15.6 ps at 888 ps and +45.1 ps at 941 ps. A 6 ps hold margin by threshold voltages alone left setup at +8.4 ps
  and hold at +5.1 ps on release 2.0; by delay cells, the ECO stage's option
  put one on a time memory address with too little setup slack and stopped in
  its second round (run record *Post-route resizer*).
- The Gray buses' worst spread is 40.8 ps (lane 0's read pointer at SS, run
  lane-marks; run placer-buffers: 54.7 ps; release 2.1: 28.0 ps), against
  120 ps.
- The ECO stage swaps threshold voltages only. The resizer's crash on the
  routed database is traced to the global router's callback in a session
  without global routing state; inside an incremental global route it sized
  release 2.0's routes, which then routed clean once a neighbour net that
  the router broke (DRT-0206) was routed afresh by hand. It gained 3.6 ps of
  setup and lost 2.5 ps of hold against the swaps alone, and is not in the
  flow (run record *Post-route resizer*).
- The DRT-1231 fix rests on a cause inferred from the wire, the router's
  window and the removal of the stop. The stop inside that window was not
  seen in the router (run record *DRT-1231 on reloaded routes*).
- A lane reset that meets a header read of that lane in the same core cycle
  is proven only on the deskew alone (`make lane-clear`). The bench cannot
  reach it at the ports (run record *Lane status cleared by a lane reset*).
- Release 2.1's timing models keep only the latest clock-to-output arc of
  each output, so its earliest output change reads later than in flat timing,
  by up to 69.8 ps at SS on `command_ready`. From release 2.2 on, each corner
  has a late and an early model, which a timer must read as its maximum and
  minimum libraries. `make compare-model` holds every port of the pair to
  1 ps of flat timing, but the clock tree arcs are not compared, and the
  minimum arcs read up to 28.0 ps late at SS (attempt 1 of release 2.2).
- Release 2.2 is not released: its three attempts are spent, and the third,
  run mends, missed its area, hold and skew targets (runs/release-2.2.rst).
  Runs placer-buffers and lane-marks came after them and are signed off at
  both grades, but no `signoff run --release` was run on either.
- The detailed router left one M4 wire of attempt 2 of release 2.2 too close
  to a grid via pad without reporting it. The ECO stage routes such nets
  again when `ECO_CROWDED` names them, and sign-off's DRC is the only check
  that finds them.
- A skipped frame's mark needs one free entry, so a buffer that has had
  nothing read for about a frame leaves it out, and the other lanes then keep
  that frame until the lane's next header. A hunting lane marks nothing: the
  other lanes discard a frame that it skips and locks on only while the core
  sees it down, and keep one that they publish later until its next header
  (runs/lane-marks.rst).
- The lane trees reach at most 161.0 ps at SS in run lane-marks (`make
  clock-report`, macro pins in), under the plan's lane tree budget of 170 ps,
  where attempt 1 of release 2.2 took `rx3_clk` to 175.5 ps. The tree balance
  varies from build to build: the flow gave `core_clk` 46.9 ps of skew at
  the tree stage in attempt 2, 75.9 ps in run mends, 37.9 ps in run
  placer-buffers and 92.0 ps in run lane-marks.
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
constraint and floorplan checks, the scan shift and the spare census on that
database, the fault bench, the four-state reset simulation, the reset gate
and lane clear proofs, the ECO procedure checks and `signoff run --early` at
both grades. It prints
`N passed, N failed` at the end.

The whole sign-off, which takes hours and runs outside CI, is:

    make signoff

It builds the flow to GDS in `build/lichen/`, runs `signoff run` whole on both
configurations, the project's own checks on the final database, the hand-off
views and the model comparison, and fails if any of them failed. The other
targets are described in *Lichen build and checks*.
