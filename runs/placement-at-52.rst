Placement at 52% utilization
============================

The second placement ran on the RTL of ``design.json`` (47,438 cells from
synthesis) with the core rounded to the nearest row multiple, 190.5 x 136.1 um
at 52.2% utilization, the mesh of M8 and M9 straps moved under the bump grid,
and global placement in timing-driven mode only. Timing is at the slow corner
with ideal clocks, 5% OCV, 10% on the macros and 28 ps of setup uncertainty.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - this run
     - target at this stage
   * - core_clk WNS
     - -204.8 ps
     - -136.3 ps
     - -47 ps
   * - fabric_clk WNS
     - -40.1 ps
     - -30.1 ps
     - -40 ps
   * - rx0_clk to rx3_clk WNS
     - +372.5 ps or more
     - +360.0 ps or more
     - -64 ps
   * - TNS
     - -344,090 ps
     - -236,668 ps
     -
   * - failing endpoints
     - not counted
     - 2,471
     -
   * - cells, area
     - 53,055, 7,565 um2
     - 52,493, 7,518 um2
     -
   * - utilization after placement
     - 56.1%
     - 57.7%
     -
   * - SLVT share
     - 15.7%
     - 15.4%
     - 25%
   * - global placement
     - 17 min
     - 13 min
     -
   * - global route overflow, 5 rounds
     - not run
     - 235
     -

The failing endpoints by register, and where they start::

    end u_allocator.context_evicted          512   -131.4
    end u_allocator.context_dropped          506    -89.5
    end u_allocator.context_count            288   -136.3
    end u_allocator.context_previous_age     256   -128.2
    end u_allocator.context_head             256   -127.4
    end u_allocator.context_next_age         256   -125.5
    ...
    end mesh_out                               1    -30.1
    start u_allocator.walk_select           1908
    start u_allocator.ingest_select          561

Diagnosis
---------

Every failing core endpoint but a handful lies in the allocator, and 2,469 of
the 2,471 start at ``walk_select`` or ``ingest_select``. Each select fans out
to all 32 source contexts, and each context's update (counts, head, ages,
class lists) hangs one cycle behind it, so a select bit drives a tree of
buffers and 30 or more cells of logic. No placement setting closes 90 ps of
that. The RTL has to register a decoded (one-hot) copy of each select a cycle
ahead, or split the context update over two cycles, which the plan's
one-cycle update does not allow as it stands.

The fabric path (``mesh_out[8]``, 30 ps short) is the output half of the mesh
crossing and is within its allowance. The lanes keep more than 360 ps.

Global placement still diverged once without the routability mode
(GPL-0999, reverted to overflow 0.206) and took 13 minutes, which leaves the
flow through global placement at about 21 minutes with synthesis.

The global route, stopped after 5 rounds, leaves 235 overflowing edges, most
on M4 (121) and M6 (66), in a hot spot at x 129 um, y 45 to 54 um: the
north-east corner of the column's logic, under the east bank pair, where the
mesh bus and the allocator's wiring meet. Usage is 31% overall.

Checks on this database
-----------------------

``tests/check_floorplan.py`` passed: macros as planned, 16 chains of 253
(lanes), 288 (fabric) and 622 or 623 (core) flops, 37 clock gates on
``scan_en``, the 40 supply sources on their M9 straps, SLVT at 15.4%.
``flow/check_flow.tcl`` passed in both modes on the global placement after
``check_power_grid`` was told to judge only the grid there, since globally
placed cells are not yet on their rows::

    [WARNING PSM-0039] Unconnected instance u_deskew.slot_q\[2\]\[91\]$_DFFE_PP_/VDD at location (9.896um, 73.613um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

On the placed database every cell reaches the grid, and ``flow/place.tcl``
now checks that. ``signoff run --early`` gave SIGNOFF PARTIAL with lock,
placement (taps), exceptions, constrained and sdc passing in both modes; an
earlier try had failed sdc because the SDC built pin names from instance names
that sign-off's netlist writes differently, which the SDC now avoids.

Not checked: hold and insertion after the clock tree, routing and DRC.
