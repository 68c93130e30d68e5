Lichen integration notes
========================

Lichen is one hard block of the I/O die, one for each compute die. You place
it as a macro of 194.832 x 140.40 um, long side west to east, with its lanes on
the south edge next to the lane PHYs, its command and readout streams on the
north edge, and the mesh bus passing through from west to east. The ports, frames, records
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
     - 326 ps latest, 288 ps mean (run two-cycle-take)
   * - ``rx0_clk`` to ``rx3_clk``
     - 781.25 MHz
     - recovered clock of the lane's PHY
     - 159 to 164 ps latest (run two-cycle-take), 170 ps budget
   * - ``fabric_clk``
     - 1.25 GHz
     - mesh clock
     - 256 ps latest, 230 ps mean (run two-cycle-take)

The six clocks are asynchronous to each other, and Lichen needs no phase
relation between them. A lane clock may stop while its lane retrains, and its
lane reset may be applied and released while it is stopped. It must stop and
restart without short pulses. The lanes must carry one frame rate. A lane
whose clock runs faster than the others leaves idle cycles with ``rxN_valid``
low, because the buffers absorb 48 words of skew but no lasting difference in
rate. In scan shift every clock port runs at 100 MHz.

The Liberty views give the insertion of each clock as clock tree arcs. The port budgets of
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

``make views`` writes the views into ``build/lichen/views/`` from the final
database, and ``make signoff`` ends with it. Each timing view is written in an
OpenROAD session that holds only its own corner, because with both corners
loaded the fast view took the slow delays. SS is 0.63 V and 100 C, FF 0.77 V
and 0 C.

.. list-table::
   :header-rows: 1
   :widths: 18 30 28 24

   * - file
     - contents
     - how it is made
     - checked with
   * - ``lichen.gds``
     - routed layout with the row fill (decap and filler cells), the kit's
       macro cells referenced by name
     - copy of ``final.gds``, the layout that sign-off checked
     - KLayout: one top cell ``lichen``, outline equal to the abstract's size
   * - ``lichen.lef``
     - abstract of class BLOCK, 194.832 x 140.40 um, every signal pin on its
       edge and layer as in the table at the top, ``VDD`` and ``VSS`` as the
       M9 straps, M1 to M8 obstructed over the whole block
     - ``write_abstract_lef -bloat_occupied_layers``, with the whole-block M9
       obstruction taken out again, because it would cover the supply pins
     - OpenROAD LEF reader: pin edges and layers, obstructions, and every bump
       point of the sign-off configuration on a strap of its rail
   * - ``lichen_ss.lib``, ``lichen_ff.lib``
     - timing model: setup and hold of every input against its clock,
       clock-to-output of every output, minimum and maximum clock tree arcs of
       each clock, ``VDD`` and ``VSS`` as supply pins, the outline as area
     - ``write_timing_model`` with the corner's extracted parasitics, from that
       corner's ``func`` SDC below without ``set_driving_cell``, ``set_load``,
       port delays and uncertainty. The setup and hold values of the inputs
       are then replaced with derated flat timing, and the supply pins and the
       area are set, since the tool writes ``VDD`` and ``VSS`` as signal inputs
       and the cell area as the area
     - OpenSTA: reads the model, finds every arc, and times every port against
       flat timing (``make compare-model``)
   * - ``lichen.v``
     - netlist without the physical-only cells, as ``final.v``
     - ``write_verilog -remove_cells``
     - OpenSTA: links with the corner's cells and macros
   * - ``lichen_power.v``
     - netlist of every cell, taps, decap and filler included, with ``VDD``
       and ``VSS``, for LVS and power analysis
     - ``write_verilog -include_pwr_gnd``
     - OpenROAD: links with the kit's LEF, and every supply pin of every cell is
       on its rail
   * - ``lichen_ss.spef``, ``lichen_ff.spef``
     - parasitics extracted from the routed layout
     - ``extract_parasitics`` with the platform's rules and cut resistances, in
       each corner's session. ASAP7 has one set of rules, so both files hold
       the same parasitics
     - OpenSTA: every net with a load is annotated
   * - ``lichen_func_ss.sdc``, ``lichen_func_ff.sdc``, ``lichen_shift_ss.sdc``,
       ``lichen_shift_ff.sdc``
     - the constraints of each mode as sign-off reads them at each corner
     - ``write_sdc`` after reading ``constraints/MODE.sdc`` on the final
       database with the corner's parasitics
     - OpenSTA: reads it on the netlist without a warning, six clocks at their
       periods

``make check-views`` reads every view back with those tools and fails when a
view is missing or empty, when a tool cannot read it, or when a port is missing
or differs in name, direction or bus width between the abstract, the two
models, the two netlists and the four SDC files. It then takes the pin
``readout_data[77]`` out of a copy of the abstract and must see the check fail
on that copy.

The written SDC files stand alone. The project's SDC measures the mean clock
arrival on the loaded design with a sign-off helper, and counts the core,
fabric and scan budgets from it. In the written files each budget names the
register clock pin nearest that corner's mean as its ``-reference_pin``, so
that the files differ by corner. Loops and procedures are written out, so
every exception lists its registers by name, and the clocks are propagated by
``set_propagated_clock``. The comments and the reasons of the exceptions are
not carried over, and stand in ``constraints/func.sdc`` and
``constraints/shift.sdc``. The derates appear without ``-cell_delay`` and
``-net_delay``, which OpenSTA reads as both.

Time the models with propagated clocks. Their arcs hold the insertion inside
Lichen, and with ideal clocks OpenSTA takes the clock tree arcs out of every
arc. Apply your own 5% cell derate to the model, as to the rest of the chip:
the clock-to-output and clock tree arcs are written without a derate and take
yours, while the setup and hold values of the inputs already carry Lichen's.

A model does not read exactly as flat timing, for these reasons:

* ``write_timing_model`` leaves ``set_timing_derate`` out. The script that
  writes the model therefore times every input check again in the same
  session, from the port with no delay. It first checks that its figures
  without the derates equal the tool's (all 3,016 values of each corner agree
  within 0.05 ps in run hold-budget), then writes the derated figures in their
  place. This adds up to 23.9 ps at SS and 13.3 ps at FF.
* A model has one clock-to-output arc for each output, from its latest path,
  and OpenSTA reads it for the earliest change too. The earliest change of an
  output therefore comes sooner than the model says, by up to 30 ps at SS on
  the scan outputs. ``command_ready`` is also raised through the core reset
  synchronizer when the reset is released, on a path that is longer than the
  one from its own register. Its arc is that longer path, so hold at its
  receivers reads 158.5 ps better than flat timing at SS (run hold-budget).
* ``readout_valid`` is driven low through the same synchronizer, but its
  register is cleared in the cycle that the reset is released, so the release
  never reaches the port (proven by ``make reset-gate``). The synchronizer's
  arc to that port is disabled while the model is written, and its arc is the
  register's, 177.5 ps shorter at SS. Sign-off still times the longer path.
* The tool writes the reset ports' recovery against each clock without the
  derate, because flat timing has no check there to take it from. Flat timing
  bounds these ports by their 600 ps delay to the synchronizers instead.
  ``command_data[16]`` to ``command_data[19]`` are not read and have no arcs.

Add the margins below to the model's figures so that no check reads better
than flat timing. Add a setup or hold margin to the check at the input, and a
clock-to-output margin to the latest output change for setup at your receiver,
or take it from the earliest change for hold there. A port row takes the place
of its interface's row.

.. list-table::
   :header-rows: 1
   :widths: 40 24 18 18

   * - ports
     - quantity
     - margin at SS (ps)
     - margin at FF (ps)
   * - command, readout, mesh, lanes, scan
     - setup
     - 1
     - 1
   * - command, readout, mesh, lanes, scan
     - hold
     - 1
     - 1
   * - command, readout, mesh, scan
     - clock-to-output max
     - 2
     - 2
   * - readout
     - clock-to-output min
     - 25
     - 12
   * - mesh
     - clock-to-output min
     - 20
     - 12
   * - scan
     - clock-to-output min
     - 32
     - 15
   * - ``command_ready``
     - clock-to-output min
     - 165
     - 80

``make compare-model`` times every port with a boundary register through the
model and in flat timing, at SS and FF, and fails when a figure exceeds its
margin or has no counterpart. Flat timing there is the netlist and SPEF views
with the ``func`` SDC without its boundary drivers, port delays and
uncertainty, and without the synchronizer's arc to ``readout_valid``. The
margins are those of run hold-budget rounded up, so the closest figure
(``readout_valid``'s latest change at FF, 1.7 ps) has 0.3 ps to spare, and a
new layout needs the comparison again. The figures are in the run record
*Model against flat timing*.

The kit's SRAM views are typical only (0.70 V, 25 C), so every figure near
the macros, including the clock tree arcs of ``core_clk`` and the lane clocks,
whose trees reach macro clock pins, is an estimate. Lichen's timing derates
those macros by 10%. The models are written from constraints without
``set_driving_cell``, so that your own driver is not counted twice on the
clock ports.
