Full pass
=========

Run full-pass rebuilds the level from synthesis with the flow of commit
d043944 through placement and of commit 3d31126 for the clock tree, and takes
it through global and detailed routing on 8 threads. Its aim was the first
routed database with repaired timing after the tree.

Placement margin
----------------

In run first-route, placed core_clk slack of -0.3 ps fell to -52.8 ps once the
tree was built and to -106.9 ps at global route, and setup repair with
propagated clocks took several seconds a move. Placement now repairs setup
with a 50 ps margin while the clocks are still ideal, where 2,591 endpoints
were repaired in minutes (136 buffers, 1,353 cells resized, 1,090 of them to a
faster Vt).

.. list-table::
   :header-rows: 1

   * - placed, at SS
     - bank-row-memories (75878a7)
     - full-pass
   * - core_clk WNS
     - -0.3 ps
     - +39.7 ps
   * - fabric_clk WNS
     - +92.9 ps
     - +92.9 ps
   * - rx0_clk to rx3_clk WNS
     - +343.0 ps or more
     - +343.0 ps or more
   * - cells, area
     - 50,680, 7,562 um2
     - 50,793, 7,536 um2

Clock trees
-----------

Three causes of skew were found in the trees of run first-route:

- Leaf clusters up to 40 um across, so that some leaf nets carried 38 fF and
  others 13 fF. On the placement of run bank-row-memories, worst setup after
  the tree was -52.8 ps at 40 um, -30.8 ps with clusters of 20 sinks at most
  25 um across, and -42.1 ps with 16 sinks, 20 um and level balancing. The
  stage now uses 20 sinks and 25 um.
- Clock gates whose branches are shorter than the ungated tree, which the
  tree builder pads with up to six delay buffers at its root. On the same
  placement the deskew slots' gate clocked its registers 85 ps before the
  ungated ones. The stage now measures every gate's mean register arrival at
  SS and puts a chain of buffers ahead of each gate that is early by 9 ps or
  more. In this run 12 gates got one buffer each, and the gated means then lay
  between 310.3 and 338.7 ps against 322.2 ps for the ungated registers.
- SRAM clock pins hung straight on the nearest leaf net, up to 48 um from its
  buffer, two banks to a leaf. Each macro clock pin now has a buffer of its own
  beside the pin, driven from the net that feeds the nearest leaf buffer. The
  bank and memory clock pins then arrive at 336.3 to 359.0 ps at SS, inside
  the registers' range, where they came 38 ps after the latest register
  before.

The trunks' rule is double spacing without double width. Where a double-width
wire meets a via the shape is not a rectangle, which broke the kit's
rectangle-only rule: 180 of the 190 violations left after 18 iterations of the
first detailed route were of that kind, on trunk nets.

``make clock-report`` on the tree database:

.. list-table::
   :header-rows: 1

   * - clock
     - SS insertion, skew
     - FF insertion, skew
   * - core_clk
     - 359.6 ps, 96.9 ps (FAIL against 350 and 80)
     - 240.3 ps, 88.8 ps (FAIL against 80)
   * - fabric_clk
     - 222.6 ps, 25.2 ps
     - 146.6 ps, 19.8 ps
   * - rx0_clk to rx3_clk
     - 153.0 to 169.5 ps, 12.2 to 23.0 ps
     - 88.2 to 105.2 ps, 11.0 to 19.2 ps

The core skew now lies inside one gated branch: the ingest record's gate clocks
``store_data[114]`` at 262.8 ps and ``store_data[55]`` at 359.6 ps at SS. The
tree builder gives that gate's registers one subtree whose leaves it does not
balance, and the balancing above works on branch means only. The lane trees
stay 53 to 70 ps above the plan's 100 ps.

Repair after the tree
---------------------

With the 50 ps margin from placement, setup repair after the tree found no
violation. Hold repair found 4,584 endpoints, most of them scan inputs between
registers on different branches, and inserted about 8,700 buffers in about 70
minutes (4.2% of the area). The stage log of this run was overwritten when a
later change restarted the stage by mistake, so the exact count is not kept.
Two settings were needed:

- Hold repair weighs a buffer against the worst setup slack through the driver
  over all its loads, though the buffer goes in front of the failing loads
  only. Scan inputs on registers whose data paths had 40 ps of setup slack
  stayed at -66 ps until ``-allow_setup_violations`` was given. The five
  link-memory write data inputs that then missed setup by up to 11.3 ps show
  the cost where a hold-failing input also ends a long path.
- ``repair_timing`` inserts nothing at a top-level port, so lane inputs wired
  straight to their registers stayed at -54 ps. The global route stage now
  puts a buffer at every port but the clocks, which sign-off's electrical
  check asks for too.

The port budgets for repair are numbers from the ideal edge plus the measured
mean register arrival (``flow/repair.tcl``). In this run's tree and first
global-route stages that wrapper did not take effect, because the SDC's
commands reached the global imports of the timer's commands and not the
wrapped ones, so the budgets counted from the ideal edge: inputs were
optimistic and outputs pessimistic by the mean arrival. The wrapper now covers
both and stops the read when no budget was converted. The tree database was
kept, so this run's tree stage is that of commit 3d31126.

Timing after the tree, with the sign-off constraints, at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - first-route
     - full-pass
   * - core_clk WNS
     - -52.8 ps
     - -11.3 ps
   * - fabric_clk WNS
     - +60.7 ps
     - +51.5 ps
   * - worst hold (SS, FF)
     - -79.8, -75.1 ps
     - -79.3, -62.5 ps
   * - cells, area
     - 51,635, 7,736 um2
     - 60,581, 8,417 um2

The worst hold paths left are scan inputs into the first register of their
chain, which this stage's repair left out.

``make gray-report`` on the tree database passes at SS: the worst spread is
the lane 1 read pointer at 90.6 ps (129.0 ps in run first-route).

Global route
------------

The stage buffers every port but the clocks (50 input and 723 output buffers,
after which every input but the clocks and the four unread command bits
drives exactly one buffer), routes with
no overflow (29.9% usage), and repairs hold with a 5 ps margin. Hold repair
added 230 buffers and left the scan inputs into the first register of each
chain, up to -123.7 ps against their pessimistic repair budget. Setup is not
repaired in this stage any more: on the global routes, with propagated
clocks, setup repair had made 540 moves in 20 minutes, the last 20 of them in
6, while chasing output paths whose budgets the ineffective wrapper had made
pessimistic.

.. list-table::
   :header-rows: 1

   * - global route, sign-off constraints
     - first-route (no repair)
     - full-pass
   * - core_clk WNS, failing endpoints
     - -106.9 ps, 2,778
     - -112.2 ps, 2,611 (reg to reg), -61.3 ps, 18 (link memory write data)
   * - fabric_clk WNS
     - +29.6 ps
     - -30.3 ps (``mesh_in[390]`` to its register, behind a port buffer)
   * - TNS at SS
     - -139,083 ps
     - -92,264 ps
   * - worst hold (SS, FF)
     - -116.8, -117.5 ps
     - -44.0, -30.7 ps (``command_data`` inputs, left out of repair)
   * - cells, area
     - 51,647, 7,738 um2
     - 61,612, 8,496 um2

The global routes read the core registers 255.1 to 381.5 ps at SS (126.4 ps
of skew) against 254.6 to 347.1 ps on the placement estimates, and the fabric
mean 239.6 ps against 202.6 ps. The worst setup paths are again the
allocator's walk from ``read_select`` into the contexts, 26 cells deep, with
the gated branches' spread against them.

Detailed routing was started from this database although setup was far from
met, to carry the design to a GDS and a whole sign-off run in this pass.

Detailed route
--------------

With the trunks at double spacing only, detailed routing on 8 threads
converged in 59 min 40 s at up to 13.1 GB. Violations after the first pass
and each later iteration (``build/lichen/route.log``)::

    23,140  4,437  3,888  110  22  6  6  0

The ECO stage (``flow/eco.tcl``) was not run in this pass: with setup at
-112 ps on the global routes, its repair on propagated clocks would have
outlasted the session. ``flow/final.tcl`` was run on a copy of the routed
database instead, and the GDS streamed from its DEF with the Makefile's
commands, by hand.

The route stage's own report, on ``extract_parasitics`` in a session with
both corners, read core_clk at +141.4 ps and the core registers at 156.6 to
247.2 ps at SS. Sign-off's extraction reads -151.3 ps on the same database,
so that report is not usable as it stands; it presumably annotated only part
of the corners, and is to read per-corner SPEF instead. The route row of
runs/runs.csv holds that report's figures and is wrong in the same way.

Sign-off
--------

``signoff run signoff/lichen.toml -j 12 --record`` ran whole on the final
database, its GDS and the synthesized netlist, copied into ``build/lichen/``,
in 29 minutes (runs/signoff.csv). Its last line::

    SIGNOFF FAIL lichen (not signed off): 14 passed; failed: routing, antenna,
    power, drc, lvs, corners, parasitics, sdc, constrained, exceptions, goals,
    record; open: ir, slack, clocks, electrical; not applicable: frozen,
    rebuilt, levels, faults

Each of the twelve failed checks failed only on its stale pending row
("nothing fails under the pending row"), and those rows are now gone. The four
open checks stand in ``signoff/pending`` with these figures:

.. list-table::
   :header-rows: 1

   * - check
     - worst item
   * - slack
     - setup/func/SS -151.3 ps, 2,860 endpoints (``read_select`` to
       ``context_previous_age``); hold/func -39.0 ps at SS, -25.0 ps at FF
       (``command_data`` inputs); removal/shift/SS -210.8 ps and hold/shift/SS
       -147.6 ps (lane resets into core-domain synchronizers)
   * - clocks
     - clock pin slew at TT 162.7 ps against 60 ps on 35 pins of the ingest
       record's gated branch (``store_data[210]``)
   * - electrical
     - 4 pins over the slew limit at SS, worst 328.3 ps against 320 ps
   * - ir
     - static drop 7.76% on VDD and 9.65% on VSS against 3%, at lane 3's
       register file in the south-east corner

Notes from the run: the DRC deck ran on 60 of the die's 300 windows, LVS
traced metal and vias to the cells' pins (the kit has no LVS deck), the
macros have typical views only, and power (103.4 mW) counts the macros by
their stated figures. In shift mode the lane reset ports carry budgets against
their lane clock and core_clk with ``-add_delay``, so the lane-clock budget is
also checked at core-domain registers; that is a constraint fault, not a
timing one.

Own checks on the final design
------------------------------

- ``make scan-shift SCAN_DESIGN=build/lichen/final.v``: SCAN SHIFT PASS, 16
  chains, 8,247 flops.
- ``make design-report DESIGN_ODB=build/lichen/final.odb``: 61,612 logic cells
  (8,496 um2), SLVT 13.6% of cells against 25%; logic and macros cover 60.9%
  of the core.
- ``make clock-report`` and ``make gray-report`` were run on the tree
  database only (figures above), not on the final one.
- ``make reset-sim`` and ``make core-path`` are unchanged by layout and were
  not rerun; CI runs both.

Next
----

The open items, in the order they bind: repair setup after the tree (the ECO
stage, or pipelining the allocator's walk, which is 26 cells deep), rebuild
the ingest record's gated branch so that its leaves are balanced and its slew
within 60 ps, give the command inputs and the shift-mode lane resets correct
hold budgets, strengthen the supply grid at the south-east register file, and
read per-corner SPEF in the route stage's report.
