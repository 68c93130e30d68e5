Gate copies
===========

Run gate-copies rebuilds the level with ``make gds`` in a clean build folder,
from synthesis through detailed routing, with the flow of commit c3db16d
(synthesis to placement are unchanged since commit 5e919b4). It carries the
fixes called for by run full-pass: clock gate copies, the tree stage's repair in
a session of its own, hold budgets for the command inputs, per-corner
extraction in the stage reports, M5 straps over the lane register files and
bump feeds across each pad. The ECO stage was tried and stopped (below), so the
final database is the routed one, passed on as the ECO stage of commit bea7948
passes a database with no hold miss.

Clock trees
-----------

The tree builder gave each clock gate's registers one subtree and balanced
neither its leaves nor its slew. The ingest record's gate clocked 295 registers
over 126 x 61 um through 22 clusters under one level of buffers, whose inputs
saw 126 to 253 ps of slew at SS. The builder then put six delay buffers (about
110 ps) ahead of the ungated register tree to match that branch. Each gate whose
registers spread over more than 30 um is now copied, so that every copy clocks
one group of at least 12 registers, and the gates are grouped by 8 within
40 um at the tree's root (56 copies of 14 gates here).

In the same session as the tree, the core registers' mean arrival read
217.6 ps at SS, against 321.5 ps in a fresh session and 317.4 ps on the
extracted routes of run full-pass, which put the port budgets about 100 ps off.
The repair after the tree now runs in ``flow/cts_repair.tcl``, in a session of
its own. It inserted 7,648 hold buffers in 71 minutes.

``make clock-report`` on the final database with sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - clock
     - SS insertion, skew
     - FF insertion, skew
   * - core_clk, full-pass (tree database)
     - 359.6 ps, 96.9 ps (FAIL)
     - 240.3 ps, 88.8 ps (FAIL)
   * - core_clk, gate-copies (final database)
     - 321.2 ps, 47.8 ps
     - 202.5 ps, 45.4 ps
   * - fabric_clk
     - 242.5 ps, 19.3 ps
     - 166.2 ps, 16.0 ps
   * - rx0_clk to rx3_clk
     - 146.6 to 163.5 ps, 14.2 to 22.9 ps
     - 86.5 to 105.7 ps, 11.2 to 21.4 ps

The lane trees remain 47 to 64 ps over the plan's 100 ps at SS.

Timing by stage
---------------

All figures at SS unless marked, with the sign-off constraints. The route
stage's report now writes the extraction to SPEF and reads it at each corner,
with the platform's cut resistances. It reads core_clk at -104.0 ps, as sign-off
does on the same database. In run full-pass the same report read +141.4 ps where
sign-off read -151.3 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - full-pass
     - gate-copies
   * - core_clk WNS after the tree
     - -11.3 ps
     - -15.6 ps
   * - worst hold after the tree (SS, FF)
     - -79.3, -62.5 ps
     - +15.5, +14.2 ps
   * - core_clk WNS at global route
     - -112.2 ps
     - -80.8 ps
   * - fabric_clk WNS at global route
     - -30.3 ps
     - +13.1 ps
   * - worst hold at global route (SS, FF)
     - -44.0, -30.7 ps
     - +6.7, +5.7 ps
   * - core_clk WNS, sign-off
     - -151.3 ps, 2,860 endpoints
     - -104.0 ps, 2,632 endpoints
   * - worst hold, functional mode
     - -39.0 ps
     - passes
   * - cells, area after global route
     - 61,612, 8,496 um2
     - 60,578, 8,463 um2

Global routing had no overflow (30.1% usage, M7 3.3%). Detailed routing on
8 threads converged in 49 min 43 s at up to 13.1 GB::

    24,179  4,911  3,836  146  2  1  1  0

ECO stage
---------

In this OpenROAD the resizer stops with EST-0104 ("inconsistent parasitics
state") when the fill is taken out before it runs, or when an incremental
route is open around it. It runs on a routed database with the global routes
loaded and the extraction read from SPEF at each corner. Setup repair there
took the worst setup from -104.0 to -53.8 ps in about 50 moves, at about 17 s
a move. It then went on for 734 iterations and 25 minutes without ending,
although it was given ``-max_iterations 60 -skip_last_gasp``, and it was
stopped by hand. The ECO stage therefore repairs no setup. It repairs slew and
hold only when hold misses, so this run's routed database passes through
unchanged. That part of the stage, with its legalization and rerouting, has not
run on a design yet.

Power grid
----------

The register files are 8.4 um wide and one core M5 strap of each rail crossed
each of them, carrying its whole current. They now have M5 straps of their own
every 2.16 um. Each bump feeds its two M9 straps at five points across its
16 um pad, as the plan intends. With the new feeds and the old grid, sign-off's
IR check on the database of run full-pass read 7.09% on VDD and 7.59% on VSS
(before: 7.76% and 9.65%). This run reads 5.35% and 5.56%. A study of the drop
by layer on the full-pass database found most of what is left in the sideways
run of M6 to the M7 straps, 20 um apart, and in the mesh at the bottom edge.
Sign-off counts each macro at its own Liberty power plus the figure in the
specification's limits (8.1 mW for a register file, 9.0 mW for a bank), where
the requirements give 3 mW and 6 mW.

Sign-off
--------

``signoff run signoff/lichen.toml -j 6 --record`` ran whole on this run's final
database and GDS, with the constraints and pending list of commit 91c168e, in
46 minutes (runs/signoff.csv). Its last line::

    SIGNOFF FAIL lichen (not signed off): 22 passed; failed: electrical; open:
    ir, slack, clocks, exceptions; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

Electrical failed only because its pending row from run full-pass had nothing
left to cover ("nothing fails under the pending row"), and the row is removed.
``signoff run --only electrical`` with the new pending list then passed (13 of
13 items).
Lock was not applicable because the run was made from a second working tree
beside which the locked files do not lie; CI runs it on every checkout.

.. list-table::
   :header-rows: 1

   * - check
     - worst item
   * - slack
     - setup/func/SS -104.0 ps, 2,632 of 17,781 endpoints
       (``context_count[190]`` to ``context_previous_age[126]``);
       removal/shift -38.3 ps at SS, -32.0 ps at TT, -27.3 ps at FF
       (``rx1_rst_n`` against its core-clock budget into
       ``u_lane_core_reset1``)
   * - clocks
     - clock pin slew at TT 89.7 ps against 60 ps on 13 of 8,503 pins
       (``u_readout.queue_data[321]``)
   * - ir
     - 5.35% on VDD at the lane 2 register file, 5.56% on VSS at the lane 3
       register file
   * - exceptions
     - the shift-mode hold cut on the lane resets reads as matching no path
       (a 'tool:' row: the audit times no recovery or removal path)

Functional hold passes at every corner. Sign-off's shift-mode removal
failures of run full-pass from a lane clock's budget (-210.8 ps) are gone. The
DRC deck, LVS by tracing, routing, power (104.0 mW at TT, 80.4 mW of it in
the macros), bench, coverage, mutants, gate simulation, equivalence and
crossings pass. The kit has no antenna rules.

Own checks on the final design
------------------------------

- ``make scan-shift SCAN_DESIGN=build/lichen/final.v``: SCAN SHIFT PASS, 16
  chains, 8,247 flops.
- ``make design-report``: 60,578 logic cells (8,463 um2), SLVT 14.0% of cells
  against 25%. Logic and macros cover 60.7% of the core.
- ``make clock-report`` and ``make gray-report`` on the final database, with
  sign-off's extraction, pass at SS and FF. The worst Gray spread is 97.1 ps
  (lane 1 read pointer, SS) against 120 ps, and the worst delay 244.7 ps
  against 600 ps.
- ``make reset-sim``: RESET SIM PASS.

Open
----

- Setup at SS: -104.0 ps on core_clk, 2,632 endpoints. The allocator's take
  (the walk read from ``read_select`` through a 36-way context mux, 36 tail
  compares and the take decision into every context) sets the worst paths, with
  the ingest context read at about -40 ps less. Registering the walk read, so
  that a take waits a cycle when its copy is stale, saved about 200 ps on the
  allocator alone in a trial that was not integrated. It changes the plan's
  one-cycle take.
- In shift mode the lane reset ports miss removal at the core's lane reset
  synchronizers against their core-clock budget by up to 38.3 ps. The flow
  repairs hold in functional mode only.
- IR drop, 5.35% and 5.56%. A grid with M7 straps every 10 um, 2.0 um M8 and M9
  straps and M7 straps over each register file was estimated at 2.64% and 2.77%
  on the full-pass database. It has not been routed or checked against the
  kit's rules.
- Setup repair on the routed database does not stop at its move cap.
