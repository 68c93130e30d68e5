Release 2.1
===========

Release 2.1 recovers power and area from release 2.0 at both speed grades, with
the same function and boundary and no margin given away. This record holds the
baseline read from release 2.0's own build, the plan, each attempt with its
figures, the boundary comparison, the verdicts and the time taken.

Baseline
--------

Every figure below is from the build of run release-2.0 (commit 4e2d454),
read without a change to it.

Power by grade
~~~~~~~~~~~~~~

``signoff run --only power`` on that build, once for each configuration with
its own ``--out`` (runs power-base-1062 and power-base-1125, 185 s and 182 s
on 4 jobs each), gave the release's figures again. Each instance table and
activity file is equal to the one that the release's whole sign-off wrote.

.. list-table::
   :header-rows: 1

   * - figure (mW, TT, workload)
     - 1.0625 GHz (``lichen``)
     - 1.125 GHz (``lichen-1125``)
   * - ``power_mw``
     - 105.00
     - 107.56
   * - ``macro_power_mw``
     - 80.44
     - 82.15
   * - ``clock_power_mw``
     - 8.42
     - 8.82
   * - ``sequential_power_mw``
     - 9.12
     - 9.49
   * - ``combinational_power_mw``
     - 7.03
     - 7.10
   * - ``internal``, ``switching``, ``leakage_power_mw``
     - 52.81, 8.77, 1.42
     - 55.12, 9.02, 1.42

``power_mw`` is the sum of ``power/instances.tsv`` (63.00 and 65.56 mW) and the
specification's fixed macro power of 42 mW (6 mW for each record bank and 3 mW
for each other macro), which ``macro_power_mw`` also holds. The fixed part
cannot change, so a 5% cut of ``power_mw`` is 8.3% of the instance power.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``flow/power_groups.py`` groups the instance table by the design's classes
(``make power-groups`` on a sign-off run). At 1.0625 GHz:

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - mW
     - share
   * - macros: four lane register files
     - 4
     - 20.48
     - 32.5%
   * - macros: four record banks
     - 4
     - 11.97
     - 19.0%
   * - macros: link and time memories
     - 2
     - 5.99
     - 9.5%
   * - clock tree buffers (``clkbuf_*``, ``clkbuf_gate_*``, delay buffers, load inverters)
     - 1,442
     - 8.33
     - 13.2%
   * - registers, of which ``u_allocator`` 4.64 mW (3,854 flops)
     - 7,990
     - 7.60
     - 12.1%
   * - mesh stage (576 registers, their reset gates and the bus buffers)
     - 3,057
     - 5.99
     - 9.5%
   * - other logic
     - 33,077
     - 1.47
     - 2.3%
   * - repair buffers (placement, rebuffer, slew, wire, port)
     - 5,490
     - 0.72
     - 1.1%
   * - hold buffers and delay cells
     - 4,332
     - 0.37
     - 0.6%
   * - clock gates
     - 122
     - 0.09
     - 0.1%

The macros take 38.44 of the 63.00 mW. Their Liberty gives each clock pin an
energy of 1.345 pJ an edge with no enable condition, and every macro clock
toggles in every cycle of its clock. The workload enables the record banks in
9.3 to 9.7% of core cycles (``ce_in``), the link memory in 22.6%, the time
memory in 12.2%, and the lane register files read in 19.2% and write in 26.4%
of cycles. A record bank costs 2.69 pJ a core cycle whether it is enabled or
not. Leakage is 1.42 mW, of which the macros hold 1.29 mW; of the cells, SLVT
leaks 0.094 mW, LVT 0.038 mW and RVT 0.004 mW.

The mesh stage's 4.22 mW of bus buffers is mostly switching power on the
bus wires (the workload toggles ``mesh_in`` on half of the fabric cycles).
The 576 wire buffers at the ``mesh_in`` pins are BUFx12f and BUFx16f.

Clock gating
~~~~~~~~~~~~

``flow/gating_report.py`` traces each flop's clock. 2,935 of the 8,566 flops
(34.3%) sit behind one of the 35 clock gates (122 cells with the copies). No
macro clock does. The allocator gates 291 of its 3,854 flops: its source
contexts are written a field at a time, and a field of one source is under 16
flops, so synthesis gives it a D-input enable. The mesh registers capture every
fabric cycle and are not gated. Two gates are almost always open (the readout
data's, 0.966, and a command gate's, 0.960), and two never opened in the
workload (two command status groups).

What the repairs inserted
~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/repair_census.tcl`` compares the stage databases in order
(``make repair-census``, 2 min 29 s on 4 threads):

.. list-table::
   :header-rows: 1

   * - stage
     - inserted
     - resized
     - threshold swaps
   * - global placement and its timing repair
     - 4,803 ``place*``, 577 ``wire*`` (3,967 synthesis buffers removed)
     - 47
     - 0
   * - placement repair
     - 385 slew, 175 rebuffer, 90 wire, 17 clones, 522 ties
     - 205
     - 875
   * - tree
     - 87 gate copies, 903 tree buffers, 154 gate delay buffers, 14 macro
       clock buffers, 336 load inverters, 34 root delay buffers
     - 0
     - 0
   * - tree repair
     - 1,019 delay cells (``tree_hold_*``), 3,156 hold buffers, 39 slew and wire
     - 7
     - 0
   * - global route
     - 166 hold buffers, 728 port buffers (9 delay cells removed)
     - 1
     - 7
   * - ECO
     - none
     - 0
     - 230

The final database holds 4,332 hold cells: 3,322 hold buffers (BUFx2) and
1,010 delay cells.

Why the hold cells are there
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each hold cell the census walks forward to the pin that it serves and
times the worst hold path into that pin at FF on the extracted routes. Each
cell is counted once.

.. list-table::
   :header-rows: 1

   * - endpoint
     - macro hold
     - input port
     - useful skew
     - scan order
     - clock arrival
     - cells
   * - scan input (SI)
     - 0
     - 66
     - 63
     - 2,461
     - 0
     - 2,590
   * - register data (D), directly or through a gate
     - 0
     - 606
     - 4
     - 0
     - 89
     - 699
   * - macro input
     - 1,015
     - 0
     - 0
     - 0
     - 0
     - 1,015
   * - ``scan_out``
     - 0
     - 0
     - 0
     - 0
     - 28
     - 28
   * - cells
     - 1,015
     - 672
     - 67
     - 2,461
     - 117
     - 4,332

No cell is there for a short path between equal clocks. The causes are:

- Scan order (2,461 cells, 1,655 endpoints). The chains are stitched by
  location before the tree. Of 8,294 chain steps, 3,582 stay in one leaf
  group and take no cell; 2,051 cross to another leaf under the same gate and
  take 33; the 2,661 that cross between clock gates, or between a gate and the
  ungated tree, take 2,501. The steps are short (1,652 of those with cells are
  under 5 um). The cause is the 5% derate on two clock branches that part near
  the root: late minus early arrival is 27.2 ps on average, with 2.8 ps of
  nominal skew, against a scan path of about 30 ps.
- Macro hold (1,015 cells, 890 pins). The macros' 50 ps hold requirement
  with late capture. A 5 ps hold alone would leave 721 of the 890 pins without
  a cell. The record banks' write data, launched by ``store_data`` behind the
  ingest record's gate copies, take 603 cells, and the lane register files'
  write data and addresses 358.
- Input ports (672). The lane inputs (417), timed at the pin with a 100 ps
  minimum input delay against a lane tree of about 140 ps at SS; the command
  inputs (205) and the scan chain heads (66), behind the repair's pessimistic
  port budget.
- Useful skew (67), launched by the gates that the tree stage advances.
- Clock arrival otherwise (117).

Plan
----

Targets, from release 2.0's figures: power at most 99.7 mW (1.0625 GHz) and
102.2 mW (1.125 GHz), hold cells at most 2,166, standard cell area below
8,176.77 um2, and no loss against setup +15.1 ps at SS, hold +3.0 ps at FF,
core_clk skew 73.0 ps and insertion 322.4 ps, SLVT 13.2% and static IR drop
2.83%. The power and area targets stand as goals in both configurations.

Attempt 1 answers the two largest causes of the breakdown:

- Macro clocks (38.44 mW). Each macro clock pin gets its own clock gate
  (``rtl/clock_gate.sv``, the kit's ICGx8DC in synthesis), enabled by that
  macro's own enable: ``ce_in`` for the banks and the link and time memories,
  and the write and read enables of the lane register files. A gated-off
  macro does nothing at the edge, as with ``ce_in`` low, so the function is
  unchanged. At the workload's enable rates the macros' own power falls from
  38.4 to about 8 mW at 1.0625 GHz. The gate takes the place of release 2.0's
  buffer beside each macro clock pin, clocked from the same tree net. A gate
  of the smaller sizes is 40 to 50 ps slower than that buffer into a macro
  clock pin (79 ps for ICGx2 against about 35 ps for ICGx8DC at SS into
  23 fF), which would break the insertion target.
- Scan order (2,461 cells). The tree stage restitches the chains after the
  tree is built, by leaf group: each domain's leaf groups are cut into
  vertical strips, one chain a strip, and the chain walks every flop of one
  group before it steps to the next. A chain then crosses between clock
  branches about once a group instead of once every few flops.

Attempt 1
---------

Before the recorded run, the changes were tried at the tree stage, each from
the placement of the RTL with the macro clock gates (trials r21a to r21f,
8 threads, scripts from the working tree).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - hold cells at the tree stage
     - core_clk WNS at SS
     - fabric_clk WNS at SS
   * - release 2.0
     -
     - 4,175 (1,019 delay cells, 3,156 buffers)
     - -1.3 ps
     - +75.4 ps
   * - r21a
     - gates, chains restitched by leaf group
     - 2,296
     - -29.3 ps
     - +17.9 ps
   * - r21b
     - chains of equal length, delay cells sized to setup slack
     - 2,365
     - -8.7 ps
     - +24.0 ps
   * - r21c
     - macros with over 150 ps of input setup slack clocked one tree level
       earlier
     - 2,093
     - -9.4 ps
     - +24.0 ps
   * - r21d
     - delay cells at registers that input ports launch
     - 1,501
     - -2.4 ps
     - +7.8 ps

What each trial showed:

- A gate of the smaller sizes was too slow for a macro clock pin. With
  ICGx2 in the place of release 2.0's buffer, the macro clocks arrived at 320
  to 368 ps at SS, 55 ps after release 2.0's. Hung higher in the tree to make
  up for it, the gates loaded the trunks, and their arrivals moved by up to
  60 ps from one try to the next. ICGx8DC takes the buffer's place at its
  speed.
- In r21a the time memory's address took an HB3 delay cell of 136 ps at SS
  with 107 ps of setup slack (-29.3 ps). Delay cells are now sized so that
  their SS delay, about twice their FF delay, stays within the pin's setup
  slack.
- From r21a on, the fabric clock lost 50 ps to the mesh registers: global
  placement put 30 of the 576 on the west edge, 180 um from their outputs
  (+65.5 ps at placement against +105.4 ps for release 2.0). A placement
  region did not hold them, and moving them after global placement left
  their buffer chains behind (-7.7 ps in r21d). The registers are now placed
  by script beside their pins and held during global placement, which gave
  +106.3 ps for the fabric clock and +80.6 ps for the core clock at
  placement (r21f).
- Clocking the banks and register files one level earlier took 320 delay
  cells off their inputs (r21c). The link and time memories stay, with 24
  and 91 ps of input setup slack at the tree stage.
- One delay cell at each register input that an input port launches took
  the general repair from 1,219 to 371 buffers (r21d).

The run
~~~~~~~

Run attempt-1 is ``make signoff RECORD=1`` from a shallow clone of commit
bd55b83 beside the lock, on 8 threads. It built the layout from nothing in
1 h 08 min, and sign-off passed whole at both grades, with the goals in.

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS at SS
     - fabric_clk WNS
     - hold SS / FF
     - cells
     - cell area
   * - place
     - +80.6 ps
     - +106.3 ps
     - -7.0 / -12.3 ps
     - 49,867
     - 7,465 um2
   * - cts
     - -4.9 ps
     - +76.8 ps
     - +5.2 / +5.1 ps
     - 52,429
     - 7,875 um2
   * - groute
     - +20.5 ps
     - +66.4 ps
     - +6.8 / +3.2 ps
     - 53,242
     - 7,935 um2
   * - route
     - -5.4 ps
     - +56.9 ps
     - +5.3 / -5.7 ps
     -
     -
   * - eco
     - +16.5 ps
     - +56.9 ps
     - +5.3 / +3.2 ps
     -
     -

The ECO stage took 661 cells to SLVT for setup and 10 to RVT for hold. Against
release 2.0's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - attempt 1
     - target
   * - power at TT, ``lichen``
     - 105.0 mW
     - 73.2 mW
     - at most 99.7 mW
   * - power at TT, ``lichen-1125``
     - 107.6 mW
     - 74.2 mW
     - at most 102.2 mW
   * - hold buffers and delay cells (final database)
     - 4,332
     - 1,247
     - at most 2,166
   * - ``cell_area_um2``
     - 8,176.77 um2
     - 7,934.84 um2
     - below 8,176.77 um2
   * - setup at SS, 888 ps (sign-off)
     - +15.1 ps
     - +16.5 ps
     - at least +15.1 ps
   * - hold at FF (sign-off)
     - +3.0 ps
     - +3.2 ps
     - at least +3.0 ps
   * - core_clk skew and insertion at SS, macro pins in
     - 73.0 ps, 322.4 ps
     - 63.1 ps, 292.6 ps
     - at most 73.0 ps and 322.4 ps
   * - SLVT share
     - 13.2%
     - 15.0%
     - at most 13.2%
   * - static IR drop, ``lichen``
     - 2.77%
     - 2.20%
     - at most 2.83%

Attempt 1 misses the SLVT target, so it is not released. At 1.0625 GHz the
macros now take 7.94 mW of instance power against 38.44 mW: each macro's clock
toggles only in the cycles that enable it, from 197 to 479 M/s. The instance
power is 31.18 mW, of which the clock trees take 7.16 mW, the registers
7.64 mW and the mesh stage 5.92 mW. The 1,247 hold cells are 732 at macro
inputs, 214 behind input ports, 205 on scan steps, 88 for clock arrival (48
of them on the ``scan_out`` ports) and 8 behind advanced gates
(``make repair-census``). The lane trees now clock the register files' write
ports early, at 109.7 to 141.8 ps against registers at 136.6 to 160.4 ps at
SS, so lane skew is up to 44.5 ps against 80 ps.

The whole run took 2 h 22 min. The project's checks passed but for one: the power grouping stopped on six
repair buffers named ``max_cap*``, a name that its rules did not know, and
``make signoff`` therefore failed. The rule was added at 71b3e97, after the
run. The floorplan check, the scan shift of 16 chains (8,310 flops, now in
chains stitched by leaf group), the reset simulation, the clock and Gray
reports and the core path passed. The boundary is equal to release 1.2's
(``flow/compare_def.py --boundary`` against release 1.2's build: 1,497 pins
and the die area equal, and the copy with ``command_ready`` moved fails). The views passed their
check, and compare-model passed with its must-fail case failing.

Plan of attempt 2
-----------------

Attempt 1 leaves SLVT at 15.0% of cells against release 2.0's 13.2%. The ECO
stage's setup pass took 661 cells to SLVT to bring the routes from -5.4 to
+16.5 ps, and the share rose for a second reason: the tree stage added 2,900
fewer RVT hold buffers, so the same SLVT cells make a larger share. Synthesis
maps 19.3% of its cells to SLVT for speed, most of them on paths that end
with slack. Attempt 2 adds a recovery pass to the ECO stage: SLVT cells whose
paths keep over 60 ps, then over 40 ps, of setup slack at SS go to LVT, and
cells of the pass that then lie on a path under the 15 ps margin go back to
SLVT. Everything before the ECO stage is attempt 1's. In trial r21g, the ECO
stage with this pass on attempt 1's routes left SLVT at 4.2% with setup at
+16.3 ps and hold at +3.2 ps; a third pass over 25 ps fell to +5.7 ps and is
not used.

Attempt 2
---------

Attempt 2 (commit 470bfd3) changes the ECO stage alone, so its layout up to
the routes is attempt 1's. Its ECO stage ran on a copy of attempt 1's routed
stage in a clone of the commit (``make gds``, 6 min), and sign-off judged the
result whole at both grades with ``--record`` in that clone (runs attempt-2,
4 jobs each, side by side, 39 min each). This is not a build from nothing;
the release run is.

.. code-block:: text

   eco: after the setup, hold and slew passes, worst setup 16.5 ps at SS, worst hold 3.2 ps, SLVT 15.0% of cells
   eco: recovery over 60.0 ps, 4964 cells to LVT, 250 back to SLVT, worst setup 16.9 ps at SS, worst hold 3.2 ps, SLVT 6.1% of cells
   eco: recovery over 40.0 ps, 2131 cells to LVT, 1072 back to SLVT, worst setup 16.3 ps at SS, worst hold 3.2 ps, SLVT 4.2% of cells
   SIGNOFF PASS lichen: 28 passed
   SIGNOFF PASS lichen-1125: 28 passed

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - attempt 2
     - target
   * - power at TT, ``lichen`` / ``lichen-1125``
     - 105.0 / 107.6 mW
     - 73.0 / 74.1 mW
     - at most 99.7 / 102.2 mW
   * - hold buffers and delay cells
     - 4,332
     - 1,247
     - at most 2,166
   * - ``cell_area_um2``
     - 8,176.77 um2
     - 7,934.84 um2
     - below 8,176.77 um2
   * - setup at SS, 888 ps / 941 ps (sign-off)
     - +15.1 / +54.4 ps
     - +16.3 / +34.6 ps
     - at least +15.1 ps at 888 ps
   * - hold at FF (sign-off)
     - +3.0 ps
     - +3.2 ps
     - at least +3.0 ps
   * - core_clk skew and insertion at SS, macro pins in
     - 73.0 ps, 322.4 ps
     - 63.1 ps, 292.6 ps
     - at most 73.0 ps and 322.4 ps
   * - SLVT share (``make design-report``)
     - 13.2%
     - 4.2%
     - at most 13.2%
   * - static IR drop, ``lichen`` / ``lichen-1125``
     - 2.77 / 2.83%
     - 2.11 / 2.20%
     - at most 2.83%

``signoff run --release`` then passed on the same build for both
configurations (29 passed each, -j 6 each side by side, 30 min each). Every
target is met on this layout. Leakage fell from 1.434 to 1.367 mW, of
which the cells' share went from 0.145 to 0.078 mW; the macros keep 1.289 mW.
The setup margin at 941 ps fell from +56.8 to +34.6 ps, since the recovery
spends slack that the 888 ps closure does not need.

Boundary against release 1.2
----------------------------

Release 1.2's files (a worktree of aaf5469, built to the power grid stage,
the last stage of that flow that places pins, and its DEF written from
``pdn.odb``) against the release build's final DEF, with ``make
compare-boundary BOUNDARY_DEF=...`` in the release clone::

    def: 1497 and 1497 pins
    def: pins added or removed: 0
    def: pins with another net, layer, shape or place: 0
    def: EQUAL die area and pins
    def: pins with another net, layer, shape or place: 1 (command_ready)
    compare-boundary: the DEF with command_ready moved fails as it must

The bump sources in ``signoff/lichen.common.toml`` are unchanged since
aaf5469: the file gained only the func mode's core period variable.

Release run
-----------

Run release-2.1 is ``make signoff RECORD=1`` from a shallow clone of commit
d28a1f1 (``git clone --depth 1``), placed beside the specification's lock,
with an empty build folder, on 8 threads. No git command ran in the build.
The two ``--release`` runs below ran beside the later steps, started by a
script once each configuration's recording had passed.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis to GDS
     - 1 h 06 min (19:25 to 20:31)
     - every stage figure and ECO line equal to attempt 1's to the route
       stage and to attempt 2's at the ECO stage (``runs/runs.csv``)
   * - ``signoff run signoff/lichen.toml -j 8 --record``
     - 22 min
     - SIGNOFF PASS lichen: 28 passed, goals 4 of 4
   * - ``signoff run signoff/lichen-1125.toml -j 8 --record``
     - 22 min
     - SIGNOFF PASS lichen-1125: 28 passed, goals 4 of 4
   * - own checks
     - 5 min
     - floorplan, scan shift (16 chains, 8,310 flops, from the chains of the
       tree stage's restitching), reset simulation, clock and Gray reports at
       SS and FF, design report, core path, power grouping at both grades:
       pass
   * - views and check-views
     - 14 min
     - pass; the abstract without ``readout_data[77]`` fails as it must
   * - compare-model
     - 7 min
     - pass, every figure within its margin; with ``command_ready``'s hold
       margin at 0 it fails as it must

``make signoff`` exited 0 after 2 h 16 min (19:25 to 21:41). Both recordings
wrote attempt 2's figures into ``runs/signoff.csv``, which until then held
release 2.0's. ``flow/compare_def.py`` found the final DEF equal to attempt
2's in every cell, master, place, pin, supply wire and wire.
``runs/lichen_route.png`` is drawn from the release build's final DEF with
``make image-route``'s command.

The figures of the release build:

.. list-table::
   :header-rows: 1

   * - figure
     - ``lichen`` (941 ps)
     - ``lichen-1125`` (888 ps)
     - release 2.0, ``lichen`` / ``lichen-1125``
   * - setup, func, SS
     - +34.6 ps
     - +16.3 ps
     - +54.4 / +15.1 ps
   * - hold, func, FF
     - +3.2 ps
     - +3.2 ps
     - +3.0 ps
   * - power at TT, workload
     - 73.0 mW
     - 74.1 mW
     - 105.0 / 107.6 mW
   * - static IR drop
     - 2.11%
     - 2.20%
     - 2.77 / 2.83%
   * - ``cell_area_um2``
     - 7,934.84 um2
     - the same
     - 8,176.77 um2
   * - hold buffers and delay cells (``make repair-census``)
     - 1,247
     - the same
     - 4,332
   * - ``core_clk`` skew and insertion at SS, macro pins in
     - 63.1 ps, 292.6 ps
     - the same
     - 73.0 ps, 322.4 ps
   * - lane clock skew at SS, macro pins in
     - 18.9 to 44.5 ps
     - the same
     - up to 17.5 ps
   * - Gray worst spread and delay
     - 55.3 ps, 196.3 ps (lane 3's read pointer at SS)
     - the same
     - 28.0 ps, 128.5 ps
   * - SLVT share
     - 4.2% of logic cells (7.5% of all 125,835 cells with taps and fill)
     - the same
     - 13.2%

``signoff run --release`` then ran on the same build for each configuration,
each with its own ``--out``, comparing with the clone's ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - command
     - time
     - verdict
   * - ``signoff run signoff/lichen.toml --release -j 6``, beside the
       1.125 GHz sign-off
     - 27.9 min
     - SIGNOFF PASS lichen: 29 passed (record 20 of 20)
   * - ``signoff run signoff/lichen-1125.toml --release -j 4``, beside the
       checks, views and model comparison
     - 39.5 min
     - SIGNOFF PASS lichen-1125: 29 passed (record 20 of 20)

Release 2.1 is commit d28a1f1. Release 2.0 stays buildable from its commit
beside today's lock: the lock's limits files and bench equal, file by file
(``diff -r``), the copies in commit 4e2d454, which run release-2.0 built
beside the lock.

After the release
-----------------

Release 2.1's flow repeated its delay cell rounds for the macro inputs and
the port-launched registers in ``flow/cts_repair.tcl``, and
``flow/global_place.tcl``'s matching of chains to scan ports in
``flow/cts.tcl``. Commit 018caaa's flow takes each from one procedure. Built
from nothing to GDS in main's checkout on 8 threads (``make gds``, 1 h 05
min), it wrote every stage figure, the tree repair's delay cell rounds and
both chain files as the release build did, and ``flow/compare_def.py`` found
its final DEF equal to release 2.1's in every cell, master, place, pin,
supply wire and wire. It was not signed off again.

CI
--

A rehearsal of commit adf5484 on a clean clone with an empty HOME (``.ci/run``)
passed 14 steps, the power grouping's cases among them, in 10 min 17 s.

After the release run, a rehearsal of commit c29ffb2, which names release 2.1
in the README, on a clean clone with an empty HOME passed 14 steps, 0 failed,
in 10 min 47 s, beside a flow build on 8 threads. A rehearsal of commit
9610fb7, with the flow clean-up, passed alone the same way: 14 passed, 0
failed, in 10 min 50 s.

Open
----

- The lane trees of lanes 0 to 2 clock their register files' write ports 24
  to 45 ps before their registers at SS, because the gates of those ports
  hang one level up the lane tree, where the lane tree is two levels deep.
  Lane skew is up to 44.5 ps against 80 ps (release 2.0: 17.5 ps).
- The setup margin at 941 ps fell from release 2.0's +54.4 ps to +34.6 ps,
  and the Gray buses' worst spread rose from 28.0 to 55.3 ps, within their
  limits.
- The third attempt that the release allowed was not needed and was not run.
