Release 2.2
===========

Release 2.2 builds release 2.1's function and boundary again with a pool of
spare cells designed into the layout, so that a later change can add gates and
flops with metal alone, and with timing models that are right for both setup
and hold. This record holds the pool's plan and review, how the pool was
judged before routing, the release run, the census, the model comparison, the
boundary comparison and the verdicts.

Spare pool
----------

The pool is designed in *Lichen plan*, section Spare cells. Each of its groups
holds 19 cells: 2 spare scan flops on ``core_clk``, 2 NAND2, 3 NOR2, 2
inverters, an AOI21, an OAI21, an AO22 (with an inverter, the 2:1 mux that the
kit lacks), 2 XOR2, an XNOR2, a buffer, an ``HB1xp67`` delay cell and its own
low and high tie cells. Groups inside a lane's register area carry 2 more
flops on that lane's clock. ``flow/spares.tcl`` creates the pool after global
placement, before the chains are stitched, so the spare flops are stitched and
then restitched by leaf group with the others. It took 46 groups and 902
cells: 17 groups on the 20 um lattice, 20 to cover the ``core_clk`` registers
that the lattice left, and 9 for the lanes.

.. list-table::
   :header-rows: 1

   * - kind
     - count
   * - spare flops, ``core_clk``
     - 92
   * - spare flops, ``rx0_clk`` to ``rx3_clk``
     - 6, 6, 6, 10
   * - NAND2, NOR2, INV
     - 92, 138, 92
   * - AOI21, OAI21, AO22
     - 46 each
   * - XOR2, XNOR2
     - 92, 46
   * - BUFx2, HB1xp67
     - 46 each
   * - TIELO, TIEHI
     - 46 each

Review
~~~~~~

Before the first build, the plan, ``flow/spares.tcl`` and the census were
read against a metal-only change's uses by a reviewer with no part in them.
Its nine findings are rows S1 to S9 of *Lichen design review*, section Review
of the spare pool. S1 was serious: the census wanted every spare flop's scan
enable on the port's own net, which placement repair buffers, so it would
have failed a correct final database. The census now follows the net through
buffers. The others gave the groups a third NOR2, a second XOR2 and a delay
cell, kept lane flops inside their lane's area, kept the ECO stage's hold pass
off the spares' flavors, and put the census in CI.

One more fault was found in the first trial's log, not by the review:
``global_connect`` skips dont_touch cells (ODB-0383), so spares marked
dont_touch at creation had no supply. The script now marks them after
connecting their supplies. That trial was stopped at placement.

Judged before routing
---------------------

The pool was judged in main's checkout (commit 930d175, whose layout
scripts are the release's) at placement, at the tree stage with the spare
flops as leaves, and at global route, each against release 2.1's own stage
figures (run release-2.1). ``make congestion`` was run on the placed design
at 4 threads beside it, and since the thread count is among each stage's
inputs, it began to rebuild the floorplan, grid and global placement in the
same folder. It was stopped during placement. The tree stage had read the
placed database of the 8-thread run before that, and the release run below
built every stage again from nothing.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - with the pool
   * - placement: ``core_clk`` WNS, hold at SS and FF
     - +80.6, -7.0, -12.3 ps
     - +80.2, -7.0, -12.2 ps
   * - placement: cells, cell area
     - 49,867, 7,465 um2
     - 50,768, 7,584 um2
   * - placement: trial global route (``flow/congestion.tcl``, 5 rounds),
       demand and overflow
     - 947,907, 23 edges
     - 959,247, 27 edges
   * - tree stage: ``core_clk`` WNS, hold at SS and FF
     - -4.9, +5.2, +5.1 ps
     - -0.1, +5.5, +5.0 ps
   * - tree stage: ``core_clk`` skew and insertion at SS, registers
     - 51.0 ps, 248.2 to 299.2 ps
     - 46.9 ps, 254.2 to 301.1 ps
   * - tree stage: lane skew at SS, registers
     - 11.8 to 20.4 ps
     - 11.2 to 21.9 ps
   * - global route: ``core_clk`` WNS, hold at SS and FF
     - +20.5, +6.8, +3.2 ps
     - +20.2, +9.4, +5.1 ps
   * - global route: demand, overflow
     - 969,031, 0
     - 982,005, 0
   * - global route: cells, cell area
     - 53,242, 7,935 um2
     - 54,055, 8,050 um2

Placement timing and congestion stayed within a few percent of release 2.1's,
and the trial route's few overflowing edges (27 against 23) are of the same
kind. The tree held with 92 more ``core_clk`` leaves and 6 to 10 more on each
lane, and global route had no overflow, so the layout went on to routing. The
census passed on the placed, tree and globally routed databases, with no
``core_clk`` register more than 20.3 um from a group center and none more than
19.9 um from a spare flop of its clock.

Attempt 1
---------

Run attempt-1 is ``make signoff RECORD=1`` from a shallow clone of commit
0c82f4f beside the specification's lock, with an empty build folder, on 8
threads. An earlier start from commit b020abf was stopped during placement,
once a CI rehearsal of that commit had failed its scan shift: Verilator
refuses a netlist in which a net has its instance's name, and the spare tie
nets were named as their tie cells (``Instance has the same name as
variable: 'spare_g23_tiehigh'``). Commit 0c82f4f renamed the nets, and the
scan shift of the placed netlist, its nets renamed the same way, then
passed (16 chains, 8,430 flops).

Every stage to global route wrote the same figures as the judging run above.
The build reached GDS in 1 h 12 min, beside a CI rehearsal.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lichen`` (941 ps)
     - ``lichen-1125`` (888 ps)
     - release 2.1
   * - sign-off
     - FAIL, 27 passed, ``ir`` failed
     - FAIL, 27 passed, ``ir`` failed
     - PASS, 28 passed each
   * - static IR drop, VDD
     - 3.24% (limit 3)
     - 3.28%
     - 2.11%, 2.20%
   * - setup, func, SS
     - +30.9 ps
     - +15.0 ps (target at least +15.1)
     - +34.6, +16.3 ps
   * - hold, func, FF
     - +3.8 ps
     - +3.8 ps
     - +3.2 ps
   * - power at TT, workload
     - 73.5 mW (goal 74.0)
     - 74.5 mW (goal 75.0)
     - 73.0, 74.1 mW
   * - ``cell_area_um2``
     - 8,050.43 um2
     - the same
     - 7,934.84 um2

Both grades failed on the same point of the grid:

::

    fail drop/VDD: 3.2781 % (at most 3), 22.9 mV at clkbuf_2_3_0_fabric_clk (133.488, 52.65)

The worst drop of every row below the bank row is near 0.693 V, but the VDD
rail at y 52.65 um, the top row's, fell to 0.677 V under the time memory and
to 0.685 V under the link memory. It was also release 2.1's worst point
(0.685 V at ``clkbuf_1_0_0_core_clk``, x 66.96 um). That rail had no via stack
to the M5 straps from x 45.85 to 78.25 um and from 116.05 to 153.85 um,
against every 5.4 um elsewhere: the bank row's macro grids had a 2 um halo,
so the core's M5 straps stopped 0.4 um short of it and the rail carried the
current sideways on M1 and M2. With the pool in, the tree builder put two
level-2 fabric tree buffers (BUFx12f at 1.25 GHz) and two ``core_clk`` split
buffers on that rail under the time memory, where release 2.1 had them in the
east bank channel.

The ECO stage's SLVT recovery returned cells to SLVT only while setup at SS
was under its 15.0 ps swap margin, so it stopped at +15.0 ps, 0.1 ps short of
release 2.0's +15.1 ps that this release must keep. In release 2.1 it had
stopped at +16.3 ps.

No ``--release`` run was started, since neither grade passed.

The rest of attempt 1's ``make signoff`` ran, and the make exited 2 after
2 h 18 min (01:21 to 03:39), on sign-off and on the power grouping:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - own checks
     - floorplan (16 chains over 8,430 scan flops, 259 to 288 on the lane and
       fabric chains, 681 and 682 on the core chains), scan shift of
       ``final.v`` (16 chains, 8,430 flops), reset simulation, clock and Gray
       reports, design report (SLVT 4.3%), core path and spare census passed.
       The power grouping failed at both grades: ``sequential_power_mw``
       read 0.150 and 0.158 mW above the file's, the 120 spare flops, which
       its spares section had kept out of the sequential sum. Commit 8da1ae8
       counts them, and the grouping then passed on both of attempt 1's
       sign-off runs
   * - views and check-views
     - pass, with both early models. The abstract without
       ``readout_data[77]`` fails as it must
   * - compare-model
     - pass, every figure within 0.5 ps of flat timing. The SS early model
       with ``command_ready``'s late arc fails as it must, 74.6 ps better
       than flat timing

Clock trees at SS, with the macro clock pins (``make clock-report``):

.. list-table::
   :header-rows: 1

   * - clock
     - skew
     - insertion
     - release 2.1
   * - ``core_clk``
     - 44.6 ps
     - 284.9 ps
     - 63.1 ps, 292.6 ps
   * - ``rx0_clk`` to ``rx3_clk``
     - 43.9, 37.4, 12.1, 41.7 ps
     - 153.8, 145.5, 156.2, 175.5 ps
     - 18.9 to 44.5 ps, 149.8 to 160.4 ps
   * - ``fabric_clk``
     - 22.6 ps
     - 192.3 ps
     - 21.0 ps, 192.8 ps

``rx3_clk`` reaches 175.5 ps at ``u_lane_rx3.low_word_q[18]``, 5.5 ps over the
plan's lane tree budget of 170 ps (the limit is 350 ps). Its registers spread
over 31.6 ps, against 20.1 ps in release 2.1.

Spare census
------------

``make spare-census`` on attempt 1's final database:

::

    spares: 46 groups, 902 cells: flop 120, nand2 92, nor2 138, inv 92, aoi21 46, oai21 46, ao22 46, xor2 92, xnor2 46, buf 46, delay 46, tielow 46, tiehigh 46
    spares: 902 of 54055 standard cells, 1.67%, 118.86 um2
    spares: core_clk: 6856 registers, nearest spare flop at most 19.7 um (u_readout.work_evicted\[8\]$_DFFE_PP_), nearest group at most 20.3 um (u_allocator.context_tail\[240\]$_DFFE_PP_)
    spares: rx0_clk: 283 registers, nearest spare flop at most 19.9 um (u_lane_reset0.stage2_q$_DFF_PN0_)
    spares: rx1_clk: 283 registers, nearest spare flop at most 19.3 um (u_buffer1.u_write_pointer_sync.d\[5\]$_DFFE_PN0P_)
    spares: rx2_clk: 283 registers, nearest spare flop at most 19.0 um (u_buffer2.write_binary\[3\]$_DFFE_PN0P_)
    spares: rx3_clk: 283 registers, nearest spare flop at most 19.3 um (u_lane_rx3.word_q\[4\]$_DFF_P_)
    spares: within 30 um of u_allocator.link_write_address\[0\]$_DFFE_PP_ (allocator link memory arbitration): 12 flop, 18 xor, 42 nand or nor, 12 inv
    spares: within 30 um of u_readout.work_dropped\[11\]$_DFFE_PP_ (readout engine): 14 flop, 21 xor, 48 nand or nor, 14 inv
    spares: PASS

Every created spare survived every stage with its master, ties, clock and
scan. The pool is 1.67% of the final standard cells and 118.86 um2, 1.5% of
the cell area. The first change has within 30 um of one link arbitration
register 12 spare ``core_clk`` flops and 72 gates (18 XOR or XNOR, 42 NAND,
NOR, AOI21 or OAI21, 12 inverters), and of one readout engine register 14
flops and 83 gates, against the 4 flops and 15 gates of a 4-bit counter with
its compare. The copy without group 5 failed, naming its 19 cells.
The spare flops draw 0.150 mW at 1.0625 GHz and 0.158 mW at 1.125 GHz, and
the gates and ties under 1 uW (``make power-groups``).

Timing models
-------------

Each corner now has an early model beside the late one. Its clock-to-output
arcs are each output's earliest rise and fall, timed in flat timing in the
session that writes the late model, at each load of the late model's tables,
and ``command_ready``'s is its register's path, not the reset synchronizer's.
The late model's ``readout_valid`` arc is now timed as flat timing times it:
the arc that the tool disables for writing also drops its slower slew, which
had left the readout's latest change 4.5 ps early in release 2.0 and needed a
6 ps margin. ``make compare-model`` times every registered port through each
pair, read as the maximum and minimum libraries, against flat timing, and
holds it to 1 ps.

.. list-table::
   :header-rows: 1

   * - model minus flat timing, attempt 1 (ps)
     - SS
     - FF
     - release 2.1's single model, margins
   * - setup and hold, 754 inputs
     - 0.0
     - 0.0
     - 1 and 1
   * - clock-to-output, latest, 723 outputs
     - within 0.5
     - within 0.5
     - up to 6 (readout)
   * - clock-to-output, earliest, 723 outputs
     - within 0.5
     - within 0.5
     - up to 165 (``command_ready``) and 37 (scan)

The clock tree arcs are not held to a margin, and the minimum arcs read up to
28.0 ps later than flat timing at SS (``rx1_clk``).

Attempt 2
---------

Attempt 2 answers both of attempt 1's misses at their causes (commit
cd9068d). The bank row's macro grids keep a halo of 1.08 um below the macros,
the rows' own, so the core's M5 straps reach the top row's VDD rail. Built
alone, the grid stage then put a via stack on that rail every 5.4 um from
x 2.65 to 191.65 um, where attempt 1's had none from 45.85 to 78.25 and from
116.05 to 153.85 um. The ECO stage's recovery returns cells to SLVT until
setup at SS is 16.0 ps, 1 ps over release 2.0's +15.1 ps. On attempt 1's
routes, that ECO stage alone ended at +16.1 ps with 4.4% SLVT and hold at
+3.8 ps.

Run attempt-2 is ``make signoff RECORD=1`` from a shallow clone of cd9068d,
beside the lock, on 8 threads. Placement and the tree stage wrote the same
figures as attempt 1's, since the grid's new vias change no placement. The
routes differ.

.. list-table::
   :header-rows: 1

   * - figure, ``lichen`` (941 ps)
     - attempt 2
     - attempt 1
   * - sign-off
     - FAIL, 25 passed; ``routing``, ``drc`` and ``electrical`` failed
     - FAIL, 27 passed; ``ir`` failed
   * - static IR drop, VDD
     - 1.68%
     - 3.24%
   * - setup at SS, 941 ps; ECO stage at 888 ps
     - +30.2 ps; +16.2 ps
     - +30.9 ps; +15.0 ps
   * - hold at FF
     - +3.4 ps
     - +3.8 ps
   * - power at TT
     - 73.4 mW
     - 73.5 mW
   * - ``cell_area_um2``
     - 8,051.29 um2
     - 8,050.43 um2
   * - SLVT share after the ECO stage
     - 4.0%
     - 4.3%

Its own checks passed but for the power grouping, which ran from cd9068d
before commit 8da1ae8 fixed it: floorplan, scan shift (16 chains, 8,430
flops), clock and Gray reports, core path and spare census. At SS,
``core_clk`` skew was 46.0 ps with 285.2 ps of insertion, lane skew 12.5 to
43.7 ps, and ``rx3_clk`` reached 179.6 ps. The views and check-views passed.

The grid change cleared the drop. Two new faults came with the new routes:

::

    fail slew/func/SS: 1 pins over; worst _54614_/A2 0.3224 ns (at most 0.32)
    fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: VDD and net7524 at 143.103 35.355 um
    fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (143.10, 35.35) in lichen, (143.10, 35.36) in lichen

The ECO stage's slew step had swapped the driver of that pin (``_54612_``,
AO21x1, driving a net of about 60 um) to SLVT, and the recovery that followed
took it to LVT, since its paths had over 40 ps of setup slack. Commit 3ae76b6
runs the slew step after the recovery. On attempt 2's routes the ECO stage
then ends with that driver in SLVT, at +16.2 ps of setup, +3.4 ps of hold and
4.0% SLVT.

The spacing fault lies between an M4 wire of ``net7524`` and the M4 pad of the
grid's via stack at x 143.05 um on the rail at y 35.37 um, above lane 2's
register file. That via stack is in attempt 1's grid too, and its routes had
no wire there. The detailed router ended with no violation
(``DRT-0199 Number of violations = 0``), so it did not see this one. The
wire is the same in the route, ECO and final databases, so no later stage
made it: ``net7524`` runs on M4 at y 35.340 um from x 143.181 to 143.901 um,
and again from 142.716 to 142.929 um at y 35.388 um, on both sides of the
pad (``VIA45_1_2_58_58`` at 143.052, 35.370 um). Why the router took that
gap for legal was not found in this session.

Sign-off's electrical check alone (``signoff run signoff/lichen.toml --only
electrical``, its own ``--out``), run on attempt 2's routes after that ECO
stage and the final stage (run eco-slew), passed: 13 of 13 items. Routing, DRC
and the rest were not run on it, and the spacing fault is in those routes.

Attempt 3, ECO stage only
-------------------------

The third attempt takes attempt 2's layout, which the flow rebuilds exactly
from commit 3ae76b6, and ends it in the ECO stage. Besides the slew step after
the recovery, the stage routes ``net7524`` again with an M4 keep-out of
0.4 x 0.16 um over the via pad while it routes, then removes the keep-out,
checks antennas and extracts the new routes. On attempt 2's routes (run
eco-reroute) the detailed router took 15.0 min for the one net and ended with
no violation, and the stage ended at +16.2 ps of setup, +3.4 ps of hold and
4.0% SLVT. Sign-off's routing, DRC and electrical checks alone
(``signoff run signoff/lichen.toml --only routing,drc,electrical``, its own
``--out``) then passed all three: routing 5 of 5 items, DRC 3 of 3 (on 60
of the die's 300 windows, as every sign-off run here) and electrical 13 of
13. The rest of sign-off was not run on it, and the net names in the keep-out
list hold only for this layout.

Boundary against release 1.2
----------------------------

``make compare-boundary`` with ``BOUNDARY_DEF`` set to the grid DEF of a build
of release 1.2's commit aaf5469 found attempt 1's final DEF equal in die area
and in all 1,497 pins, and the copy with ``command_ready`` moved failed as it
must. ``flow/compare_def.py --boundary`` found attempt 2's final DEF equal too.
Attempt 3's final DEF (run mends) is equal as well, in die area and all 1,497
pins, against the grid DEF of a new build of aaf5469, and its copy with
``command_ready`` moved failed (the comparison and the broken case were run by
hand, as ``make compare-boundary`` runs them, beside the run's own checks).

CI
--

A rehearsal of commit b020abf on a clean clone with an empty HOME
(``.ci/run``) failed the scan shift on the placed netlist (14 passed, 1
failed), on the tie net names above. A rehearsal of commit 33ceaf8, with the
tie nets renamed and the spare census in CI, passed 15 steps, 0 failed, in
11 min 51 s, beside attempt 2's sign-off. The census step took 7 s. A rehearsal of commit
2c91c6f, with the third attempt's ECO stage, passed 15 steps, 0 failed, in
11 min 17 s.

Attempt 2's ``make signoff`` was stopped in its model comparison at the end
of the session, after its views had passed.

Attempt 3
---------

Before the third attempt was built, five faults of the deskew, the lane
receiver and the allocator were mended in the RTL, and the synchronizer pairs
were placed together (commit a088d1f, runs/lane-mends.rst). The release's RTL
is therefore no longer release 2.1's. Attempt 3 is run mends: ``make signoff
RECORD=1`` from a shallow clone of a088d1f beside the lock, on 8 threads,
which built the layout from nothing in 2 h 21 min. Its ECO stage no longer
routes attempt 2's ``net7524`` again, since the new layout has no such net.
The keep-out step now takes its nets from ``ECO_CROWDED`` and ran with none.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - attempt 3
   * - ``signoff run``, whole
     - SIGNOFF PASS at both grades
     - ``lichen`` FAIL on ``goals`` alone (27 passed), ``lichen-1125``
       FAIL on ``goals`` alone (27 passed)
   * - setup at SS, 888 ps
     - at least +15.1 ps
     - +16.1 ps (ECO stage)
   * - hold at FF
     - at least +3.0 ps
     - +2.85 ps
   * - power at TT
     - 74.0 and 75.0 mW
     - 73.7 mW, 74.9 mW
   * - standard cell area
     - under 8,176.77 um2
     - 8,200.7 um2
   * - ``core_clk`` skew and insertion at SS, macro pins in
     - at most 73.0 ps and 322.4 ps
     - 77.0 ps, 312.3 ps (``make clock-report``; sign-off's figure 75.7 ps)
   * - lane clock skew at SS, macro pins in
     - at most 44.5 ps
     - up to 44.2 ps
   * - static IR drop
     - at most 2.83%
     - 1.66%, 1.68%
   * - SLVT share
     - at most 13.2%
     - 5.7%
   * - hold buffers and delay cells
     - at most 1,400
     - 1,449 (1,055 delay cells, 394 buffers)
   * - model against flat timing
     - within 3 ps on every port
     - within 0.5 ps at SS and FF (``make compare-model``)
   * - spare pool
     - 1 to 2% of cells, within 30 um
     - 47 groups, 927 cells, 1.70%, 123.41 um2; at most 20.5 um to a group
       and 19.5 um to a spare flop of the register's clock

The area, hold and skew targets were missed. The mends add about 96 um2 of
logic, and the tree came out less balanced than in attempts 1 and 2 (75.9 ps
of ``core_clk`` skew at the tree stage against 46.9 ps), with more hold cells
after it. The ECO stage's SLVT recovery took hold at FF from +3.0 ps back to
+2.85 ps. Since sign-off failed, ``--release`` was not run, and the area miss
stands in ``tb/pending`` for both grades.

Open
----

- Release 2.2 is not released. All three attempts are spent. Attempt 3 meets
  the pool's bounds, with the misses above.
- Why the detailed router took ``net7524``'s gap to the via pad for legal is
  not known. The keep-out step answers such wires by name.
- ``rx3_clk`` reached 175.5 ps at SS in attempt 1 and 179.6 ps in attempt 2,
  over the plan's lane tree budget of 170 ps (the limit is 350 ps). In
  attempt 3 the lane trees reach at most 160.4 ps, with lane skew up to
  44.2 ps (``make clock-report``, macro pins in).
- The repair census counts the spare gates and flops as synthesis cells and
  the spare ties as ties, by their names. Its count of hold buffers and delay
  cells (1,121 in attempt 1) leaves the spares' delay cells out for that
  reason.
- The power goals of 74.0 and 75.0 mW leave 0.5 mW at each grade in attempt 1
  (73.5 and 74.5 mW).
