Placement buffers
=================

Run mends (runs/lane-mends.rst) passed every sign-off check at both grades
but the area goal: 8,200.7 um2 of standard cells against 8,176.7 um2. This
record finds where that area went, and builds the layout again with the
placement stages' buffers sized to their loads. Run placer-buffers is the
layout that results, signed off at both grades.

Where the area went
-------------------

A script run by hand on run mends' final database summed the cells' area by
the name that the stage which inserted them gives (fill, decap and tap cells
left out, as sign-off's ``cell_area_um2`` leaves them out):

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - area
   * - logic, registers, clock gates, ties, the tree's load and delay buffers
     - 44,291
     - 6,839.0 um2
   * - the placer's buffers (``place*``), BUFx2 to BUFx24
     - 5,006
     - 470.0 um2
   * - clock tree buffers (``clkbuf*``), all BUFx12f
     - 1,042
     - 273.5 um2
   * - long-wire buffers (``wire*``): 359 BUFx12f, 284 BUFx16f, 12 smaller
     - 655
     - 186.9 um2
   * - slew buffers (``load_slew*``): 416 BUFx16f, 17 smaller
     - 433
     - 136.0 um2
   * - spare pool
     - 927
     - 123.4 um2
   * - delay cells of the tree stage's hold rounds
     - 1,053
     - 89.4 um2
   * - port buffers (``input*``, ``output*``)
     - 737
     - 53.7 um2
   * - hold buffers (``hold*``)
     - 394
     - 28.7 um2
   * - all
     - 54,538
     - 8,200.7 um2

The placer's timing-driven mode keeps the resizer's changes, 334.8 um2 in
run mends. 415 of the 433 slew buffers and 45 of the long-wire buffers hang
on one net, ``scan_en``: the placement stage's ``repair_design`` drove its
8,627 scan enable inputs with BUFx16f, about 20 inputs to a buffer.
The placer put the other long-wire buffers in, one BUFx12f or BUFx16f on each
of the 576 mesh inputs and on one other net (577 cells, 164.5 um2 on run
mends' global placement).

Experiments
-----------

Each ran ``make groute`` or further in a clone of its commit, with the
synthesis, floorplan and grid stages' outputs copied from run mends' build:
their inputs hashed equal, so make did not run them again. All ran on 8
threads.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - run
     - change
     - result
   * - placer-keep-0 (uncommitted)
     - the placer keeps none of the resizer's changes
       (``-keep_resize_below_overflow 0``)
     - No divergence, placement 7,506 um2, but synthesis's buffer chains
       stayed on the core paths and the placement repair stopped at +12.0 ps
       (run mends: +99.4 ps). The tree stage ended at -0.3 ps and 7,943 um2;
       global routing was still in its 24th extra congestion iteration after
       35 minutes (run mends: 4) and was stopped.
   * - placer-keep-0.3 (uncommitted)
     - the placer keeps the resizer's changes of its second pass only
     - The placer kept 285.7 um2 of changes against 334.8 and diverged as
       in run mends. Stopped after global placement.
   * - slew-buffers (39d3f32)
     - buffers above BUFx8 barred in the placement stage's ``repair_design``
     - The same 18 nets took 458 buffers of BUFx4f to BUFx8. Built to GDS,
       not signed off: see below.
   * - placer-buffers (a4df9eb)
     - the same bar, and also while the placer runs
     - The placer's long-wire buffers took 84.2 um2 against 164.5 um2 at
       global placement. Built to GDS and signed off.

Both slew-buffers and placer-buffers keep the placer's timing-driven mode and
its other buffering. Later stages may still use the large buffers.

.. list-table:: Stage figures (core setup at 888 ps, hold, ``core_clk`` skew at SS on the registers, cell area)
   :header-rows: 1

   * - stage
     - mends (a088d1f)
     - slew-buffers (39d3f32)
     - placer-buffers (a4df9eb)
   * - placement
     - +99.4 ps; -6.8 / -12.1 ps; 7,684 um2
     - +99.0 ps; -6.8 / -12.1 ps; 7,607 um2
     - +99.4 ps; -6.6 / -12.4 ps; 7,518 um2
   * - tree
     - -7.7 ps; +5.0 / +4.8 ps; 75.9 ps; 8,143 um2
     - -3.3 ps; +5.0 / +4.8 ps; 75.8 ps; 8,070 um2
     - +1.1 ps; +5.0 / +5.0 ps; 37.9 ps; 7,955 um2
   * - global route
     - +20.2 ps; +6.8 / +5.0 ps; 79.3 ps; 8,201 um2
     - +20.7 ps; +5.4 / +5.1 ps; 74.6 ps; 8,127 um2
     - +20.4 ps; +5.9 / +5.0 ps; 43.0 ps; 8,012 um2
   * - detailed route
     - -2.8 ps; +10.4 / -3.3 ps; 75.7 ps
     - -7.0 ps; +9.6 / -2.3 ps; 66.6 ps
     - -1.5 ps; +7.8 / -0.8 ps; 42.0 ps
   * - ECO stage
     - +16.1 ps; +10.5 / +2.8 ps; 8,201 um2
     - +16.7 ps; +9.7 / +3.1 ps; 8,127 um2
     - +15.5 ps; +8.0 / +3.4 ps; 8,012 um2

Global placement of placer-buffers still diverged late and kept its snapshot
at overflow 0.203 (run mends: 0.208), and global routing needed 5 extra
iterations (run mends: 4) to no overflow. Detailed routing reached 0
violations in both slew-buffers and placer-buffers, which ran side by side.
The tree of placer-buffers came out with half of run mends' ``core_clk``
skew. Its gate copies were advanced as before (three by the full 60 ps);
this record does not trace why the tree balanced better, and the tree's
balance has varied from 47 to 95 ps between builds of the same flow.

On the final databases the same script gives:

.. list-table::
   :header-rows: 1

   * - cells
     - mends
     - placer-buffers
   * - logic, registers, clock gates, ties, the tree's load and delay buffers
     - 6,839.0 um2
     - 6,838.3 um2
   * - the placer's buffers
     - 470.0 um2
     - 460.9 um2
   * - clock tree buffers
     - 273.5 um2 (1,042)
     - 263.0 um2 (1,002)
   * - long-wire buffers
     - 186.9 um2
     - 104.9 um2
   * - slew buffers
     - 136.0 um2
     - 65.4 um2
   * - spare pool
     - 123.4 um2 (927)
     - 122.7 um2 (925)
   * - delay cells of the tree stage's hold rounds
     - 89.4 um2 (1,053)
     - 82.6 um2 (950)
   * - port buffers
     - 53.7 um2
     - 53.7 um2
   * - hold buffers
     - 28.7 um2 (394)
     - 20.8 um2 (286)
   * - all
     - 8,200.7 um2
     - 8,012.3 um2

Sign-off and own checks
-----------------------

Run placer-buffers is ``make gds`` in a clone of commit a4df9eb (2 h 21 min
from global placement to GDS, 23:07 to 01:27, detailed routing 84 min of it,
beside the builds of slew-buffers and placer-keep-0), then ``make signoff-1062 RECORD=1``, ``make signoff-1125 RECORD=1``
and ``make views`` side by side. The own checks, each by its make target,
and ``make compare-model`` ran beside the second sign-off runs below, and
``make power-groups``, which reads both grades' runs, after them. These are
the steps of ``make signoff``, run by hand so that they overlap; ``make
signoff`` itself was not run.

The first sign-off run of each grade failed on ``goals`` alone, because
``tb/pending`` still listed the area goal: ``nothing fails under the pending
row lichen:goals:cell_area_um2: remove the row`` (and the same for
``lichen-1125``), with ``cell_area_um2`` at 8,012.3 against at most 8,176.7.
Commit 2c60f30 removes the two rows, and each grade was signed off whole
again on the same build:

::

    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS lichen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS lichen-1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The power grouping (``make power-groups``), which reads both grades' sign-off
runs, ran after them and passed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lichen`` (941 ps)
     - ``lichen-1125`` (888 ps)
   * - setup at SS, TT, FF
     - +46.3, +117.1, +157.1 ps
     - +15.5, +117.1, +157.1 ps
   * - hold at SS, TT, FF
     - +8.0, +6.5, +3.4 ps
     - the same
   * - power at TT on the workload, goal
     - 73.05 mW, 74.0 mW
     - 74.15 mW, 75.0 mW
   * - static IR drop
     - 1.58%
     - 1.60%
   * - cell area, goal
     - 8,012.3 um2, 8,176.7 um2
     - the same

Own checks on the final database, each run by its make target: the scan shift
of the final netlist (16 chains, 8,568 flops), the reset simulation, the clock
report (``core_clk`` 45.1 ps of skew and 290.3 ps of insertion at SS with the
macro pins, registers alone 42.4 ps; lane skew 17.0 to 41.1 ps and insertion
149.8 to 161.7 ps), the Gray report (worst spread 54.7 ps, lane 3's read
pointer at SS), the design report (SLVT 5.3% of cells), the core path, the
spare census (47 groups, 925 cells, 1.71%, 122.68 um2; at most 19.8 um from a
``core_clk`` register to a spare flop and 20.2 um to a group; its database
without group 5 failed as it must), the synchronizer pair report (74 pairs
abutting, wire 0.0 to 0.2 ps, stage to stage hold 27.7 to 32.8 ps at SS and
7.4 to 12.8 ps at FF; its database with a pair apart and a pair buffered
failed as it must) and the fault bench (8 runs and 16 random starts). The
floorplan check first failed to start: it began while a sign-off run's make
was writing the same stage hash, and make stopped on the other's temporary
file. Run again on its own, it passed.

``make views`` passed (every view read back, 1,495 ports alike), and its
abstract without ``readout_data[77]`` failed as it must. ``make compare-model`` held every port of the early and
late models within 0.5 ps of flat timing at SS and FF, and the early model
with ``command_ready``'s late arc failed as it must (112.8 ps).

Run slew-buffers (39d3f32) was built to GDS beside it and not signed off: its
ECO stage ended at +16.7 ps of setup at 888 ps, +3.1 ps of hold at FF and
8,127.2 um2.

Commit 5a64919 adds only comments to the two placement scripts. A build of it
from run placer-buffers' grid (``make place``) wrote ``global.odb`` and
``place.odb`` equal byte for byte to run placer-buffers', so HEAD's flow builds
this layout; make runs it again from global placement.

A CI rehearsal of commit 2c60f30 on a clean clone with an empty HOME
(``.ci/run``) passed 16 steps in 30 min 32 s, beside the two sign-off runs.
