DRT-1231 on reloaded routes
===========================

Release 1.0's routed database cannot be routed again as it stands. The
detailed router stops in its first iteration with
``DRT-1231 Pin u_allocator.context_next_age[143]$_DFFE_PP_/SI does not have
access point``, with or without an edit (run eco-buffers, section Cause of
DRT-1231). This run found the cause in one wire of the route stage and added
an option, ``ECO_REROUTE_EDGE_PINS``, that routes such nets afresh in the
first ECO session. The lane status ECO now does so always, and its layout
stays release 1.1's (Default in the ECO script, below). Every run before that
section used copies of the clean 1.1 build's databases (base ``route.odb``,
``groute.odb`` and ``final.odb``) on 4 threads.

Cause
-----

The route stage leaves the wire of ``_03010_`` ending inside the SI pin,
away from its access point, and split exactly on the edge of a first-iteration
router window. The router works in windows of 7 GCells (3.990 um) from the
GCell grid's origin in its first iteration, and x = 87.780 um is the edge
between windows 21 and 22. The SI pin's M2 shape runs from x = 87.677 to
87.800 um, and its only access point is at x = 87.705 um, in window 21::

    _03010_  M2 ( 87777 68157 0 ) ( 87780 * )
             M2 ( 87780 68157 0 ) ( 87849 * )
             M2 ( 87849 68157 ) VIA23

When the routes are loaded again, the window east of the edge holds a segment
end at its own edge that lies inside the SI shape, so it takes SI into the
net's pins there. None of SI's access points is inside that window, and the
router stops. A debug dump of the first iteration over the pin
(``detailed_route_debug -dump_dr -iter 0``) wrote one worker,
``workerx87780_y67830``, whose window starts at (87.780, 67.830) um, in the
session that then stopped. Running that worker alone (``detailed_route_run_worker``)
failed to read the dump (``input stream error``), so the stop inside that
worker was not seen directly.

A scan of every wire in ``route.odb`` supports this. It found 330 segment ends
on M2 that lie inside a pin of their own net, off the pin's access points,
in a window that holds none of them (183 SE, 109 SI, 32 D and 6 RESETN
pins). Only one of them lies on a window edge, the end of ``_03010_`` at SI.
The other 329 cause no stop. Taking that net's wires off removes the stop
(below).

Access points and settings ruled out
------------------------------------

The router's pin access on the loaded routes equals the route stage's.
``pin_access`` on ``route.odb`` with its wires gave the same preferred access
point on each of the 196,601 instance pins that have one as the database
held from the route stage, and the same counts (14,964 generated, 69
planar, 12,485 via, no pin without access). SI keeps its access point at
(87.705, 68.157) um. The stop is therefore not lost access points.

No router setting differs. All three scripts set the routing layers through
``prepare_design`` and call ``detailed_route`` with default pin access, via
generation, via-in-pin layers and iteration count.

.. list-table::
   :header-rows: 1

   * - setting
     - route stage
     - unchanged route
     - lane status ECO
   * - routing layers
     - M2 to M7, clocks M4 to M7
     - same
     - same
   * - ``detailed_route`` options
     - ``-output_drc``, ``-drc_report_iter_step 10``, ``-verbose 1``
     - ``-output_drc``, ``-verbose 1``
     - ``-output_drc``, ``-verbose 1``
   * - fill before routing
     - ``fill_rows``
     - fill in the database
     - fill in the database, filler in new gaps
   * - constraints
     - read, ``scan_en`` free
     - not read
     - read, ``scan_en`` free
   * - global routes
     - from ``groute.odb``
     - ``-start_incremental`` and ``-end_incremental``
     - ``-start_incremental`` and ``-end_incremental``

The report step and the constraints do not reach the router's geometry.

The router's own checker (``drt::check_drc``) on the loaded ``route.odb``
reports 317 markers, 193 of them on its own tile lines, and none within 3 um
of the pin. They were not followed further.

Fix
---

``window_edge_pin_nets`` in ``flow/eco_procs.tcl`` reads every signal and
clock wire and returns the nets that end inside one of their cell pins on a
first-iteration window edge, where a window on that edge holds none of the
pin's access points. With ``ECO_REROUTE_EDGE_PINS=1``,
``flow/eco_lane_status.tcl`` adds those nets to the ones it takes the wires
off, ``reroute_nets`` (``flow/eco.tcl``) does the same, and
``flow/route_unchanged.tcl`` takes their wires off before it routes. The
scan takes 22 to 26 s. It finds one net in the base ``route.odb`` and
``final.odb``, and none in release 1.1's ``patch.odb``::

    eco: _03010_ ends inside u_allocator.context_next_age\[143\]$_DFFE_PP_/SI at (87.780, 68.157) um on a router window edge

The two routing runs below used the first version of the scan (commit
8725b89). The committed version puts the window arithmetic in one procedure
and was run as a scan only, with the results above.

Unchanged routes
----------------

``flow/route_unchanged.tcl`` with the option, on release 1.0's
``route.odb`` (``ECO_REROUTE_EDGE_PINS=1 BUILD=build/base THREADS=4``), passed
the first iteration and routed clean::

    route-unchanged: 1 nets end inside a pin on a router window edge, wires taken off
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    route-unchanged: done after 29.87 min

``design_is_routed`` passed. Its DEF was compared net by net with that of the
base ECO stage (``final.def``), whose wires are the route stage's. Only two
nets have other wires: ``_03010_``, which now reaches SI by a via at its
access point as in release 1.1, and ``u_buffer3.read_data[49]``. Another 236
clock nets differ only in ``TAPER`` on their segments at pins.

.. list-table::
   :header-rows: 1

   * - unchanged route, 4 threads
     - without the option
     - with the option
   * - first iteration
     - stopped at about 30% with 1 violation, DRT-1231
     - done, 5 violations
   * - detailed route
     - stopped after 12.05 min (run eco-buffers)
     - 0 violations after 4 iterations, 23.9 min
   * - nets with other wires
     - none written
     - 2, and 236 clock nets with ``TAPER`` only

First-pass violations and neighbour nets
----------------------------------------

The same comparison on release 1.1's ECO (its ``final.def`` against the base
``final.def``) shows 16 new nets and 22 existing nets with other wires. These
are the 20 nets whose pins changed, ``_03010_``, which the second session
took off, and ``u_buffer3.read_data[49]``. The other 236 differ only in
``TAPER``, as above. So the ECO moved no neighbour net but the one that the
unchanged route moves as well. How the earlier figure of 199 rewired nets was
counted is not known here, and by this comparison the rest is the ``TAPER``
difference. The router writes every loaded net back, and it drops ``TAPER``
on the clock nets' segments at pins. This was not looked into further.

The 555 violations after the ECO's first iteration (434 at 100%) do not come
from loading the routes, since the unchanged route counted 5 at the same
point, so they come with the 37 new and rerouted nets. They were cleared
without moving any other net. Where they lay was not read.

ECO session
-----------

The first session of ``flow/eco_lane_status.tcl`` with the option, on the
base ``final.odb`` (``ECO_REROUTE_EDGE_PINS=1 THREADS=4``, no list of pins),
took ``_03010_`` off beside the 20 nets whose pins changed and routed clean
in one session of 33.5 min::

    eco: 1 nets end inside a pin on a router window edge
    eco: 21 nets rerouted, 16 new nets
    [INFO DRT-0199]   Number of violations = 555.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Its DEF equals that of release 1.1's ``patch.odb`` line for line, and its
figures are the same (setup +0.69 ps on ``core_clk`` and +0.42 ps on
``fabric_clk``, hold +2.39 ps at SS and +0.56 ps at FF, 129,334 cells). The
option therefore does in the first session what the Makefile's second session
did after the stop. Without the option, the same first session on the
committed scripts stopped as release 1.1's first session did, so the default
is unchanged::

    eco: 20 nets rerouted, 16 new nets
        Completing 30% with 193 violations.
    [ERROR DRT-1231] Pin u_allocator.context_next_age\[143\]$_DFFE_PP_/SI does not have access point

.. list-table::
   :header-rows: 1

   * - lane status ECO
     - release 1.1 (8 threads)
     - with the option (4 threads)
   * - sessions
     - 2, the first stopped with DRT-1231
     - 1
   * - first iteration
     - 555 violations (434 at 100%)
     - 555 violations (434 at 100%)
   * - detailed route, last session
     - 0 violations after 4 iterations, 11.9 min
     - 0 violations after 4 iterations, 23.4 min
   * - layout
     - release 1.1
     - equal DEF

Default in the ECO script
-------------------------

``flow/eco_lane_status.tcl`` now always routes afresh the nets that
``window_edge_pin_nets`` returns, and ``ECO_REROUTE_EDGE_PINS`` remains only
for ``reroute_nets`` and ``flow/route_unchanged.tcl``. ``make release`` then ran
the patch stage on release 1.0's database rebuilt from the tree, on the
Makefile's 8 threads. The first session routed clean with no DRT-1231, so the
Makefile's retry did not start::

    eco: _03010_ ends inside u_allocator.context_next_age\[143\]$_DFFE_PP_/SI at (87.780, 68.157) um on a router window edge
    eco: 1 nets end inside a pin on a router window edge
    eco: 21 nets rerouted, 16 new nets
    [INFO DRT-0199]   Number of violations = 555.
    [INFO DRT-0267] cpu time = 01:26:55, elapsed time = 00:12:14, memory = 11986.34 (MB), peak = 13158.64 (MB)

The patch stage took 18 min in all, beside a sign-off run. The final DEF of
that build equals release 1.1's (``flow/compare_def.py``: no cell, master,
place, pin, supply wire or net wire differs).

What failed or went unchecked
-----------------------------

* The stop inside the east window was inferred from the wire, the dump's
  window and the removal of the stop, not seen in the router. The dumped
  worker could not be run alone.
* The scan's rule (an end on a window edge) rests on one stopping pin
  against 329 ends inside a window that do not stop. It assumes the router's
  first-iteration windows of 7 GCells from the grid's origin, which the
  router shows only in the name of the dumped worker.
* ``reroute_nets`` with the option (the hold-buffer pass of ``flow/eco.tcl``)
  was not run, and the committed scan was not run inside a routing session.
* The scan reads preferred access points only, and cell pins only.
* The locations of the ECO's first-iteration violations and the loss of
  ``TAPER`` on the clock nets were not examined.
