Placement with the second review's fixes
========================================

Run review-fixes is commit d8b1b18 through ``make place`` in a clean checkout,
at ``SOURCES`` 36 and four threads, with the same floorplan and timing setup
as run take-flag. The RTL now stores a record of another class in its chain,
merges self eviction into the one-cycle update, sends an eviction gap before
the end record and brings lane resets into the core through synchronizers.

.. list-table::
   :header-rows: 1

   * - figure
     - take-flag (f5e0d13)
     - review-fixes (d8b1b18)
     - target
   * - core_clk WNS
     - -1.7 ps
     - -6.3 ps
     - -47 ps
   * - failing core endpoints
     - 2
     - 7
     -
   * - fabric_clk WNS
     - +10.2 ps
     - +1.0 ps
     - -40 ps
   * - rx0_clk to rx3_clk WNS
     - +397.8 ps or more
     - +346.2 ps or more
     - -64 ps
   * - hold, ideal clocks (SS, FF)
     - -7.0, -12.2 ps
     - -7.0, -12.3 ps
     - repaired after the clock tree
   * - cells, synthesis and placed
     - 47,171, 51,215
     - 48,936, 53,203
     - about 48,000
   * - SLVT share, synthesis
     - 21.7%
     - 21.2%
     - at most 25%
   * - core outline at 52%
     - 190.51 x 136.08 um
     - 193.54 x 138.24 um
     -

The worst paths by class::

    core_clk reg-reg      -6.3   7  u_allocator.context_count[178] -> u_allocator.patch_set_next[1]
    core_clk reg-macro    39.7   0  u_allocator.context_count[178] -> u_allocator.u_link_ram.u_memory/ce_in
    core_clk reg-port    119.1   0  u_core_reset.stage2_q -> command_ready
    fabric_clk reg-port    1.0   0  mesh_out[5] -> mesh_out[5]
    rx0_clk reg-reg      346.2   0  (lane receiver counters)

The review's fixes cost 1,765 cells and 4.6 ps of core slack, and the take
path still sets the core clock. The layout picture in this folder is this
run's placement. Not run here: the clock tree, routing and everything after
them.
