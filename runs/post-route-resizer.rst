Post-route resizer
==================

The ECO stage swaps threshold voltages only, because in release 1.x the
resizer failed on the routed database: its setup repair ran past its cap in
run gate-copies, a sizing move stopped with a segmentation fault in run
hold-margin, and the reroute after resizing broke the connectivity of 8,155
nets there. This record traces the crash and runs the resizer's sizing,
legalization and reroute on release 2.0's routes, then tries a 6 ps hold
margin on the same routes by threshold voltages and by delay cells. The trials ran after the
release candidate, on copies of attempt 2's ``route.odb`` and ``route.spef``
(the routes that release 2.0's ECO stage starts from; its release run rebuilt
them with equal stage figures), on 3 or 4 threads beside the release run. The
trial scripts were copies of the committed ``flow/eco.tcl`` with a sizing step
added; they were not committed, and the flow is unchanged.

The crash
---------

``repair_timing -setup -setup_margin 20 -sequence sizeup -max_iterations 60
-skip_last_gasp`` on the routed database, read with the route stage's
extraction at SS and FF, stopped with signal 11 in its first move::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
    6# rsz::SizeUpMove::doMove(sta::Path const*, float)

The global router's database callback marks the resized cell's nets dirty,
and the router holds no routing state in a session that read the routed
database and did not route globally. The ECO stage's own swaps call the same
``swapMaster`` without a crash; why the repair reaches the callback and the
swaps do not was not traced. With
``global_route -start_incremental`` opened before the repair, the same
command ran to its end in 48 s, with or without the fill taken out first (two
sessions on 3 threads): 72 cells changed, 27 sized up and 45 swapped in
threshold voltage, and the worst setup at SS read -4.0 ps before and +19.8 ps
after, on the old extraction and estimates for the changed nets. The
EST-0104 stop of run gate-copies was not seen with this OpenROAD (26Q2).

Sizing, legalization and reroute
--------------------------------

The trial step: snapshot every cell's master, open the incremental global
route, run the repair above with ``-max_iterations 100``, then legalize the
cells whose width changed with every other placed cell locked
(``place_eco_cells``), take the wires off their nets, close the incremental
route and run ``detailed_route`` (``reroute_nets``), extract and time again.
The ECO stage's swaps followed unchanged, to 15 ps of setup and 3 ps of hold.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - resizer, 3 threads
     - 68 cells changed: 23 sized to a wider cell, 37 swapped in place, the
       rest back to their own master; +19.8 ps estimated, 52 s
   * - legalization
     - 23 cells placed, 332 fill cells cleared, no locked cell moved
   * - reroute, session 1, 3 threads
     - 65 nets; 1,034 violations after the first pass, 5 after the fourth,
       then ``DRT-0206 checkConnectivity error`` after 42.9 min on
       ``mesh_in[350]``, a mesh net that the step did not touch, with one
       pin not reached
   * - reroute, session 2, 4 threads
     - the same 65 nets and ``mesh_in[350]`` named by hand in the file of
       nets to route afresh; 0 violations after 32.0 min
   * - extraction
     - worst setup at SS +10.9 ps, hold -4.7 ps (unchanged)
   * - ECO swaps
     - 33 cells to SLVT: setup +18.7 ps; 73 cells to RVT, 6 given back for
       setup: hold +0.5 ps; SLVT 13.1%

So the resizer can size on the routed database inside an incremental global
route, and the legalization with locked neighbours holds the routes of every
other cell. Of the 23.8 ps that the resizer estimated, extraction kept
14.9 ps. The loss was not split between the legalization's moves and the new
routes. Against the committed ECO stage on the same routes (+15.1 ps of
setup, +3.0 ps of hold), the trial gained 3.6 ps of setup and lost 2.5 ps
of hold, and the hold swaps stopped short of their 3 ps margin. It is not
kept.

A hold margin of 6 ps
---------------------

The committed ECO stage with its hold margin at 6 ps instead of 3, on the same
routes (4 threads, no resizing), swapped 519 and then 13 cells to RVT, gave 9
back for setup, and ended at +5.1 ps of hold and +8.4 ps of setup at SS. At
this layout, threshold voltages alone cannot buy hold at FF without setup at
SS, so the margin stays at 3 ps.

Where hold binds
----------------

A script read release 2.0's final database with its extraction at SS and FF
(the release build, ``func`` at 888 ps) and listed every endpoint under 6 ps
of hold at FF with its setup slack at SS. 232 endpoints are under 6 ps: 215
register pins and 17 macro inputs (14 bank data inputs, 3 time memory
address inputs). Their hold ranges from +3.0 to +6.0 ps. Their setup slack at
SS is at least 66.6 ps (the time memory's address), 85.7 ps on
``taken_timestamp`` and 269.8 ps or more on all the others; the largest groups
are the deskew's ``slot_q`` (62 pins), the readout's ``queue_data`` (32) and
``skid_data`` (21).

So the endpoints that bind hold have setup room of their own. The setup that
the threshold-voltage trial above lost points to cells that hold paths share
with setup paths; the trial did not list them. A delay cell in front of each such pin, which the ECO
stage's ``ECO_HOLD_MARGIN`` option inserts where a pin has 30 ps of setup
slack, slows that pin alone.

Delay cells at a 6 ps hold margin
---------------------------------

The committed ECO stage then ran with ``ECO_HOLD_MARGIN=6`` on a copy of
release 2.0's routes (the release build's ``route.odb`` and ``route.spef``), on
8 threads. After the swaps (+15.1 ps setup, +3.0 ps hold, as in the release),
its first round put 233 delay cells in front of pins under 6 ps of hold,
cleared 2,638 fill cells around them, and routed the 466 changed nets clean in
14.0 min on the first session. On its own extraction:

- hold at FF +4.9 ps, on a scan input (``u_allocator.context_head[70]`` SI);
- setup at SS -3.8 ps, on the time memory's ``addr_in[0]``. The pin had
  66.6 ps of setup slack, above the pass's floor of 30 ps, and its
  ``HB1xp67`` took 83.4 ps at SS.

The second round chose 3 pins, and legalization failed on one of its cells
(DPL-0036), which stopped the session. The pass's setup floor is a fixed
30 ps and not the delay of the cell that it inserts; a floor of the cell's
delay at SS with the setup margin on top would have skipped ``addr_in[0]``.
The option stays off, and the flow is unchanged.

``runs/runs.csv`` holds the ECO stage's figures of the sizing trial (run
post-route-resizer, from the uncommitted trial script) and of this first round
(run hold-cells-6, from ``stage_report.tcl`` on the database that the round
wrote).

What is open
------------

- ``reroute_nets`` runs a new session only on DRT-1231. A DRT-0206 stop on a
  neighbour net needs that net named by hand, as in session 2 above. The
  router's lines that name the broken net were read from the session's
  output; whether they reach the router log that ``reroute_nets`` reads was
  not checked.
- The resizer's estimate for changed nets read 8.9 ps better than their
  extraction. A sizing step would need its own margin for that.
- The hold-buffer pass needs a setup floor from the inserted cell's own delay,
  and room for its second round's cells, before a 6 ps hold margin can be
  tried again on these routes.
