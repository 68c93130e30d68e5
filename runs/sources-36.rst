Placement at SOURCES 36
=======================

``SOURCES`` was set from the synthesis counts of the same RTL: 44,113 cells at
32, 48,295 at 36 and 51,128 at 40, about 880 cells a source, so 36 comes
nearest 48,000. This run is commit dbefebe through ``make place`` (48,493
cells from synthesis, 8,498 flops, 38 clock gates, SLVT 22.7%). Timing is at
the slow corner with ideal clocks, 5% OCV, 10% on the macros and 28 ps of
setup uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - ``SOURCES`` 32 (allocator rework)
     - ``SOURCES`` 36 (this run)
     - target
   * - core_clk WNS
     - -14.9 ps
     - -98.1 ps
     - -47 ps
   * - fabric_clk WNS
     - -8.5 ps
     - -39.3 ps
     - -40 ps
   * - rx0_clk to rx3_clk WNS
     - +338.9 ps or more
     - +382.8 ps or more
     - -64 ps
   * - TNS
     - -908 ps
     - -116,856 ps
     -
   * - hold, ideal clocks (SS, FF)
     - -6.8, -12.0 ps
     - -7.0, -12.1 ps
     - repaired after the clock tree
   * - cells, area after placement
     - 48,497, 7,163 um2
     - 53,470, 7,763 um2
     -

The worst class, from ``build/lichen/reports/place_classes.txt``::

    core_clk reg-reg    -98.1   2081  u_allocator.read_select[26] -> u_allocator.patch_previous_age[9]
    core_clk reg-macro    9.3      0  u_allocator.read_select[19] -> u_allocator.u_link_ram.u_memory/ce_in

Four more contexts widen the allocator's context read and its age-list patch
update, and the path from the decoded read select to the patch entries misses
by 51 ps beyond the target. The next change goes to the RTL: the patch
entries' neighbour fields are to be taken from a registered copy one cycle
after the take, as the read select already is. Not run here: the clock tree,
routing and everything after them.
