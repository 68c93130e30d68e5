Calibrated wire estimate
========================

Run hold-margin's stage correlation (``make correlate``) found the placement
estimate 79 ps optimistic against the global routes on the worst core_clk
paths, and proposed ``set_wire_rc -signal -resistance 4.2283e-02
-capacitance 2.3348e-01`` (42.3 ohm/um and 0.233 fF/um, against the platform's
32.3 ohm/um and 0.173 fF/um). Two trials put that estimate into the flow of
commit 9b4e301 and ran it to global route on 4 threads, each in a build folder
of its own beside run hold-budget. Neither is kept.

Trial wire-rc set the estimate in every stage's design setup, so global
placement, placement repair, the tree and its repair all saw it. Trial
wire-rc-after-tree set it only in placement repair and in the repair after
the tree, and left global placement and the tree builder on the platform's
values.

.. list-table::
   :header-rows: 1

   * - figure, at global route
     - hold-budget
     - wire-rc
     - wire-rc-after-tree
   * - core_clk WNS, SS
     - -21.8 ps
     - +12.1 ps
     - -22.5 ps
   * - fabric_clk WNS, SS
     - -15.9 ps
     - +36.4 ps
     - +28.6 ps
   * - TNS, SS
     - -831 ps
     - 0
     - -79 ps
   * - worst hold, SS and FF
     - +7.4, +0.4 ps
     - +6.8, +2.0 ps
     - +5.0, -1.2 ps
   * - cells
     - 56,631
     - 58,385
     - 56,893
   * - core_clk skew and latest insertion, SS
     - 67.9 ps, 331.5 ps
     - 86.1 ps, 381.2 ps
     - 67.2 ps, 330.8 ps
   * - placed cells
     - 49,199
     - 51,500
     - 49,479

Trial wire-rc met setup at global route, but its core_clk tree came out at
86.1 ps of skew and 381.2 ps of insertion, over the specification's 80 ps and
350 ps. Global placement, timing driven, spread the design differently under
the heavier estimate, and the tree built on that placement was longer
(288.0 to 370.8 ps at the tree stage, against 268.0 to 328.6 ps). The repair
after the tree also ground through 1,142 failing endpoints for about 20
minutes. It added 1,754 cells by global route.

Trial wire-rc-after-tree kept run hold-budget's tree exactly, but its
core_clk WNS at global route did not improve (-22.5 ps against -21.8 ps), and
worst hold at FF fell to -1.2 ps, because hold was repaired on the heavier
estimate and then read on the routes. Only fabric_clk gained.

The calibrated estimate therefore does not go into the flow. The gain of trial
wire-rc came with a tree that breaks the clock limits, and the gain without
that change was nil on core_clk. Setup is left to the ECO stage, as in run
hold-budget. Neither trial was routed.
