ECO hold buffers
================

The ECO stage repairs by threshold voltage only, because the reroute after
new or resized cells broke the connectivity of 8,155 nets in run
hold-margin. That run's resizing let the legalizer move every cell, so the
neighbours of each resized cell left their wires behind. This trial wrote a
hold-buffer pass for the ECO stage that holds every placed cell and reroutes
only the nets that change, and ran it on a copy of run hold-budget's routed
database on 4 threads (commit efeda2a, last variant). It did not route clean, so it
is not in the flow.

A later run on release 1.0's routed database (below) routed clean once the net
that the router names is routed afresh too, in a second session. The pass is
now in the ECO stage as an option, ``ECO_HOLD_MARGIN``, and is off by default.
Its first version cost 112.6 ps of setup at SS on the link memory's data
inputs. With the delay cells started at their pins and a second round on the
new extraction (the last two sections), it ended at +0.7 ps setup and +4.0 ps
hold in sign-off's timing checks on release 1.0's routes.

The pass runs after the swaps. It takes every register pin still under a hold
margin at SS or FF, and puts a delay cell (HB1xp67 to HB4xp67, larger for a
larger shortfall) in front of it when the pin has at least 30 ps of setup
slack. It clears the fill beside the register, locks every placed cell,
inserts the cells with ``insert_buffer``, legalizes, fills the gaps again,
takes the wires off each net that lost a pin and routes with
``global_route -start_incremental`` and ``-end_incremental`` and
``detailed_route``. Run hold-budget needed none of this, since its swaps
left hold at +0.5 ps, so the trials forced it with a 4 ps margin, which
selected 56 pins.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - as above, decap and filler refill
     - stopped at once: a cell found by its escaped name came back as NULL
   * - 2
     - cells and nets taken from the timer's objects
     - 56 cells, 648 fill cells cleared, 52 nets rerouted; the detailed
       router stopped 5 min in with
       ``DRT-1231 Pin u_allocator.context_next_age[143]$_DFFE_PP_/SI does
       not have access point``
   * - 3
     - signal nets of every cell next to a new one rerouted too (3,330 nets)
     - the same DRT-1231
   * - 4
     - filler cells only in the cleared gaps, no decap
     - the same DRT-1231
   * - 5
     - one free site kept either side of each new cell
     - the same DRT-1231
   * - 6
     - fill cleared only in the rows above and below each register
     - detailed placement failed on one delay cell (DPL-0036)
   * - 7
     - delay cells placed in the row above their register, fill cleared in
       three rows
     - the same DRT-1231

The legalizer moved no cell but the new ones in any trial, so the broken
connectivity of run hold-margin did not recur. The router's stop is on one
scan input, ``u_allocator.context_next_age[143]``, in every trial, whatever the
new cells' neighbours were. Its cause was not found. The next step is to
route that pin's net again by destroying its wire too, or to read the pin
access of that instance before and after the edits. Until then, a hold miss
that the swaps cannot close after routing has no scripted repair, and the
ECO stage stays as in run hold-budget.

Reroute of the named net
------------------------

This run applied the pass of commit efeda2a, last variant, to a copy of run
hold-budget's ``route.odb`` and ``route.spef``, whose layout equals release
1.0's. It ran ``flow/eco.tcl`` with ``ECO_HOLD_MARGIN=4`` on 4 threads, with the
placement and reroute steps moved into ``flow/eco_procs.tcl``. The swaps gave
the same figures as the release (1,638 cells to SLVT, 31 to RVT, 2 slew
drivers). The pass selected the same 56 pins and inserted one HB1xp67 each::

    eco: hold buffers, 56 cells in front of register pins, 535 fill cells cleared
    eco: attempt 1, 108 nets to route again and 0 named by DRT-1231 before
    [ERROR DRT-1231] Pin u_allocator.context_next_age\[143\]$_DFFE_PP_/SI does not have access point

The router stopped 11.5 min in, as in every earlier trial. Calling
``detailed_route`` again in the same session, after the wire of that pin's net
(``_03010_``) was destroyed, did not work. The router kept the stopped run's
190 violations through 14 iterations and left all 56 new nets unrouted
(``ODB-0232``). A new session started from the stopped one ran out of memory,
since the stopped router still held 13 GB. The stage now writes the named net to
``build/lichen/eco_reroute_nets.txt`` and exits with status 3, and ``make eco``
runs it again, up to four sessions. The next session repeats the swaps and the
placement exactly and destroys that net's wire beside the 108 changed nets.
It routed clean::

    eco: attempt 2, 108 nets to route again and 1 named by DRT-1231 before
    [INFO DRT-0199]   Number of violations = 0.
    eco: detailed route done on attempt 2 in 24.7 min, 108 nets and 1 named by DRT-1231
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

``design_is_routed`` passed. The second session was started by hand with
``ECO_REROUTE_ATTEMPT=2`` and the list that the first session wrote, because
the earlier retry inside the first session had just run out of memory. The
loop in the Makefile has not run from its first session to its end.

Cause of DRT-1231
-----------------

The failing pin is not near any edit. No cell, fill cell or wire within 8.6 um
of it changed before routing, and the nearest net that lost a pin
(``net11054``) ran 8.6 um away. The scan flop stands at (87.210, 68.040) um,
R0, with fill on both sides unchanged. Its SI pin has an M2 shape from x =
87.677 to 87.800 um on the track at y = 68.157 um, and its only preferred
access point in the route stage's database is at x = 87.705 um. The route
stage's wire of ``_03010_`` enters that shape from the east on M2 at x = 87.777
um and climbs to M3 at x = 87.849 um::

    _03010_  M2 ( 87777 68157 0 ) ( 87780 * )
             M2 ( 87780 68157 0 ) ( 87849 * )
             M2 ( 87849 68157 ) VIA23

The GCell grid steps by 570 nm, so x = 87.780 um is a GCell edge and, at seven
GCells, an edge of the router's first-iteration windows. The wire is split
there, and the pin's access point lies in the west window while the wire
reaches the pin in the east one. Judging by the strings beside it in the
binary, the router prints the message while it sets up a net's pins in one
window. The likely cause is that the east
window had to route ``_03010_`` again and found no access point of SI inside
itself. This was not proven. The same split is common (about 5,800 pins straddle a
window edge with their wire on a side without an access point, by a count from
the route stage's DEF), so it does not
say why this net alone is routed again. After the reroute, ``_03010_`` reaches SI by a
via from M3 at the access point itself, (87.705, 68.157) um, west of the
window edge. The stop needs no edit at all. A session on 4 threads read release 1.0's
``route.odb`` unchanged, ran ``global_route -start_incremental`` and
``-end_incremental`` with nothing between them, and then ``detailed_route``
(``flow/route_unchanged.tcl``, run as
``BUILD=<folder> THREADS=4 openroad -exit flow/route_unchanged.tcl``).
The router stopped 12 min in, in its first iteration over the die, at 30%
with one violation counted, on the same pin::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 1 violations.
    [ERROR DRT-1231] Pin u_allocator.context_next_age\[143\]$_DFFE_PP_/SI does not have access point
    route-unchanged: stopped after 12.05 min: DRT-1231

So the router's own pass over release 1.0's routes reaches this pin's net
and finds no access point for it, whatever the ECO changed. Moving the new
cells cannot help, and no fix in their placement was tried. Why the pin's
access points are lost once the routes around it are loaded was not found.
Run drt-1231 later found that they are not lost. The stop comes from the
split of the wire on a window edge inside the pin, and the option
``ECO_REROUTE_EDGE_PINS`` routes such nets afresh in the first session.

Timing and routes
-----------------

Timing is from extraction of each database, read at each corner, with the
functional constraints and ``scan_en`` free, as in the stage reports. Before
is release 1.0's ECO stage output (swaps only).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - hold buffers
   * - worst setup at SS
     - +0.45 ps
     - -112.56 ps (5 endpoints, TNS -297.7 ps)
   * - worst setup at FF
     - +140.23 ps
     - +140.27 ps
   * - worst hold at SS
     - +2.41 ps
     - +5.80 ps
   * - worst hold at FF
     - +0.48 ps
     - +3.97 ps
   * - detailed route
     - none
     - 11.5 min stopped, then 24.7 min, 0 violations
   * - placed cells moved
     - none
     - 0 of 133,846 that stayed
   * - fill cells
     - none
     - 535 removed, 1,788 fillers placed
   * - nets with new wires
     - none
     - 56 new, 52 that lost a pin, ``_03010_``, and 24 more
   * - nets that lost only the TAPER flag
     - none
     - 236, of which 198 clock nets

The cell and net counts come from the DEF of each database against the route
stage's. Every cell kept its location, except the 535 fill cells that were
cleared. The router rerouted 24 nets that the ECO did not touch, which is the
router's own repair of violations beside the new routes. 236 nets kept the
same coordinates but lost ``TAPER`` on their segments at pins. These include
198 clock nets with a non-default rule, whose spacing rule then applies to
those segments too. This was not checked further.

All five setup misses are data inputs of the link memory (``wd_in[24]``,
``[28]``, ``[30]``, ``[1]``, ``[6]``). The delay cell is inserted at the
location of the pin's instance, which for a macro is its corner, so the
legalizer put these cells 28 to 31 um from the memory. The HB1xp67 then drives
17.3 fF with 402.7 ps of slew::

     1   17.3  402.7  233.2 1267.5 ^ eco_hold_814810/Y (HB1xp67_ASAP7_75t_R)
               304.5   22.1 1289.5 ^ u_allocator.u_link_ram.u_memory/wd_in[24] (fakeram7_256x32)
                            -112.6   slack (VIOLATED)

Delay cells at their pins
-------------------------

``flow/eco.tcl`` now starts each delay cell at its pin, snapped to the row
above, and a macro pin's cell 1 um outside the macro's nearest edge. A first
try without the snap failed legalization for all 56 cells (DPL-0036), since
the fill is cleared by rows and none matched. With the snap, a trial on the
same copy (4 threads, the first session's net list given, so one session):

.. list-table::
   :header-rows: 1

   * - figure
     - cells at the instance
     - cells at the pin
   * - fill cells cleared
     - 535
     - 687
   * - detailed route
     - 24.7 min, 0 violations
     - 25.6 min, 0 violations
   * - worst setup at SS
     - -112.56 ps
     - +0.5 ps
   * - worst hold, SS and FF
     - +3.97 ps
     - -0.73 ps

The hold miss is not on one of the 56 pins::

    hold: ff -0.73 store_data[122]$_DFFE_PP_/QN -> u_record_store.g_bank[2].u_bank.u_memory/wd_in[122]

The net is not among the 108 that the ECO rerouted, so the router rewired it
while it cleared its own violations. Its hold before the ECO was not read.

With ``ECO_HOLD_MARGIN`` unset, ``flow/eco.tcl`` on the same copy (4 threads)
wrote a database whose DEF equals that of release 1.0's ECO stage (8 threads)
in every cell, master and wire, so the default flow is unchanged.

Second round
------------

Commit fa0b09c runs the pass in up to two rounds. After a round's reroute the
stage writes its database, extracts it and reads the new parasitics at both
corners, and the next round takes the register pins that are under the margin
then. The trial ran ``flow/eco.tcl`` with ``ECO_HOLD_MARGIN=4`` on 4 threads on
a copy of release 1.0's ``route.odb`` and ``route.spef``, with the net named by
DRT-1231 given, so that each round routed in one session. Round 1 repeated
the previous trial's figures exactly. Round 2 found four pins under 4 ps, three
of them in record banks 1 and 2 (``wd_in[122]`` at -0.7 ps, ``wd_in[85]`` at
+0.04 ps and ``wd_in[78]`` at +0.9 ps at FF)::

    eco: hold buffers round 1, extracted, worst setup 0.5 ps at SS, worst hold -0.7 ps, SLVT 14.8% of cells
    eco: hold buffers round 2, 4 cells in front of register pins, 42 fill cells cleared
    eco: detailed route done on attempt 2 in 30.4 min, 8 nets and 1 named by DRT-1231
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    eco: hold buffers round 2, extracted, worst setup 0.5 ps at SS, worst hold 4.0 ps, SLVT 14.8% of cells

The whole session took 70 min. Sign-off's timing checks (``--only timing``, 4
threads) were run on the stage's database with a configuration that names it
in place of the release's final database. All eight groups passed::

    SIGNOFF PARTIAL hold-rounds (not signed off): 8 passed
    figures: period_ns=0.941 setup_slack_ns=0.000739 hold_slack_ns=0.004016

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 ECO stage (swaps only)
     - round 1
     - round 2
   * - delay cells
     - none
     - 56
     - 60
   * - worst setup at SS, own extraction
     - +0.45 ps
     - +0.5 ps
     - +0.5 ps
   * - worst hold at SS and FF, own extraction
     - +0.48 ps
     - -0.73 ps
     - +4.0 ps
   * - sign-off setup, func, SS / TT / FF
     - +0.8 / +98.4 / +145.2 ps
     - not run
     - +0.7 / +105.1 / +145.2 ps
   * - sign-off hold, func, SS / TT / FF
     - +2.4 / +4.7 / +0.5 ps
     - not run
     - +5.6 / +7.3 / +4.0 ps

The release 1.0 column is run release-1.0's sign-off. With a 4 ps margin the
pass lifts hold at FF by 3.5 ps for 60 cells. The default flow is not
changed: with ``ECO_HOLD_MARGIN`` unset, the stage runs the same commands as
before, which was read in the code but not run again.

What failed or went unchecked
-----------------------------

* With the cells at the instance, setup at SS missed by 112.6 ps. With the
  cells at the pin and one round, a neighbour net missed hold by 0.7 ps at FF.
  The second round closed it.
* Only sign-off's timing checks were run on the two-round result, not the
  whole sign-off, the final stage or the GDS.
* The full ``make eco`` loop has not run from its first session to its end.
  The trials gave the named net, so no session stopped on DRT-1231. A stop in
  round 2 would make the next session repeat round 1 as well.
* A third round is not made. If round 2's reroute rewires another neighbour
  under the margin, the stage reports it in its last line and does not
  repair it.
* DRT-1231 comes without any edit (above). Its cause is in run drt-1231.
* The effect of the lost ``TAPER`` flags on the clock nets was not measured
  apart from the timing above.
* Each session repeats the swaps and the placement (about 4 min) and the
  router's pin access (about 6 min), so a retry costs about 35 min at 4
  threads.
