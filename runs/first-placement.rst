First placement
===============

The first placement of the whole RTL (48,352 cells from synthesis) ran
through every stage of the flow: floorplan, power grid, timing-driven and
routability-driven global placement at a target density of 0.60, scan swap and
stitch, ``repair_design``, detailed placement and ``repair_timing``. Timing is
at the slow corner with ideal clocks, 5% OCV, 10% on the macros and 28 ps of
setup uncertainty.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - target at this stage
   * - core_clk WNS
     - -204.8 ps
     - -47 ps
   * - fabric_clk WNS
     - -40.1 ps
     - -40 ps
   * - rx0_clk to rx3_clk WNS
     - +372.5 to +398.6 ps
     - -64 ps
   * - TNS
     - -344,090 ps
     -
   * - hold, ideal clocks
     - -6.9 ps (SS), -12.2 ps (FF)
     - repaired after the clock tree
   * - cells, area
     - 53,055 cells, 7,565 um2
     -
   * - utilization
     - 56.1%
     -
   * - SLVT share
     - 15.7%
     - 25%

The worst paths by class, from ``build/lichen/reports/place_classes.txt``::

    class                          worst_ps  failing  worst path
    core_clk reg-macro               -194.2       11  u_allocator.walk_select[11] -> u_allocator.u_link_ram.u_memory/ce_in
    core_clk reg-reg                 -204.8     1989  u_allocator.walk_select[11] -> u_allocator.context_next_age[59]
    fabric_clk reg-port               -40.1        1  mesh_out[7] -> mesh_out[7]
    fabric_clk port-reg                90.1        0  mesh_in[180] -> mesh_out[180]
    rx3_clk reg-reg                   372.5        0  u_lane_rx3.local_pointer_q[0] -> u_lane_rx3.overflows_q[10]

Diagnosis
---------

The core misses by four times its allowance, and nearly every failing
endpoint is in the allocator. The worst path runs from the walk's source
select through the context read, the class pick and the age-list update to
``context_next_age`` in 34 cells (1,081 ps against 876 ps required). This is
the one-cycle context read, class pick and pointer update that the plan names
as its main risk, and no placement setting recovers 200 ps from it. The path
goes to the RTL: the allocator's context update has to be cut or its select
decoded a cycle earlier.

The fabric path is a feedthrough register driving ``mesh_out[7]`` from near
the middle of the die, through an inverter (``SDFH`` has only QN) and two
buffers, 372 ps against 332 ps. It is the 95 um half of the mesh crossing and
is within its allowance before the clock tree. The lanes have more than 370 ps
to spare.

Global placement took 17 minutes of the 35-minute placement. Its routability
mode diverged (GPL-0324, overflow change 0.105, HPWL up 34%) and reverted to a
snapshot at overflow 0.20::

    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    [WARNING GPL-0999] Revert to iter:  772 overflow: 0.201 HPWL: 455812125

Fix
---

The next run leaves out the routability mode, to bring the flow through
global placement within CI's time and avoid the divergence, and its
congestion is judged by a global route of the placed design. The core was
also sized by rounding its height up to whole multiples of 2.16 um, which
gave 50.8% utilization at the floorplan in place of 52%; it is now rounded to
the nearest multiple.

Not checked here: hold after the clock tree, routing, and the power grid's
sources (they failed ``check-floorplan`` on this database, whose grid came
before the mesh offsets were fixed).
