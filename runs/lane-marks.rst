Lane marks
==========

Since the lane and deskew mends (runs/lane-mends.rst), a locked lane
published a bad frame's header entry alone, its mark, and the deskew dropped
that frame on every lane when it reached the mark. Two cases were left out.
A lane wrote the mark only while its CRC error count was below ``16'hFFFF``,
because the deskew told the mark by a change in the lowest bit of that count.
A frame that a locked lane skipped for want of room left no mark at all. In
both cases the other lanes kept their copy of the frame until that lane's
next header, a frame later, and from about 24 words of skew lane 0 met its
next marker holding three frames (51 entries) and skipped a good frame.
Commit aeabca0 mends both, and run lane-marks is the layout built from it.

The mend
--------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - change
   * - ``lane_rx``
     - A locked lane marks every frame that it does not store: a bad frame at
       any count, in the frame's own header entry, and a skipped frame after
       its CRC word, if one entry is free. A mark carries the frame's number
       (the marker's if the CRC is good, else the expected one) and the
       lane's counts. Its CRC error field is the count plus one, modulo 2^16,
       for a bad frame and the count less one for a skipped frame. A header
       carries the count. A hunting lane marks nothing.
   * - ``deskew``
     - A header entry whose CRC error field differs from the copy in its two
       lowest bits is a mark. The copy takes a bad frame's count from the
       field, or keeps ``16'hFFFF`` when the field is zero, and keeps its count
       at a skipped frame's mark. Both marks are handled as the bad frame's
       mark was before.

Every counted CRC error publishes a mark, in order, and every header entry is
read before it is stepped past, so a header always carries the copy's count
and the two bits tell the three cases apart. A first version also marked the
candidate that a hunting lane skips and locks on. With frames back to back at
40 words of skew, that mark cost a round of its own after the lane's three
stale frames, and lane 0 skipped frame 9. The other lanes discard their frames
while a lane is down, so the candidate's frame was already gone there, and the
mark was dropped from the design.

Tests
-----

Two runs join the fault bench (``make faults``, also in CI). Each fails on the
RTL before the mend, built with the same bench, and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - run
     - before (commit aeabca0's bench on commit 2a738c7's RTL)
     - after
   * - ``crc_saturated``: 65,535 frames with a bad CRC word on lane 3 at 0,
       24, 24 and 48 words of skew, then one more bad frame on lane 3 at 0,
       24, 40 and 48 words and one on lane 0
     - count ``0000ffff`` after the burst, then from 24 words ``good frame 6
       lost at 24 words of skew``, lane 0 one overflow, lanes 1 and 2 two
       discards
     - pass: only the bad frame lost, one discard on each other lane, no
       overflow, lane 3's count at ``16'hFFFF`` (70 s of wall time for
       2.86 ms of simulated time)
   * - ``skip_back_to_back``: the locked-overflow episode of
       ``crc_after_skip`` with frames back to back after frame 7, at 16 to
       48 words
     - from 24 words ``good frame 9 lost`` and lane 0 one overflow, frame 7
       good or bad
     - pass at 16 to 48 words

The other fault runs, the specification's bench (12 runs), ``make lane-clear``
(its bad case now names the copy's new source, ``header_crc_count``) and
``signoff run --only lock,design,bench,coverage,mutants`` pass on the mended
RTL: coverage 98.9% of lines and 97.7% of branches, mutants 93.3% and 100%,
with the two known survivors. A CI rehearsal of commit 24a9056 on a clean
clone with an empty HOME passed in 21 min 43 s, beside this run's detailed
routing, the fault bench's step taking 232 s, and one of commit e696395, with
the run's figures in, passed in 21 min 27 s on a machine otherwise idle.

The lane model marks a locked lane's skipped frame too (*Lichen plan*,
section Protocol models). ``make model`` passed all 33 runs as expected (24
min on 4 threads), ``lane_deskew`` at 4,950,600 states and
``lane_deskew_progress`` at 2,837,705. With the mark, one fault no longer
leaves a hunting lane without room at a marker, so ``lane_hunt_skips`` now
runs with two faults at 6 words of skew. With the mark switched off no
property fails, and the model cannot state that a healthy lane never
overflows after another lane skipped a frame: at its scale the compare must
first drop the relocked lane's older frames, and the healthy lane still
refuses a frame in 116 traces with the mark (1,674 without). The Python
reference model has no marks of either kind.

Layout
------

Run lane-marks is ``make gds`` in a clone of commit aeabca0 on 8 threads, from
an empty build folder: synthesis at 05:51, GDS at 08:06, detailed routing 72
minutes of it (21,102 violations after the first pass, 0 after the last),
beside a CI rehearsal. Synthesis gave 6,458.9 um2 against run
placer-buffers' 6,417.3 um2. Global placement diverged late and kept its
snapshot at overflow 0.195, and global routing ended with no overflow.

.. list-table:: Stage figures (core setup at 888 ps, hold SS / FF, ``core_clk`` skew at SS on the registers, cell area)
   :header-rows: 1

   * - stage
     - placer-buffers (a4df9eb)
     - lane-marks (aeabca0, ECO stage of ec1d26e)
   * - placement
     - +99.4 ps; -6.6 / -12.4 ps; 7,518 um2
     - +67.3 ps; -6.9 / -12.0 ps; 7,540 um2
   * - tree
     - +1.1 ps; +5.0 / +5.0 ps; 37.9 ps; 7,955 um2
     - -33.7 ps; +5.8 / +5.1 ps; 92.0 ps; 7,998 um2
   * - global route
     - +20.4 ps; +5.9 / +5.0 ps; 43.0 ps; 8,012 um2
     - +20.0 ps; +7.3 / +5.1 ps; 86.9 ps; 8,058 um2
   * - detailed route
     - -1.5 ps; +7.8 / -0.8 ps; 42.0 ps
     - -11.5 ps; +12.2 / -1.5 ps; 82.0 ps
   * - ECO stage
     - +15.5 ps; +8.0 / +3.4 ps; 8,012 um2
     - +15.6 ps; +12.2 / +3.9 ps; 71.1 ps

The tree stage came out with a wide ``core_clk`` tree. Its worst path at the
tree ran from the ingest select, behind a gate copy clocked late, into the
time memory's address, clocked early, with the delay cell in front of that
pin; repair at global route took it to +20.0 ps. The stage also advanced gate
copy ``_84457__split_9`` by its full 60 ps (``worst setup in 327.0 ps and out
52.1 ps, advanced 60.0 ps``), which clocks only ``store_data[248]`` and
``store_data[249]``.

Clock skew
~~~~~~~~~~

The ECO stage of aeabca0 ended at +15.6 ps and +3.9 ps, but the clock report
of its final database failed:

::

    clock: ss   core_clk    6964 sinks  insertion  313.7 ps (limit 350)  mean  287.5  earliest  229.9  skew  83.8 ps (limit 80)  FAIL
    clock:      latest response_data[191]$_DFFE_PP_/CLK, earliest store_data[249]$_DFFE_PP_/CLK

A listing of every ``core_clk`` sink's arrival on that database found only
the two registers of gate copy ``_84457__split_9`` before 250 ps, both at
229.9 ps. Giving that copy's two leaf buffers their RVT twin on the same
database, by hand in STA, moved them 4.4 ps later, and the worst setup from
them fell from +51.0 to +46.2 ps. Commit ec1d26e puts this into the ECO stage
as its first step: the tree buffers that feed only ``core_clk`` sinks over
80 ps (derated, at SS) before the latest sink take their RVT twin, which
needs no new routing. Run lane-marks' ECO stage was then run again from its
routed database, in a clone of ec1d26e with the earlier stages' outputs
copied from the first build (their inputs hashed equal):

::

    eco: clock skew, 2 core_clk sinks over 80 ps early, 3 tree buffers to RVT, sinks now 254.4 to 329.4 ps at SS
    eco: after, worst setup 15.6 ps at SS, worst hold 3.9 ps, SLVT 4.9% of cells

The clock report then gave 71.7 ps (``earliest 242.0``). The first final
database, with 83.8 ps, was not signed off: its sign-off runs were stopped once
the second was built.

Sign-off and own checks
-----------------------

On the second build, ``make signoff-1062 RECORD=1``, ``make signoff-1125
RECORD=1`` and ``make views`` ran side by side, then each own check by its make
target, one after the other, and ``make compare-model`` beside the sign-off
runs. ``make power-groups``, which reads both grades' runs, ran after them.
These are the steps of ``make signoff``, run by hand so that they overlap;
``make signoff`` itself was not run.

::

    SIGNOFF PASS lichen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lichen-1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``lichen`` (941 ps)
     - ``lichen-1125`` (888 ps)
   * - setup at SS, TT, FF
     - +45.1, +113.8, +153.3 ps
     - +15.6, +113.8, +153.3 ps
   * - hold at SS, TT, FF
     - +12.2, +10.0, +3.9 ps
     - the same
   * - power at TT on the workload, goal
     - 73.20 mW, 74.0 mW
     - 74.31 mW, 75.0 mW
   * - static IR drop
     - 1.62%
     - 1.68%
   * - cell area, goal
     - 8,058.0 um2, 8,176.7 um2
     - the same
   * - cells after synthesis
     - 48,008 (44,194 without ties and buffers)
     - the same
   * - coverage, mutants
     - 98.9% of lines, 97.7% of branches; 93.3% and 100%
     - the same

The cell area rose by 45.7 um2 over run placer-buffers, 41.6 um2 of it at
synthesis, where only the lane receivers and the deskew changed (the
synthesis of each unit alone was not run). Sign-off's bench ran 20 of 20
items and its gate simulation 24 of 24.

Own checks on the final database, each run by its make target: the
floorplan check, the scan shift of the final netlist (16 chains, 8,568
flops), the reset simulation, the clock report (``core_clk`` 71.7 ps of skew
and 313.7 ps of insertion at SS with the macro pins, registers 242.0 to
313.7 ps; lane skew 14.4 to 41.5 ps and insertion 147.9 to 161.0 ps), the
Gray report (worst spread 40.8 ps, lane 0's read pointer at SS), the design
report (SLVT 4.9% of cells), the core path, the spare census (47 groups, 925
cells, 1.67%, 122.68 um2; at most 19.9 um from a ``core_clk`` register to a
spare flop and 20.2 um to a group; its database without group 5 failed as it
must), the synchronizer pair report (74 pairs abutting, wire 0.0 to 0.2 ps,
stage to stage hold 27.8 to 31.1 ps at SS and 8.0 to 11.6 ps at FF; its
database with a pair apart and a pair buffered failed as it must), the fault
bench (10 runs and 16 random starts) and the power grouping. ``make views``
passed (1,495 ports alike), and its abstract without ``readout_data[77]``
failed as it must. ``make compare-model`` held every port of the early and
late models within 0.6 ps of flat timing at SS and FF, and the early model
with ``command_ready``'s late arc failed as it must (112.8 ps).

Not run: ``signoff run --release``, and ``make signoff`` from a clean checkout
as one command. The first final database, without the clock skew step, passed
every sign-off check that had finished when its runs were stopped (among them
slack, corners, crossings, equivalence, LVS, bench and routing at both grades)
and every own check that ran on it but the clock report; the power grouping
and the views were not run on it.
