Take path at SOURCES 36
=======================

Run take-flag is commit f5e0d13 through ``make place`` in a clean checkout,
at ``SOURCES`` 36 and four threads. Timing is at the slow corner with ideal
clocks, scan flops and clock gates in, 5% OCV, 10% on the macros and 28 ps
of setup uncertainty, as in run sources-36.

Cause
-----

In run sources-36 every one of the 2,081 failing core endpoints started at
the allocator's ``read_select``. The take's enable waited for the walk
source's head and tail to come out of the 36-way context read and be
compared, then for the patch entry hits that depend on the result, and only
then fanned out to the contexts, age lists and patch entries.

Fix
---

A chain's head is its tail exactly when it holds one segment. Each context
now flags a count of one from its own registers, and the read select picks
the flag with the other fields, so the take no longer waits for the compare.
The patch hits are computed for both possible neighbour sources at once. An
assertion checks the flag against the head and tail in every bench run.

.. list-table::
   :header-rows: 1

   * - figure
     - sources-36 (dbefebe)
     - take-flag (f5e0d13)
     - target
   * - core_clk WNS
     - -98.1 ps
     - -1.7 ps
     - -47 ps
   * - failing core endpoints
     - 2,081
     - 2
     -
   * - fabric_clk WNS
     - -39.3 ps
     - +10.2 ps
     - -40 ps
   * - rx0_clk to rx3_clk WNS
     - +382.8 ps or more
     - +397.8 ps or more
     - -64 ps
   * - TNS
     - -116,856 ps
     - -2 ps
     -
   * - cells, synthesis and placed
     - 48,493, 53,470
     - 47,171, 51,215
     -
   * - SLVT share, synthesis
     - 22.7%
     - 21.7%
     - at most 25%

The worst paths by class, from ``build/lichen/reports/place_classes.txt``::

    core_clk reg-reg      -1.7   2  u_allocator.read_select[30] -> u_allocator.patch_segment[8]
    core_clk reg-macro    10.4   0  u_allocator.read_select[18] -> u_allocator.u_link_ram.u_memory/ce_in
    core_clk reg-port    145.6   0  u_core_reset.stage2_q -> command_ready
    core_clk port-reg    361.5   0  readout_ready -> _82832_/ENA
    fabric_clk reg-port   10.2   0  mesh_out[8] -> mesh_out[8]
    rx3_clk reg-reg      397.8   0  u_lane_rx3.word_q[28] -> u_lane_rx3.overflows_q[15]

The take path still sets the core clock, with about 45 ps left to the
target. Not run here: the clock tree, routing and everything after them.
