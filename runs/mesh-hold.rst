Mesh hold
=========

Run mesh-hold checks the placement and repair changes of commit b98ef1d on the
RTL of the freeze, up to global route. It took run two-cycle-take's synthesis, floorplan, grid and global
placement, whose inputs are unchanged, and ran ``make groute`` in a clone of
commit 886bb35 on 8 threads. It was not routed or signed off.

Placement's slew repair, with ``test_mode`` freed from case analysis while it
runs, buffered one more net than in run two-cycle-take (499 buffers in 23 nets,
against 496 in 22), the ``test_mode`` net with three buffers. Placed timing is
unchanged (core_clk +50.1 ps).

The repair after the tree now gives the mesh inputs a hold budget from the
fabric clock's mean arrival at FF, as for the command and scan inputs:

.. list-table::
   :header-rows: 1

   * - figure
     - two-cycle-take
     - mesh-hold
   * - worst hold after the tree, SS and FF
     - -41.3, -34.0 ps (mesh inputs)
     - +5.0, +4.4 ps
   * - core_clk WNS after the tree, SS
     - +0.6 ps
     - +0.6 ps
   * - worst hold at global route, SS and FF
     - -18.5, -21.4 ps (mesh inputs)
     - +7.4, +0.4 ps
   * - core_clk WNS at global route, SS
     - -27.6 ps
     - -21.8 ps
   * - fabric_clk WNS at global route, SS
     - -15.0 ps
     - -15.9 ps
   * - hold buffers, tree and global route
     - 4,638 and 368
     - 4,768 and 429
   * - cells after global route
     - 56,466
     - 56,631

The global route stage's hold repair again reported endpoints it could not
repair within its margin (RSZ-0064) and ended at +0.4 ps at FF. Whether the
mesh inputs keep their hold through routing, and the slew of the
``test_mode`` net at sign-off, need the next whole run.
