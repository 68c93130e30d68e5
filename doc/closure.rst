Lichen timing closure
=====================

Lichen is closed flat, in one level, by the flow in ``flow/``, one script a
stage. This note says how each stage times and repairs the design, so that you
can read the stage figures in ``runs/runs.csv`` and the run records, and where
the margins stand at sign-off.

How each stage is timed
-----------------------

Placed timing is at SS with ideal clocks, scan flops and clock gates in, 5%
OCV on cells and nets, 10% on the typical-only SRAM views and 28 ps of setup
uncertainty. From the tree on, clocks are propagated and the core, fabric and
scan port budgets count from the mean clock arrival, as in the constraints.
Repair cannot work with the constraints' reference pins, so the repair stages
read the same budgets as numbers from the ideal edge (``flow/repair.tcl``).
The stage reports always read the real constraints.

Global-route figures use the global routes' parasitics. Routed figures come
from extraction read at each corner in its own step, which agrees with
sign-off's on the same database. Figures that rest on the SRAMs'
typical-only Liberty are estimates.

Repair by stage
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - stage
     - repair
   * - placement
     - Slew and load (``test_mode`` freed from case analysis meanwhile), then
       setup with a 50 ps margin for what the tree and the routes take.
   * - tree
     - Slew and load, setup with no margin, then hold at both corners with a
       5 ps margin and ``-allow_setup_violations`` (a scan input hung on a
       register whose data path has little setup slack is otherwise left
       unrepaired).
   * - global route
     - Port buffers, slew and load on the routes, hold again with a 5 ps
       margin. Setup is left to the ECO stage.
   * - ECO
     - Threshold voltage only, on the route stage's extraction: cells on
       failing setup paths to SLVT, worst first, up to 24% of cells; cells on
       failing hold paths to RVT unless that fails setup; drivers of pins
       over the slew limit to SLVT. No cell moves and no wire changes.
       With ``ECO_HOLD_MARGIN`` set (ps), a delay cell also goes in front of
       each register pin under that hold margin, and only the changed nets
       are routed again (runs/eco-buffers.rst). It is off by default.

The ECO stage swaps threshold voltages only because the resizer failed on the
routed database: its setup repair ran past its cap in run gate-copies and
crashed in run hold-margin, and the reroute after resized cells broke the
connectivity of 8,155 nets there (runs/hold-margin.rst).

Where the time goes
-------------------

Run hold-margin split the 130 ps lost from placement to routing on the worst
100 core_clk endpoints (``make correlate``): about 43 ps at the tree, 79 ps from
the placement estimate to the global routes and 15 ps from the global routes
to extraction. Run hold-budget lost 105 ps (+50.1 ps placed, -55.0 ps routed),
and the ECO stage took it back to +0.8 ps with 1,638 swaps to SLVT.

A calibrated placement estimate, ``set_wire_rc -signal`` at 42.3 ohm/um and
0.233 fF/um, has been tried to global route only (runs/wire-rc.rst).

Margins at sign-off
-------------------

In run hold-budget, setup passes by 0.8 ps at SS and hold by 0.5 ps at FF, so
the design has no margin to give. Any change to the RTL or to a stage before
the ECO stage must be followed by a whole run.
