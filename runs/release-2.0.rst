Release 2.0
===========

Release 2.0 is a new layout of the design with the lane status change in the
RTL, closed at the 1.125 GHz grade (core period 888 ps) and signed off at both
grades from one build. This record holds the plan, each attempt at the faster
grade, the boundary comparison with release 1.2, the verdicts and the time
taken.

Baseline at 888 ps
------------------

Run baseline-888 is release 1.2's flow, unchanged, on the folded RTL with the
core period at 888 ps (commit 5069b53, 8 threads). Synthesis gave 46,799 cells
(42,827 without ties and buffers), as the patched copy of release 1.2 did at
941 ps. The run stopped at global route, with no overflow.

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS at SS
     - TNS
     - hold SS / FF
     - cells
   * - place
     - +50.3 ps
     - 0
     - -7.0 / -12.2 ps
     - 49,231
   * - cts
     - -9.8 ps
     - -18 ps
     - +5.2 / +3.5 ps
     - 55,752
   * - groute
     - -54.1 ps
     - -9,262 ps
     - +5.1 / -4.7 ps
     - 56,944

At 941 ps the same flow went from +50.1 ps placed to -21.8 ps at global route
(run release-1.0), so the loss grew from 72 to 104 ps at the faster clock.

Where the worst paths start
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the 400 worst core_clk endpoints at placement, 287 start at the allocator's
ingest source select (``u_allocator.ingest_select``), 62 at ``take_alone``
and 36 at the stored record (``store_data``). All end in the allocator's
contexts, class heads, free map and patch registers. ``read_select`` to
``context_count``, the leading class of release 1.0's placement, is no longer
among them. The wall is flat: the worst endpoint had +50.3 ps and the 400th
+67.2 ps.

At global route the worst 100 endpoints start in four register groups, and
every one of them is clocked late against its capture registers
(``make correlate``, ``groute.paths``, late launch and early capture latency
with derates):

.. list-table::
   :header-rows: 1

   * - start
     - endpoints
     - worst slack
     - launch latency
     - capture latency
     - clock gate
   * - ``u_allocator.ingest_select``
     - 33
     - -37.0 ps
     - 351.0 ps
     - 292.0 ps
     - copies of the ingest record's gate
   * - ``u_allocator.take_alone``
     - 32
     - -48.8 ps
     - 350.2 ps
     - 286.0 ps
     - none
   * - ``store_data``
     - 31
     - -45.6 ps
     - 349.4 ps
     - 283.9 ps
     - copies of the ingest record's gate
   * - ``release_segment``
     - 4
     - -54.1 ps
     - 336.6 ps
     - 289.9 ps
     - a copy of the release gate

Their own inputs have slack to spare: the worst setup slack into
``ingest_select`` was +211 ps, into ``take_alone`` +307 ps, into ``store_data``
+70 ps and into ``release_segment`` +733 ps (placement estimate on the
global-route database).

Where the time goes
~~~~~~~~~~~~~~~~~~~

``make correlate`` on the worst 100 endpoints at global route, mean over the
endpoints (ps, negative loses slack):

.. list-table::
   :header-rows: 1

   * - component
     - place to cts
     - cts to groute
     - total
   * - launch and capture clock latency
     - -26.2
     - -4.3
     - -30.4
   * - derates and CRPR
     - -22.2
     - -2.7
     - -24.9
   * - cell delay
     - +4.0
     - -15.9
     - -11.9
   * - wire delay
     - -2.4
     - -27.0
     - -29.4
   * - hold buffers
     - -3.0
     - -0.1
     - -3.1
   * - change in slack
     - -45.0
     - -49.6
     - -94.6

The worst endpoint (``release_segment[5]`` to ``free_segment[1]``) lost 76.8 ps
to two hold buffers that the tree stage's repair put on ``release_segment[5]``'s
net for the scan input of ``free_map[225]`` and the bank address inputs behind
the same inverter.

On the global routes the nets of the listed paths are 1.75 times as resistive
as the placement estimate takes them, and all signal nets 1.39 times. The
routes use little of the upper layers: M5 17% and M7 3%.

Plan for attempt 1
~~~~~~~~~~~~~~~~~~

Each fix answers one of the causes above:

- Placement repairs to a 100 ps margin instead of 50 ps, since the worst 100
  endpoints lose 95 ps on average from placement to global route. A trial
  from the same global placement reached +78.8 ps placed with 26 um2 more
  cell area.
- The tree stage clocks a gate early where its registers launch the worst
  paths and their own inputs have slack to give: by half the difference
  between the worst slack in and out, up to 60 ps, never for registers on
  port paths, whose clocks stay at the mean arrival that the port budgets and
  sign-off's port skew count from. The padding buffers that feed such a gate
  alone are taken out.
- Global routing is resistance aware. On run baseline-888's tree this alone
  took worst setup at global route from -54.1 to -41.1 ps and TNS from
  -9,262 to -2,907 ps, with no overflow.
- The global route stage repairs setup on the routes by sizing and threshold
  voltage only, to a 20 ps margin for what detailed routing takes. On run
  baseline-888's global routes this sequence took worst setup from -54.1 to
  -9.9 ps in 150 moves and then stalled for 800 more, so it is capped at 300
  moves.

``take_alone`` is not behind a gate and is left as it is in this attempt.

Attempt 1
---------

Run attempt-1 is commit e628a70 from run baseline-888's global placement, on 8
threads. Placement to GDS took about 1 h 20 min, 44 min of it from detailed
routing to GDS. The router ended with 0 violations and the global routes with
no overflow.

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS at SS
     - TNS
     - hold SS / FF
     - cells
   * - place
     - +78.8 ps
     - 0
     - -7.0 / -12.2 ps
     - 49,400
   * - cts
     - +5.5 ps
     - 0
     - +5.2 / +3.5 ps
     - 55,924
   * - groute
     - +19.5 ps
     - 0
     - +5.0 / -8.6 ps
     - 56,936
   * - route
     - -7.3 ps
     - -13 ps
     - +7.3 / -15.9 ps
     - 128,624 with fill
   * - eco
     - +0.3 ps
     - 0
     - -2.2 ps at FF
     - 128,624 with fill

The tree stage advanced four gate copies by 60 ps (the release gate's copy
that clocks ``release_segment`` and three copies of the ingest record's gate)
and one by 2.6 ps, and kept 893 registers on port paths at their gates' mean.
The setup repair on the global routes needed only 16 moves to reach its 20 ps
margin. The ECO stage swapped 16 cells to SLVT for setup and 51 to RVT for
hold, and SLVT stayed at 12.8% of cells.

On the worst 100 endpoints at global route the mean loss from placement fell
from 94.6 to 74.8 ps (``make correlate``). Hold buffers still cost the worst
endpoint 57.0 ps (mean 7.5 ps), and the clock derates 26.2 ps on average.

Hold at FF is the miss. The stored record's bits launch from an advanced gate
copy into the bank data inputs, whose hold requirement is 50 ps, and the
general hold repair at the tree and global route stages left them under its
margin (RSZ-0064)::

    Startpoint: store_data[227]$_DFFE_PP_
    Endpoint: u_record_store.g_bank[3].u_bank.u_memory
    Corner: ff
                                  -2.2   slack (VIOLATED)

Plan for attempt 2
~~~~~~~~~~~~~~~~~~

The tree stage puts a delay cell in front of each macro input under a 15 ps
hold margin, each cell driving its pin alone, before the general hold
repair. This keeps hold buffers off nets shared with setup-critical paths,
and the larger margin covers the 7 ps that the routes took from these pins
after global route. Everything else is as in attempt 1, from the same
placement.

Attempt 2
---------

Run attempt-2 is commit ce181b8 from the same global placement (every stage
ran again, because ``flow/procs.tcl`` changed, and placement came out equal
to attempt 1's). Placement to GDS took 1 h 12 min beside other runs.

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS at SS
     - TNS
     - hold SS / FF
     - cells
   * - place
     - +78.8 ps
     - 0
     - -7.0 / -12.2 ps
     - 49,400
   * - cts
     - -1.3 ps
     - -1 ps
     - +5.2 / +5.0 ps
     - 55,143
   * - groute
     - +20.1 ps
     - 0
     - +5.0 / +5.0 ps
     - 56,032
   * - route
     - -4.0 ps
     - -14 ps
     - +5.5 / -4.7 ps
     - 127,734 with fill
   * - eco
     - +10.4 ps
     - 0
     - +0.0 ps at FF
     - 127,734 with fill

The tree stage put 1,019 delay cells in front of 878 macro inputs in three
rounds, and the general repair then found 1,883 endpoints under its margin
instead of 2,616 and inserted 3,156 hold buffers instead of 4,943. The global
route stage's hold repair met its margin, and hold at FF at global route rose
from -8.6 to +5.0 ps. Routing took 9.7 ps of hold from the bank inputs again,
and the ECO stage's swaps to RVT (12 cells) left the worst at +0.007 ps.

The kit's delay cells are slow at SS. After the tree the worst setup path
ran into the time memory's address through an ``HB2xp67`` of 104.4 ps and
missed by 1.3 ps; the global route stage's sizing repaired it::

    core_clk reg-macro  -1.3  u_allocator.ingest_select[34]$_DFFE_PP_/QN -> u_allocator.u_time_ram.u_memory/addr_in[3]

Plan for attempt 3
~~~~~~~~~~~~~~~~~~

The macro input cells are ``BUFx2`` buffers, put in only where the pin has
60 ps of setup slack, in place of the delay cells. One buffer already takes
the pin off its shared net, so the general repair that follows buffers the
pin alone. Everything else is as in attempt 2.

Attempt 3
---------

Run attempt-3 is attempt 2's flow with the macro input cells as ``BUFx2``
buffers under a 60 ps setup floor, from the same placement, stopped after
the ECO stage. The flow change was not committed, because the layout lost to
attempt 2's; its figures are in ``runs/runs.csv`` as uncommitted.

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS at SS
     - hold SS / FF
     - cells
   * - cts
     - +20.2 ps
     - +5.2 / +4.1 ps
     - 56,463
   * - groute
     - +21.8 ps
     - +5.6 / +1.5 ps
     - 57,366
   * - route
     - +4.1 ps
     - +7.7 / -9.4 ps
     - 128,761 with fill
   * - eco
     - +9.0 ps
     - +3.0 ps at FF
     - 128,761 with fill

Three rounds of one buffer each left 540 of the 878 macro inputs under the
15 ps margin for the general repair, and routing then took the bank inputs
to -9.4 ps of hold at FF. The ECO stage (with the margins below) gave 7.3 ps
of setup back to repair that hold, and ended 6.1 ps short of attempt 2.

ECO margins
-----------

Attempt 2's ECO stage stopped swapping at +10.4 ps of setup and +0.007 ps of
hold. The stage now swaps to margins of 15 ps of setup and 3 ps of hold
(commit of the ECO margins). On attempt 2's routes, on 4 threads, it swapped
161 cells to SLVT and 74 to RVT and ended at +15.1 ps of setup at SS and
+3.0 ps of hold, with SLVT at 13.2% of cells. That database, streamed to GDS,
is the candidate for release 2.0 that the sign-off below judges.

Sign-off of the candidate
-------------------------

``signoff run signoff/lichen.toml -j 4 --record`` and ``signoff run
signoff/lichen-1125.toml -j 4 --record`` ran side by side on the candidate
(about 35 min each, beside a flow run)::

    SIGNOFF PASS lichen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lichen-1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``lichen`` (941 ps)
     - ``lichen-1125`` (888 ps)
   * - setup, func, SS / TT / FF
     - +54.4 / +116.6 / +146.6 ps
     - +15.1 / +116.6 / +146.6 ps
   * - hold, func, SS / TT / FF
     - +5.5 / +5.1 / +3.0 ps
     - the same
   * - static IR drop
     - 2.77%
     - 2.83%
   * - power at TT, workload
     - 105.0 mW
     - 107.6 mW (workload at 0.888 ns)
   * - DRC, LVS, gate simulation, mutants
     - 0 violations, pass, 24 of 24, 29 of 30 and 20 of 20
     - the same

The figures went into ``runs/signoff.csv`` with ``--record``, replacing
release 1.0's rows of ``lichen`` and adding those of ``lichen-1125``. The
record check was therefore not applicable in these runs; the release run
compares with them.

The committed flow (commit eca87ef) then rebuilt the candidate from attempt
2's placement in ``build/a2`` on 8 threads: routing, the ECO stage, final and
GDS. ``flow/compare_def.py`` found its final DEF equal to the candidate's in
every cell, master, place, pin, supply wire and wire, so the candidate is the
committed flow's layout. The GDS files differ only in their header's date.

The project's own checks on the candidate all passed: ``make clock-report``
(core_clk 73.0 ps of skew and 322.4 ps of insertion at SS with the macro
clock pins), ``make gray-report`` (28.0 ps worst spread, 128.5 ps worst delay,
lane 3's read pointer at SS), ``make design-report`` (SLVT 13.2% of cells),
the floorplan check, the scan shift of all 16 chains (8,310 flops), the reset
simulation and the core path test (4 cycles). ``make views`` passed, and its
check failed on the abstract without ``readout_data[77]`` as it must.

``make compare-model`` first failed on five figures against release 1.2's
margins: ``readout_valid``'s latest change read 4.8 ps better than flat
timing at SS and 3.4 ps at FF (margin 2 ps), and the scan outputs' earliest
change 35.9 ps at SS and 16.0 ps at FF (margins 32 and 15 ps). The
integration notes now carry this layout's figures rounded up, and the check
passes; with ``command_ready``'s hold margin at 0 it fails as it must.

Boundary against release 1.2
----------------------------

Release 1.2's files (a worktree of aaf5469) were built to the power grid
stage (``make pdn``), the last stage of that flow that places pins, and its
DEF written from ``pdn.odb``. Against the candidate's final DEF::

    def: 1497 and 1497 pins
    def: pins added or removed: 0
    def: pins with another net, layer, shape or place: 0
    def: EQUAL die area and pins

The bump sources in ``signoff/lichen.common.toml`` are unchanged since
aaf5469. The comparison fails, naming the pin, on a copy of the final DEF
with ``command_ready`` moved one track (``make compare-boundary``).

Release run
-----------

Run release-2.0 is ``make signoff RECORD=1`` from a shallow clone of commit
4e2d454 (``git clone --depth 1``), placed beside the specification's lock,
with an empty build folder, on 8 threads. No git command ran in the build.
The post-route resizer trials (run record *Post-route resizer*) shared the
machine for the first two hours, and the two ``--release`` runs below ran
beside the later steps.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis to GDS
     - 1 h 28 min (09:25 to 10:53)
     - stage figures equal to run attempt-2's to the route stage, and the ECO
       stage's to the candidate's (``runs/runs.csv``)
   * - ``signoff run signoff/lichen.toml -j 8 --record``
     - 32 min
     - SIGNOFF PASS lichen: 28 passed
   * - ``signoff run signoff/lichen-1125.toml -j 8 --record``
     - 35 min
     - SIGNOFF PASS lichen-1125: 28 passed
   * - own checks
     - 6 min
     - floorplan, scan shift (16 chains, 8,310 flops), reset simulation,
       clock and Gray reports at SS and FF, design report, core path: pass
   * - views and check-views
     - 17 min
     - pass; the abstract without ``readout_data[77]`` fails as it must
   * - compare-model
     - 10 min
     - pass, every figure within its margin; with ``command_ready``'s hold
       margin at 0 it fails as it must

``make signoff`` exited 0 after 3 h 08 min (09:25 to 12:33), with a peak of
13.3 GB in one process. Both recordings wrote figures equal to the candidate's, so
``runs/signoff.csv`` did not change. ``flow/compare_def.py`` found the final
DEF equal to the candidate's in every cell, master, place, pin, supply wire
and wire, and ``runs/lichen_route.png``, drawn again from it, is the same
file. The commands of ``make compare-boundary``, run by hand on the release
build against release 1.2's DEF (aaf5469's files built to the power grid
stage), gave ``EQUAL die area and pins`` over 1,497 pins, and failed on a copy
with ``command_ready`` moved one track.

The figures of the release build, at both grades:

.. list-table::
   :header-rows: 1

   * - figure
     - ``lichen`` (941 ps)
     - ``lichen-1125`` (888 ps)
   * - setup, func, SS
     - +54.4 ps
     - +15.1 ps
   * - hold, func, FF
     - +3.0 ps
     - +3.0 ps
   * - static IR drop
     - 2.77%
     - 2.83%
   * - power at TT, workload
     - 105.0 mW
     - 107.6 mW
   * - ``core_clk`` skew and insertion at SS
     - 73.0 ps, 322.4 ps
     - the same
   * - Gray worst spread and delay
     - 28.0 ps, 128.5 ps (lane 3's read pointer at SS)
     - the same
   * - SLVT share
     - 13.2% of logic cells (11.4% of all 127,734 cells with taps and fill)
     - the same

``signoff run --release`` then ran on the same build for each configuration,
each with its own ``--out``, comparing with ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - command
     - time
     - verdict
   * - ``signoff run signoff/lichen.toml --release -j 6``, beside the
       1.125 GHz sign-off
     - 37.5 min
     - SIGNOFF PASS lichen: 29 passed (record 20 of 20)
   * - ``signoff run signoff/lichen-1125.toml --release -j 4``, beside the
       views and the model comparison
     - 46.7 min
     - SIGNOFF PASS lichen-1125: 29 passed (record 20 of 20)

Release 2.0 is commit 4e2d454.

What is open
------------

- Hold margin is 3.0 ps at FF, the ECO stage's margin. Threshold voltages
  alone did not buy 6 ps without setup at SS, and the resizer on the routed
  database bought setup but not hold (run record *Post-route resizer*).
- ``take_alone`` is not advanced.
- The resizer now runs on the routed database inside an incremental global
  route, but is not in the flow (run record *Post-route resizer*).
- The 1.125 GHz grade closed in attempt 2, so no third attempt's layout was
  needed for a release. Attempt 3 was recorded and not kept.

CI
--

A rehearsal of CI on a shallow clone of commit 06886d4, with an empty HOME
and no lock beside it, passed alone on the machine: 13 passed, 0 failed, in
12 min 19 s.

After the release run, a rehearsal on a shallow clone of commit 207afd3, which
names release 2.0 in the README, passed the same way beside a timing script
on 4 threads: 13 passed, 0 failed, in 10 min 41 s.
