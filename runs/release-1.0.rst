Release 1.0
===========

Run release-1.0 is ``make signoff`` from a clean clone of commit 46bb182, the
release commit, on 8 threads, in a folder beside the specification's lock so
that sign-off compared the limits with it. The commit adds to the signed-off
commit 9b4e301 the bench parts of run bench-full-rate, the timing model
changes and the reset gate proof of run model-compare, and documents. None of
these reaches a flow stage before the views, and every stage's figures came
out equal to those of run hold-budget, so the layout is the same. The run took
about 2 h, sign-off whole 22 min of it.

Sign-off passed, with the lock compared::

    SIGNOFF PASS lichen: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - hold-budget (9b4e301)
     - release-1.0 (46bb182)
   * - lock
     - not applicable (clone away from the lock)
     - pass, 1 locked file unchanged
   * - setup, func, SS / TT / FF
     - +0.8 / +98.4 / +145.2 ps
     - the same
   * - hold, func, SS / TT / FF
     - +2.4 / +4.7 / +0.5 ps
     - the same
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - bench on RTL, all twelve runs
     - 13.2 s
     - 26.6 s
   * - walk at the full link rate
     - (no such part)
     - 3.70 core cycles a record, longest beat gap 14 cycles
   * - gate simulation
     - 24 of 24, 965 s
     - 24 of 24, 1,167 s
   * - coverage, lines and branches
     - 99.0%, 98.5%
     - 99.0%, 98.5%

``signoff run signoff/lichen.toml --release`` then ran on the same build in
28 min and passed, the recorded figures compared with ``runs/signoff.csv``::

    SIGNOFF PASS lichen: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults

The surviving mutant is bit 20 of the link memory model's held read data,
whose reason is in runs/function.rst. The overflow-count limit's mutant is
now caught by the saturation phase of ``+test=crc_lock``.

Gray buses
----------

``make gray-report`` on the final database, with sign-off's extraction at each
corner and the derates of the constraints. Delay is from launch to the first
synchronizer stage, spread is between the bits of one bus.

.. list-table::
   :header-rows: 1

   * - bus
     - spread SS
     - delay SS
     - spread FF
     - delay FF
   * - lane 0 write pointer
     - 22.4 ps
     - 104.1 ps
     - 12.5 ps
     - 51.9 ps
   * - lane 0 read pointer
     - 42.7 ps
     - 126.8 ps
     - 27.1 ps
     - 62.4 ps
   * - lane 1 write pointer
     - 19.8 ps
     - 102.7 ps
     - 10.2 ps
     - 51.2 ps
   * - lane 1 read pointer
     - 59.7 ps
     - 144.0 ps
     - 29.9 ps
     - 69.4 ps
   * - lane 2 write pointer
     - 19.4 ps
     - 103.9 ps
     - 10.1 ps
     - 52.2 ps
   * - lane 2 read pointer
     - 20.2 ps
     - 124.2 ps
     - 11.0 ps
     - 61.1 ps
   * - lane 3 write pointer
     - 23.8 ps
     - 103.2 ps
     - 12.7 ps
     - 51.9 ps
   * - lane 3 read pointer
     - 41.3 ps
     - 151.1 ps
     - 21.4 ps
     - 74.8 ps

The limits are 120 ps of spread and 600 ps of delay at both corners.

Lane skew
---------

The ``+test=skew`` run sends 120 frames with the lane clocks at +300, -300, 0
and -300 ppm. Its lines on RTL, in sign-off's bench::

    skew: lane skew 48.21 to 49.79 words over the frames
    skew: lane 0 at 300 ppm: 119 slots, 1 idle words inserted, 0 dropped
    skew: lane 1 at -300 ppm: 119 slots, 0 idle words inserted, 1 dropped
    skew: lane 2 at 0 ppm: 119 slots, 0 idle words inserted, 0 dropped
    skew: lane 3 at -300 ppm: 119 slots, 0 idle words inserted, 2 dropped

The final netlist gave the same lines and passed from each of sign-off's four
starts (three random and all ones).

Own checks
----------

All ran inside ``make signoff`` and passed, with the figures of run
hold-budget: floorplan check, scan shift (16 chains, 8,310 flops), reset
simulation, clock report (core_clk 71.1 ps skew and 322.5 ps insertion at
SS, fabric_clk 23.0 ps and 236.0 ps), Gray report, design report (SLVT
14.8%), core path (4 cycles).

Hand-off views
--------------

``make views`` inside the run built every view from the final database and
read each back: 1,495 ports alike in the abstract, the SS and FF models, both
netlists and the four SDC files, and the abstract without ``readout_data[77]``
failed the check, as it must. ``make compare-model`` then ran in the same
clone on those views, in 9 min 26 s, and passed::

    compare: PASS every figure within its margin
    compare: FAIL ss command_ready clock_to_output_min reads 158.5 ps better than flat timing, margin 0 ps
    compare-model: command_ready's hold margin at 0 fails as it must

Its figures equal those of run model-compare, which ran the same scripts on
run hold-budget's final database: inputs within 0.0 ps, the latest output
change within 1.7 ps, the earliest output change up to 158.5 ps later in the
model on ``command_ready`` at SS, and each within the margin that
doc/integration.rst states.
