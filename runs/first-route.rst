First route
===========

Run first-route takes the placement of run bank-row-memories (commit 75878a7,
8 threads) through the clock tree, global route, detailed route, the final
database and the GDS. The clock tree and the global route were run from the
stage scripts of that commit before their timing repair was added, so no
setup or hold repair was made after placement: this is the first pass through
every stage, not a closed design.

Congestion
----------

The global route of run sources-36 left 585 overflowing edges on M6 beside
the west bank pair. The cause was the link and time memories at the south
edge: with regfiles 1 and 2 beside them and the banks above, they formed
walls 17 um wide and 42 um tall at the column's south corners, so the wires
between the lane band and the column crossed on M6, which also carries the
mesh bus over the banks. The memories now stand against the inner banks at
the foot of the bank row, and the M6 straps are every 10.8 um.

.. list-table::
   :header-rows: 1

   * - global route
     - sources-36 (dbefebe)
     - first-route
   * - overflowing edges
     - 585 after 30 rounds (M6 439)
     - 0
   * - usage
     - 37.6%
     - 29.2%

Clock trees
-----------

Insertion and skew over the register clock pins, as the stage report
measures them after the tree, in ps:

.. list-table::
   :header-rows: 1

   * - clock
     - SS insertion, mean, skew
     - FF insertion, mean, skew
   * - core_clk
     - 269 to 328, 297, 60
     - 152 to 195, 175, 43
   * - fabric_clk
     - 193 to 218, 203, 25
     - 124 to 144, 133, 20
   * - rx0_clk to rx3_clk
     - 127 to 172, 136 to 153, 11 to 29
     - 75 to 107, 79 to 90, 10 to 29

``make clock-report`` on the global-route database, with the SRAM clock pins
counted, fails core_clk at SS (insertion 375.2 ps against 350, skew 98.8 ps
against 80) and at FF (skew 84.6 ps). The registers alone span 60.5 ps at SS.
The bank clocks come last because the stage hangs each SRAM clock pin on the
nearest leaf net of the register tree, up to 50 um from its buffer. The lane
trees are 127 to 178 ps at SS, above the plan's 100 ps, because the tree
builder pads the register tree to match the clock gates' branches.

``make gray-report`` on the same database passes at FF and misses at SS on
the lane 1 read pointer: 129.0 ps of bit-to-bit spread against 120, with
213.7 ps of delay against 600. The next worst spread is lane 3's read
pointer at 72.2 ps.

Timing before repair
--------------------

At SS, with 5% OCV and 28 ps of setup uncertainty, propagated clocks and
the port budgets at the mean clock arrival:

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree
     - global route
   * - core_clk WNS
     - -0.3 ps
     - -52.8 ps
     - -106.9 ps
   * - fabric_clk WNS
     - +92.9 ps
     - +60.7 ps
     - +29.6 ps
   * - rx0_clk to rx3_clk WNS
     - +343.0 ps or more
     - +340.8 ps or more
     - +318.6 ps or more
   * - TNS
     - -1 ps
     - -41,481 ps
     - -139,083 ps
   * - worst hold (SS, FF)
     - -6.9, -12.4 ps (ideal)
     - -79.8, -75.1 ps
     - -116.8, -117.5 ps

The worst setup paths run, as at placement, from the allocator's read select
and its ingest record to the contexts and patch entries, now with the clock
skew against them. The worst hold paths are scan shift paths into the ingest
record, whose gated branch the tree builder routed with a 67 fF net and a
153 ps leaf at FF.

Repair after the tree
---------------------

``repair_timing`` made no progress after the tree while the port budgets
referred to a register at the mean clock arrival: every move retimed the
whole design. With the budgets read from the ideal edge and the command,
readout, mesh and scan ports left out (``read_repair_constraints`` in
``flow/procs.tcl``), setup repair on the global-route database went from
-106.9 to -71.6 ps in 50 iterations and about 10 minutes on two threads,
and was stopped there. ``flow/global_route.tcl`` now repairs setup and hold
this way; a whole run of it has not been made.

Detailed route
--------------

The rows are filled with decap and filler before routing. Detailed routing
on 8 threads, at up to 14.6 GB, gave these violation counts after the initial
route and each optimization iteration (``build/lichen/route.log``)::

    24,849  5,840  5,222  866  542  430  369  328  310  261  240  234
       225    216    210  207  201  394

The first iterations took about 25 and 15 minutes, the later ones 1.5 to 3
minutes each. The count had not reached zero after 18 iterations and 1 h 40
min, when the run was left behind at the end of the session. No routed
database, GDS or extracted timing came from it.

Sign-off checks on the global-route database
--------------------------------------------

With the synthesized netlist of this run as ``files.synth`` and the
global-route database in place of ``files.odb``, ``signoff run --only``
passed every item of these checks except one in each, which said that
nothing failed under the check's pending row and that the row should go::

    size         2 items   the design has 43068 of the 96000 cells planned
    equiv        6 items   compared only with scan_en = 0
    rtl          6 items   compared only with scan_en = 0, in 968 s
    crossings    7 items
    gatesim     24 items   on the synthesized and the final netlist
    placement    4 items
    grid         7 items
    macros      19 items

The rows are gone. The structure check failed only on ``command_data[19:16]``,
which nothing reads: those bits of a header's immediate are defined by no
command, so they are now listed under ``[[allow]]``, and structure then passed
7 of 7 items. Power and IR drop stopped at extraction, which found no
routed net. The checks that need a routed design or a GDS (routing, antenna,
timing, electrical, power, drop, DRC and LVS) have not run.
