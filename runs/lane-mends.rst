Lane and deskew mends
=====================

Commit a088d1f mends five faults of the deskew, the lane receiver and the
allocator, and places the synchronizer pairs together. Run mends is ``make
signoff RECORD=1`` from a shallow clone of that commit beside the
specification's lock, on 8 threads, with an empty build folder. It is also
the third attempt of release 2.2 (runs/release-2.2.rst).

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - fault
     - cause
     - mend
   * - A lane that loses lock at the next marker cuts the frame being
       released, and every lane counts a discard.
     - The release turned into a discard as soon as any lane was down,
       although a lane that loses lock keeps its buffer.
     - Only a cleared buffer ends a release. The cleared flag also takes the
       core's view of the lane reset and holds for the round, since a cleared
       pointer can land where the round's steps would have put it.
   * - A frame released whole is counted as discarded when a lane reset
       trails its last read steps.
     - The same branch, once the 16th record had been issued.
     - After a clear, the rest of the frame is stepped past on the other
       lanes, and a discard is counted only if fewer than 16 records went out.
   * - A lane that relocks and loses lock a few times in a row never locks
       again.
     - A down lane keeps its own frames, and at 51 entries every marker was
       skipped unchecked.
     - A hunting lane checks the CRC of a frame that it skips for want of
       room and locks on a good one.
   * - One CRC error on the latest lane costs a second good frame from 23
       words of skew.
     - The other lanes held frame q until the bad lane's next header, a frame
       later, with 51 entries in the earliest lane at the next marker.
     - A locked lane publishes a bad frame's header alone, numbered as it
       expected, and the deskew drops that frame on every lane at once.
   * - The allocator's one-segment assertion fires after a core reset from a
       random power-up state.
     - ``walk_select`` had no reset, and reads outside a walk fall back to it.
     - The core reset clears it.

Tests
-----

``tests/faults/lichen_faults_tb.sv`` is a second bench of the top, written
from *Lichen interface* by an engineer who did not write the mends, and run by
``make faults``, by CI and by ``make checks``, and as sign-off's extra bench.
On the RTL before the mends:

.. list-table::
   :header-rows: 1

   * - run
     - before the mends
     - after
   * - ``release_lock_loss``
     - fail: ``frame 2 (sequence 0125) has 4 of its 16 records in the store``
     - pass
   * - ``release_lane_reset``
     - fail: ``lane 0 discards with 16 of 16 records released went up by 1``
     - pass
   * - ``relock``
     - fail: ``lane 1 is not locked``, 20 of 20 clean frames lost
     - pass
   * - ``crc_skew``
     - fail from 23 words: ``good frame 6 lost at 23 words of skew``
     - pass at 0 to 48 words, lane 3 or lane 0 bad
   * - ``power_up``, 16 random starts
     - 12 of 16 fire ``one-segment flag disagrees with the chain's head and
       tail``
     - pass

Three more runs follow the review below. On the mended RTL, with the bad
header's flag held at 0, ``crc_lane_down``, ``crc_after_skip`` and
``crc_lane_reset`` fail (``record 0 of frame 33 differs from the one sent``),
and with the header numbered from its own marker the last two fail (``good
frame 8 lost at 24 words of skew``). ``crc_lane_down`` passes that second
break, because its markers are intact. The specification's bench (12 runs),
``make core-path``, ``reset-sim``, ``lane-clear`` and ``reset-gate`` pass on
the mended RTL. ``signoff run --only lock,design,bench,coverage,mutants``
passed on the first version of the mends, with the known survivor in the
link memory model.

A first mend also applied the three-frame rule to a lane that is down, as
*Lichen interface* then read. The specification's ``crc_lock`` run failed with
it (``lane 1 overflows, saturated is 0, expected 65535``), because its overflow
burst needs the down lane to keep its 51 entries. That part was dropped, and
the interface now states the rule for every lane up.

Review and model
----------------

A reviewer who had no part in the mends read the planned change against the
requirements, the plan and the interface (*Lichen design review*, section
Review of the lane and deskew mends, D1 to D9). Its two serious findings
concerned a bad frame's header stepped as a frame and a release held for the
whole of a lane reset. Neither applies to the RTL as written, and the three
runs above cover them.

The lane model follows the mends (*Lichen plan*, Model checking results). With
the three-frame rule limited to every lane up, ``model/run_murphi.sh lane``
passed ``lane_deskew`` (2,067,504 states, 62 s) and ``lane_deskew_progress``
(765,605 states, 96 s), and each of the 11 switched-off runs failed with its
message, 4 of them new. The allocator runs were last run whole before that
change to the lane model, at 33 configurations, all as expected.

Layout
------

Run mends built the layout from nothing to GDS in 2 h 21 min (16:34 to
18:55), beside a CI rehearsal and other runs on the same machine. Global
placement put all 74 synchronizer pairs abutting (``sync: 74 pairs placed
abutting and fixed, stages moved 0.05 to 18.79 um``). Detailed routing took
about 80 minutes and eight passes to 0 violations (21,991 after the first).

.. list-table::
   :header-rows: 1

   * - stage
     - core WNS at 888 ps
     - hold SS / FF
     - ``core_clk`` skew at SS, registers
     - cell area
   * - placement
     - +99.4 ps (attempt 2: +80.2)
     - -6.8 / -12.1 ps
     -
     - 7,684 um2 (7,584)
   * - tree
     - -7.7 ps (-0.1)
     - +5.0 / +4.8 ps
     - 75.9 ps (46.9)
     - 8,143 um2 (7,989)
   * - global route
     - +20.2 ps (+20.1)
     - +6.8 / +5.0 ps
     - 79.3 ps
     - 8,201 um2 (8,051)
   * - ECO stage
     - +16.1 ps (+16.2)
     - +10.5 / +2.8 ps
     - 75.7 ps
     - 8,201 um2

``flow/design_report.py`` on the final database gives 8,201 um2 of logic
cells, 24 um2 over the area goal of 8,176.7 um2. Unit synthesis of the lane
receiver and the deskew alone, before and after the mends, gives 188.6 and
211.8 um2 for each lane receiver and 796.1 and 799.2 um2 for the deskew, so
the mends add about 96 um2 of logic: the expected frame number and the
marker's number (32 flops a lane), their incrementer and the header's
multiplexers. The repair census of the final database counts 1,055 delay
cells and 394 hold buffers, where attempt 1 had 1,121 hold cells in all
(spares' delay cells left out in both). The tree's ``core_clk`` skew rose
with the tree itself: the earliest registers are the ingest select behind
gate ``_82871__split_1``, which the tree stage advanced by its full 60 ps for
setup, and the latest the deskew slots behind two of the tree builder's delay
buffers.

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - ``lichen`` (941 ps)
     - ``lichen-1125`` (888 ps)
   * - ``signoff run``, whole
     - FAIL on ``goals`` alone, 27 passed
     - FAIL on ``goals`` alone, 27 passed
   * - setup at SS, hold at FF
     - +40.5 ps, +2.85 ps
     - +16.1 ps, +2.85 ps
   * - power at TT, goal
     - 73.7 mW, 74.0 mW
     - 74.9 mW, 75.0 mW
   * - static IR drop
     - 1.66%
     - 1.68%
   * - cell area, goal
     - 8,200.7 um2, 8,176.7 um2
     - the same

::

    FAIL  goals        3 of 4 items passed, 0 s
            fail cell_area_um2: 8200.7 (at most 8176.7)
    SIGNOFF FAIL lichen-1125 (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make checks`` passed the floorplan check, the scan shift of the final
netlist (16 chains, 8,570 flops), the reset simulation, the clock report
(``core_clk`` skew 77.0 ps and insertion 312.3 ps at SS with the macro pins,
lane skew up to 44.2 ps), the Gray report, the design report, the core path,
the power grouping, the spare census (at most 20.5 um from a ``core_clk``
register to a group and 19.5 um to a spare flop) and the fault bench. Its
synchronizer pair report stopped on a script fault: OpenROAD's Tcl reads
``dbWire getLength`` as a pointer, which the report took for the routed
length. The report now gives the pins' distance and takes the wire's effect
from the extracted delay, and ``make sync-pairs`` with it on this run's final
database passed at SS and FF (run by hand after the build)::

    sync: ss centres 1.404 to 1.404 um, wire 0.30 to 2.50 um and 0.0 to 0.2 ps
    sync: ss stage 1 to stage 2 setup 688.8 to 1170.7 ps, hold 25.4 to 33.2 ps
    sync: ff stage 1 to stage 2 setup 728.9 to 1210.9 ps, hold 5.1 to 12.6 ps
    sync-pairs: the database with a pair apart and a pair buffered fails as it must

The hand-off views passed (every view read back, 1,495 ports alike), and so
did ``make check-views`` with its broken abstract failing. ``make
compare-model`` held every port of the early and late models within 0.5 ps
of flat timing at SS and FF, and the early model with ``command_ready``'s
late arc failed as it must (104.0 ps). ``make signoff`` ended at 21:16 with
exit 1, from the two grades' goals and the pair report's script fault.

The final DEF equals release 1.2's boundary in die area and all 1,497 pins
(``flow/compare_def.py --boundary`` against a new build of aaf5469's grid).
A CI rehearsal of commit f0f3a6b on a clean clone with an empty HOME passed 16
steps in 19 min 56 s, beside this run.

Weaknesses
----------

- A locked overflow on the latest lane, like a CRC error before the mend,
  keeps the other lanes' copy of the skipped frame until that lane's next
  header. From about 24 words of skew it can cost the earliest lane a later
  frame. The bench spaces its frames to keep ``crc_after_skip`` off this case.
- With a saturated CRC error count no bad frame's header is published, and a
  CRC error on the latest lane again costs a second frame (*Lichen plan*,
  section Buffer depth).
- A release waits on a lane that lost lock and whose clock then stops without
  a reset (*Lichen integration notes*, Known limitations).
