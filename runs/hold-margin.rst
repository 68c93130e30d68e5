Hold margin
===========

Run hold-margin rebuilt the level with the RTL of run gate-copies (commit
e3012d9) and the flow of commit d567f73, with ``make route`` in a clean build
folder on 8 threads. It carries the fixed outline (194.832 x 140.40 um), the
denser power grid, the shift-mode cut into the reset synchronizers, clock gate
copies that no longer merge far groups, and a hold margin of 5 ps instead of
15 ps in the tree stage's repair. Its final database is the routed one, handed
on by hand (``cp route.odb eco.odb``, then ``flow/final.tcl`` and ``make gds``),
because the ECO stage of that time stopped with EST-0104 (below). Sign-off ran
whole on it with the constraints of commit d567f73.

Hold buffers
------------

``make hold-census`` on the tree database, before repair, counted the endpoints
under a 15 ps hold margin as the tree stage's repair times them. Scan inputs
make up most of them. The fakeram and regfile data inputs need the most delay
each, since their hold requirement is about 50 ps::

    hold-census: ff, 4482 endpoints under 15.0 ps
    core_clk>core_clk reg SI          below 0    725
    core_clk>core_clk reg SI          0 to 5     694
    core_clk>core_clk reg SI          5 to 10    699
    core_clk>core_clk reg SI          10 up      487
    core_clk>core_clk reg macro wd_in below 0    379
    rxN_clk>rxN_clk   reg macro wdata_in below 0   64 per lane

At SS only 1,392 endpoints fell under the margin. The global route stage repairs
hold again with a 5 ps margin on its routes, so the tree stage now uses the same
margin. Clock reconvergence pessimism removal is on in every OpenROAD session
(``sta::crpr_enabled`` reads 1, and the routed report shows 24.9 ps of credit on
the worst path). The repair at both stages uses the sign-off
uncertainty of 8 ps and the same 5% derates as sign-off; it times SS and FF,
where sign-off also times TT.

.. list-table::
   :header-rows: 1

   * - figure
     - gate-copies (15 ps)
     - hold-margin (5 ps)
   * - hold buffers after the tree
     - 7,648
     - 4,386
   * - tree stage's repair
     - 71 min
     - about 12 min
   * - hold buffers at global route
     - not recorded
     - 360
   * - worst hold at global route, SS and FF
     - +6.7, +5.7 ps
     - +5.3, -0.1 ps
   * - worst hold routed, SS and FF
     - +10.9, +2.0 ps
     - +8.9, -5.4 ps (9 bank data inputs)
   * - cells after global route
     - 60,578
     - 57,735

The ``hold<N>`` buffers lie on none of the 100 worst setup paths but one
(``flow/correlate.tcl``). ``-allow_setup_violations`` stays, since without it
hold repair leaves scan inputs unrepaired behind drivers with little setup
slack.

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - core_clk WNS at SS
     - gate-copies
     - hold-margin
   * - placed
     - +39.7 ps
     - +39.7 ps
   * - after the tree
     - -15.6 ps
     - -11.0 ps
   * - global route
     - -80.8 ps
     - -73.6 ps
   * - routed (extracted, equal to sign-off)
     - -104.0 ps
     - -90.3 ps

Detailed routing took 33 min 43 s on 8 threads, with 0 violations left
(23,542 after the first pass). ``flow/correlate.tcl`` split the 130 ps lost
from placement to routing on the 100 worst endpoints: about 43 ps at the tree
(launch latency grows about 24 ps more than capture, and the 5% OCV starts to
apply to the clock network), about 79 ps from the placement estimate to the
global routes (cell delay 42 ps, wire 30 ps) and about 15 ps from the global
routes to extraction (vias 23 ps, coupling 14 ps, wires 19 ps faster). It
proposes ``set_wire_rc -signal -resistance 4.2283e-02 -capacitance
2.3348e-01`` for the placement estimate, which put the tree stage 13 ps
pessimistic against the routed figure and the placed stage 24 ps optimistic.
That calibration has not been run through the flow.

Power grid
----------

M7 straps every 10 um (was 20), 2.0 um M8 and M9 straps (was 1.6) and two M7
straps of each net over each lane register file took the static drop from
5.35% and 5.56% to 2.63% on VDD (lane 2 register file) and 2.74% on VSS
(lane 0 register file), against 3%. The DRC deck passed.

Clock trees
-----------

A clock gate's group of fewer than 12 registers now keeps a copy of its own
where merging it would make a group span more than 40 um (68 copies, was 56).
The worst clock pin slew at TT fell from 89.7 ps to 55.6 ps, against 60 ps.
core_clk skew was 44.2 ps at SS routed.

Sign-off
--------

``signoff run signoff/lichen.toml -j 6`` on the final database, 2,244 s::

    SIGNOFF FAIL lichen (not signed off): 23 passed; failed: ir, clocks,
    electrical, record; open: slack, exceptions

- ir and clocks failed only because their pending rows had nothing left to
  cover. The rows are removed.
- electrical: 9 pins over the 320 ps slew limit at SS (``_55323_/B1``,
  333.4 ps), which no stage repaired after routing.
- slack: setup -90.3 ps at SS on the allocator's take (2,464 endpoints); hold
  -5.4 ps at FF on 9 bank data inputs. Shift-mode removal passes.
- exceptions: the shift-mode hold cut on the lane resets into core_clk matched
  no path once the synchronizer stages were cut. It is removed, and
  ``signoff run --only exceptions,sdc`` then passed with 20 exceptions.
- record: the figures moved from those recorded for run gate-copies.

ECO trials on the routed database
---------------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - SLVT twins for every cell on failing setup paths, one pass
     - -90.3 to -69.6 ps, 5,903 cells, SLVT 14.6% to 24.9%
   * - resizer hold repair after those swaps
     - stopped with EST-0104 (inconsistent parasitics state)
   * - ``repair_timing -setup``, sizing only, ``-max_iterations 100``
     - -63.2 ps after 165 iterations, past its cap; stopped
   * - ``repair_timing -setup -phases WNS_PATH -max_iterations 100``
     - -38.6 ps after 250 iterations and 33 minutes; stopped
   * - ``repair_timing -setup -max_passes 3 -max_repairs_per_pass 30``
     - segmentation fault in ``SizeUpMove``
   * - own upsizing of weak drivers (output slew over 40 ps), legalization
       and rerouting of changed nets
     - -88.9 ps after 712 resized cells; the detailed route then reported
       8,155 nets with broken connectivity and stopped
   * - threshold-voltage swaps only (the ECO stage of commit e726412)
     - setup -90.3 to -69.6 ps, hold -5.4 to +0.2 ps (57 cells to RVT),
       2 slew drivers to SLVT, about 5 minutes, no cell moved

The ECO stage now repairs by threshold voltage only. A swap keeps the cell's
layout but for its implant layer, so no cell moves and no wire changes.
