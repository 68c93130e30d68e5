Lichen integration notes
========================

Lichen is one hard block of the I/O die, one for each compute die. You place
it as a macro of about 184 x 131 um, long side west to east, with its lanes on
the south edge next to the lane PHYs, its command and readout streams on the
north edge, and the mesh bus passing through from west to east. The outline is
the planned one and moves with the first synthesis. The ports, frames, records
and commands are specified in *Lichen interface*, and the floorplan in *Lichen
plan*, section Floorplan.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - edge
     - layer
     - ports
   * - south
     - M5
     - ``rxN_clk``, ``rxN_rst_n``, ``rxN_valid`` and ``rxN_data`` of lane N,
       grouped over lane N's tile, lanes 0 to 3 from west to east
   * - north
     - M5
     - ``core_clk``, ``core_rst_n``, command and readout streams, ``scan_en``,
       ``test_mode``, ``scan_in`` and ``scan_out``
   * - west
     - M4, M6
     - ``fabric_clk``, ``fabric_rst_n`` and ``mesh_in``, between y 20 and
       115 um
   * - east
     - M4, M6
     - ``mesh_out``, between y 20 and 115 um
   * - top
     - M9
     - ``VDD`` and ``VSS`` straps

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 14 30 36

   * - port
     - frequency
     - source
     - insertion inside Lichen at SS
   * - ``core_clk``
     - 1.0625 GHz
     - I/O die PLL
     - about 300 ps
   * - ``rx0_clk`` to ``rx3_clk``
     - 781.25 MHz
     - recovered clock of the lane's PHY
     - 100 ps or less
   * - ``fabric_clk``
     - 1.25 GHz
     - mesh clock
     - under 350 ps, measured at the first tree build

The six clocks are asynchronous to each other, and Lichen needs no phase
relation between them. A lane clock may stop while its lane retrains, and its
lane reset may be applied and released while it is stopped. It must stop and
restart without short pulses. The lanes must carry one frame rate. A lane
whose clock runs faster than the others leaves idle cycles with ``rxN_valid``
low, because the buffers absorb 48 words of skew but no lasting difference in
rate. In scan shift every clock port runs at 100 MHz.

The Liberty views give the exact insertion of each clock. The port budgets of
the core and fabric ports count from the mean arrival of the clock at Lichen's
port registers, so you balance your side of those clocks to that insertion.

Resets
------

Each domain has its own active-low reset port (``core_rst_n``, ``rx0_rst_n``
to ``rx3_rst_n`` and ``fabric_rst_n``). A reset is asserted asynchronously and
released synchronously, two rising edges of the domain's clock after the port
rises. No clock needs to run while a reset is low. Any pulse that meets the
minimum pulse width of the synchronizer flops in the Liberty view resets the
domain.

You may assert and release the resets in any order. ``core_rst_n`` also holds
the four lanes in reset and empties the store. A lane reset or a fabric reset
leaves the stored records and the other domains alone. What each reset does,
and the state of every port during it and after it, are given in *Lichen
interface*, section Resets, and *Lichen plan*, section "Clocks, resets and
modes". With ``test_mode`` at 1 the synchronizers are bypassed and the reset
ports act directly.

Port timing
-----------

Every port is timed as driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF,
clocks included. Drive the inputs at least that strongly, and keep the load on
each output to a short wire and one gate. Every port except the clocks and
resets, ``scan_en`` and ``test_mode`` has a register at the boundary.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 16 16 22

   * - interface
     - clock
     - counted from
     - input delay (ns)
     - output delay (ns)
     - left inside Lichen
   * - lanes
     - ``rxN_clk``
     - the clock pin
     - 0.100 to 0.512
     -
     - 1.280 - 0.512 - 0.028 = 0.740 ns, plus the lane tree
   * - command, readout
     - ``core_clk``
     - mean arrival
     - 0 to 0.425
     - 0 to 0.425
     - 0.941 - 0.425 - 0.028 = 0.488 ns
   * - mesh
     - ``fabric_clk``
     - mean arrival
     - 0 to 0.440
     - 0 to 0.440
     - 0.800 - 0.440 - 0.028 = 0.332 ns
   * - scan, every mode
     - chain's clock
     - mean arrival
     - 0 to 40%
     - 0 to 40%
     - 60% of the period (6 ns in shift)
   * - every port in shift
     - its clock at 10 ns
     - mean arrival
     - 0 to 40%
     - 0 to 40%
     - 6 ns

The input and output delays are your side's share of the period, and 28 ps of
it is setup uncertainty (8 ps for hold). The PHY launches each lane word on
the rising edge of its recovered clock. Lichen times the lane inputs against
``rxN_clk`` at its own pin, so route ``rxN_clk``, ``rxN_valid`` and
``rxN_data`` from the PHY with matched delays, and the word arrives 0.100 to
0.512 ns after the clock edge at the pin. The mesh budget covers the distant
mesh stops west and east of Lichen. Inside Lichen the bus has 0.332 ns from the
west pin to its register, and again from the register to the east pin.

Supply
------

Lichen has one supply, ``VDD`` and ``VSS``, at 0.70 V typical (0.63 V at SS
and 0.77 V at FF). Its supply pins are the M9 straps, which run north to south
with a strap of each rail every 10 um and the two rails 5 um apart. Feed the
straps at the bump sites of their rail on the chip's 40 um bump grid, directly
through the pad layer, so that each 16 um pad covers two straps of its rail. The abstract obstructs M1 to M8 over the whole block,
so nothing of yours crosses it below M9.

The static drop limit is 3% on each rail, 21 mV at the typical corner, from
the bump to the cell. It is Lichen's whole share, because its straps are fed
from the bumps. If you add a grid level between the bumps and the straps, its
drop comes out of the same 3%. Lichen's IR check counts 6 mW for each of
the four 256x128 record banks and 3 mW for each of the six other macros
(42 mW, 60 mA a rail), added to the macros' Liberty power and the cell power
of its workload run.

The 576 feedthrough registers switch together on one ``fabric_clk`` edge, and
their current step returns through the bumps over the west and east strips.
The static check does not see it. See *Simultaneous Switching Noise and Ground
Bounce*, section "Where the voltage comes from", for the mechanism.

Scan
----

Lichen has 16 scan chains, each in one clock domain: ten on ``core_clk``, two on
``fabric_clk`` and one on each lane clock. The port of each chain is listed in
*Lichen plan*, section Scan. For shift, hold ``scan_en`` and ``test_mode`` at
1 and run every clock port at 100 MHz. ``test_mode`` bypasses the reset
synchronizers, so hold the reset ports high while shifting. In functional mode
hold ``scan_en`` and ``test_mode`` at 0. The 256 asynchronously reset
synchronizer and pointer flops are not on any chain.

Hand-off views
--------------

The Makefile builds these views from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - view
     - corner or mode
     - contents
   * - GDS
     -
     - routed layout, with the kit's macro cells referenced by name
   * - LEF
     -
     - abstract with the outline, the signal pins on M4 to M6, the supply
       straps on M9 and obstructions on M1 to M8
   * - Liberty
     - SS (0.63 V, 100 C)
     - timing model, written in a session with only this corner loaded
   * - Liberty
     - FF (0.77 V, 0 C)
     - timing model, written the same way
   * - netlist
     -
     - final Verilog netlist with scan chains, clock gates and the clock tree
   * - SPEF
     -
     - parasitics extracted from the routed layout
   * - SDC
     - ``func``, ``shift``
     - clocks, port budgets, crossing bounds with their reasons, and case
       analysis of ``scan_en`` and ``test_mode``

The kit's SRAM views are typical only (0.70 V, 25 C), so figures near the
macros in both Liberty views are estimates. Lichen's timing derates those
macros by 10%. The Liberty views are written from constraints without
``set_driving_cell``, so that your own driver is not counted twice on the
clock ports.
