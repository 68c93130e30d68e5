Placement after the allocator rework
====================================

Two placements followed RTL changes in the allocator, both at ``SOURCES`` =
32 and with the same flow as the run at 52% utilization. The first
(44,113 cells from synthesis) still had the one-cycle context update behind a
single select register. The second (44,872 cells) registers a decoded read
select a cycle ahead. Timing is at the slow corner with ideal clocks, 5% OCV,
10% on the macros and 28 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - before the rework
     - after the rework
     - target at this stage
   * - core_clk WNS
     - -116.9 ps
     - -14.9 ps
     - -47 ps
   * - fabric_clk WNS
     - -20.9 ps
     - -8.5 ps
     - -40 ps
   * - rx0_clk to rx3_clk WNS
     - +355.4 ps or more
     - +338.9 ps or more
     - -64 ps
   * - TNS
     - -166,498 ps
     - -908 ps
     -
   * - failing endpoints
     - 1,934
     - 183
     -
   * - cells, area
     - 47,873, 7,110 um2
     - 48,497, 7,163 um2
     -
   * - SLVT share
     - 15.3%
     - 13.2%
     - 25%

Where the failing endpoints start, before and after::

    before: start query_source    1533
            start query_valid      383
    after:  start u_allocator.read_select    150
            start u_allocator.ingest_select   31
            start mesh_out                     2

The worst path after the rework, from ``build/lichen/reports/place_classes.txt``::

    core_clk reg-reg     -14.9   181  u_allocator.read_select[21] -> u_allocator.context_count[147]
    core_clk reg-macro     5.8     0  u_allocator.read_select[21] -> u_allocator.u_link_ram.u_memory/ce_in
    fabric_clk reg-port   -8.5     2  mesh_out[246] -> mesh_out[246]

Before the rework every select of the context (the command's query, the
walk and the ingest) fanned out to all 32 contexts and their one-cycle update
behind it. With the decoded select registered a cycle earlier, all three
clocks lie within about 5% of their periods before the clock tree, and what
remains is 15 ps on the context counters, which ``repair_timing`` after the
tree is expected to close. The lanes keep more than 330 ps.

The flow through global placement passed ``make ci-flow`` on this RTL in 18.6
minutes (synthesis, floorplan, grid, global placement and both mode checks),
and ``tests/check_floorplan.py`` passed on the placed database: 16 chains of
253, 288 and 632 flops, 38 clock gates on ``scan_en``.

Not checked on these runs: the global route's overflow, hold after the clock
tree, routing and DRC.
