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

The flow closes the core clock at the 1.125 GHz grade (888 ps), so the
1.0625 GHz grade keeps the difference, 53 ps, as margin.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - stage
     - repair
   * - global placement
     - Timing-driven, keeping the placer's buffering, with buffers above
       BUFx8 barred while it runs: in run mends the placer put a BUFx12f or
       BUFx16f on each of the 576 mesh inputs and one other net.
   * - placement
     - Slew and load (``test_mode`` freed from case analysis meanwhile), with
       buffers above BUFx8 barred (in run mends 415 of this repair's 433
       buffers drove ``scan_en``, and 416 were BUFx16f, 136 um2), then
       setup with a 100 ps margin for what the tree and the routes take. The
       repair stops short of the margin (+78.8 ps in run attempt-1). Later
       stages may use the large buffers.
   * - tree
     - A clock gate whose registers launch the worst paths is clocked early,
       by half the difference between the worst setup slack into its
       registers and out of them, up to 60 ps, where that slack out is under
       90 ps. Registers on port paths keep the mean arrival. Each macro's
       clock gate hangs on the net that feeds the nearest leaf buffer, or one
       level up where the macro's inputs have over 150 ps of setup slack.
       The scan chains are restitched by leaf group. Then slew and load,
       setup with no margin, a delay cell in front of each macro input under
       a 15 ps hold margin and in front of each register input that an input
       port launches under a 5 ps margin (up to three rounds each, each cell
       driving its pin alone and sized within its pin's setup slack), and
       hold at both corners with a 5 ps margin and
       ``-allow_setup_violations`` (a scan input hung on a register whose
       data path has little setup slack is otherwise left unrepaired).
   * - global route
     - Resistance-aware routes, port buffers, slew and load on the routes,
       setup by sizing and threshold voltage alone to a 20 ps margin (at most
       300 moves), then hold again with a 5 ps margin.
   * - ECO
     - Threshold voltage only, on the route stage's extraction: first the
       tree buffers that feed only ``core_clk`` sinks over 80 ps (derated at
       SS) before the latest sink to RVT, which takes back a gate copy that
       the tree stage advanced past the skew limit; then cells on
       setup paths under 15 ps at SS to SLVT, worst first, up to 24% of
       cells; cells on hold paths under 3 ps to RVT unless that puts them on
       a setup path under 15 ps; drivers of pins
       over the slew limit to SLVT; then SLVT cells whose paths keep over
       60 ps, and then over 40 ps, of setup slack to LVT, those that this
       puts on a setup path under 15 ps back to SLVT. No cell moves and no
       wire changes.
       With ``ECO_HOLD_MARGIN`` set (ps), a delay cell also goes in front of
       each register pin under that hold margin, and only the changed nets
       are routed again (runs/eco-buffers.rst). It is off by default.

The ECO stage swaps threshold voltages only because the resizer failed on the
routed database: its setup repair ran past its cap in run gate-copies and
crashed in run hold-margin, and the reroute after resized cells broke the
connectivity of 8,155 nets there (runs/hold-margin.rst). Setup is therefore
sized on the global routes, where the resizer works. Run post-route-resizer
traced the crash to the global router's callback on a resized cell, in a
session with no global routing state, and ran the resizer inside
``global_route -start_incremental`` on release 2.0's routes. With the resized
cells legalized among locked neighbours and their nets routed again, it ended
3.6 ps better in setup and 2.5 ps worse in hold than the swaps alone, and is
not in the flow.

Where the time goes
-------------------

At 888 ps release 1.2's flow lost 104 ps from placement to global route (run
baseline-888). On the worst 100 core_clk endpoints (``make correlate``) the
mean loss was 94.6 ps: 30.4 ps from launch clocks later than capture clocks,
24.9 ps from the 5% derates on the clock network, 29.4 ps of wire and 11.9 ps
of cell delay, most of it from the placement estimate to the global routes.
The four register groups that launched those paths were clocked about 60 ps
after their capture registers, and the nets of those paths were 1.75 times as
resistive on the global routes as estimated. Run attempt-1 answers both causes
(runs/release-2.0.rst) and lost 74.8 ps on average from placement to global
route, with worst setup +19.5 ps there.

Margins at sign-off
-------------------

Release 2.1 passes setup at SS by 16.3 ps at the 1.125 GHz
grade and by 34.6 ps at the 1.0625 GHz grade, and hold at FF by 3.2 ps at
both (runs/release-2.1.rst; release 2.0: 15.1, 54.4 and 3.0 ps). These are
the ECO stage's margins of 15 ps and 3 ps, so any change to the RTL or to a
stage before the ECO stage must be followed by a whole run. The margin at
the 1.0625 GHz grade fell because the ECO stage's SLVT recovery takes cells
back to LVT wherever their paths keep over 40 ps of setup slack at 888 ps.
