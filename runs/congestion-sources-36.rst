Congestion and repeatability at SOURCES 36
==========================================

The placed database of the run at ``SOURCES`` = 36 (53,470 cells, utilization
56.8% of a 193.5 x 138.2 um core) was routed globally to map its congestion,
once as ``make congestion`` does (5 rip-up rounds) and once with 30 rounds.
Layer adjustment was 0.25 on M2 to M7.

.. list-table::
   :header-rows: 1

   * - rounds
     - overflow, total
     - M2
     - M4
     - M6
     - usage
     - run time
   * - 5
     - 1,628
     - 193
     - 846
     - 500
     - 33.7%
     - 3 min
   * - 30
     - 585
     - 33
     - 108
     - 439
     - 37.6%
     - 29 min

The tool's last lines of the longer run::

    Total          3373771       1267791           37.58%             7 /  2 / 585
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Diagnosis
---------

After 30 rounds, 518 of the 585 overflowing edges lie between x 50 and 70 um,
from the south edge to the top of the banks: over the east bank of the west
pair and over the regfile of lane 1 and the link memory, which abut. These
macros block M1 to M4, so every horizontal wire from the west half into the
center column crosses them on M6. That is the mesh bits whose pins lie beside
the banks (y 54 to 115, on M4 and M6), the read and write data of banks 0 and 2
leaving their channel, and the read side of regfile 1. M4 recovers with more
rounds and M6 does not. The east side, over the time memory and regfile 2 and the
west bank of the east pair, holds 50.

Whether detailed routing closes this was not tried. The candidates, in the
order that leaves the plan most alone, are a smaller layer adjustment on M6
for the router, fewer M6 straps over the banks, and a mesh pin band that keeps
the M4 half of the bus below the banks.

Repeatability
-------------

Global placement with scan swap and stitch was run twice from the same power
grid database at 4 threads, into separate build folders. Instance names,
masters, places and orientations (57,761 instances) and every net's pins hashed
the same in both databases, and the chain report lines were equal.

Not checked: repeatability of ``repair_timing`` and of the global route.
