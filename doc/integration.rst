Lichen integration notes
========================

Lichen is one hard block of the I/O die, one for each compute die. You place
it as a macro of 194.832 x 140.40 um, long side west to east, with its lanes on
the south edge next to the lane PHYs, its command and readout streams on the
north edge, and the mesh bus passing through from west to east. The ports,
frames, records and commands are specified in *Lichen interface*, and the
floorplan in *Lichen plan*, section Floorplan.

Release 2.1 is release 2.0's function and boundary with its power and area
recovered: 73.0 mW at TT at the 1.0625 GHz grade and 74.1 mW at the 1.125 GHz
grade, against release 2.0's 105.0 and 107.6 mW, on sign-off's workload. It is
signed off at both grades from one build, and its boundary is release 1.2's, so
it drops into the same slot of the I/O die as releases 1.2 and 2.0. The README
lists each release with its commit and run.

Speed grades
------------

The two grades differ in the core clock alone. The lane, fabric and scan
clocks, the port budgets and every other limit are the same.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - grade
     - ``core_clk``
     - period
     - timing views
   * - 1.0625 GHz
     - 1.0625 GHz
     - 941 ps
     - ``lichen_func_1062_ss.sdc``, ``lichen_func_1062_ff.sdc``
   * - 1.125 GHz
     - 1.125 GHz
     - 888 ps
     - ``lichen_func_1125_ss.sdc``, ``lichen_func_1125_ff.sdc``

You can run the block at either grade with the same GDS, abstract, netlist,
parasitics and timing models. Take the func SDC of your grade. The shift SDC
and the timing models serve both, because the core period appears in no arc
of the models. At the 1.0625 GHz grade the core clock keeps 53 ps of the
1.125 GHz grade's period as setup margin.

What release 2.1 keeps and changes
----------------------------------

Release 2.1 keeps release 2.0's function at every port, its speed grades,
port budgets, scan ports and chain lengths, its macro placement and power
grid, and release 1.2's die outline, pins and M9 supply straps. A comparison
of release 2.1's final DEF with a build of release 1.2's files found the
boundary equal (``make compare-boundary``, runs/release-2.1.rst).

Inside the outline it changes:

- Each macro clock pin is driven by a clock gate (``ICGx8DC_ASAP7_75t_L``)
  beside the macro, enabled by the macro's own enable: the chip enable of
  the record banks and of the link and time memories, and the write and read
  enables of the lane register files for their write and read clocks. A
  gated-off macro sees no edge where it would have done nothing at that
  edge, so the function is the same. The gates' scan enable is ``scan_en``.
- The scan chains are stitched again once the clock trees are built, by
  leaf group, so the flops of each chain and their order differ from release
  2.0's. Each chain keeps its ports, its clock and its length (see Scan).
- Hold is repaired at its cause: one delay cell at each macro input and at
  each register input that an input port launches. The final database has
  1,247 hold buffers and delay cells, against release 2.0's 4,332, and
  7,934.84 um2 of standard cells against 8,176.77 um2.
- Cells whose paths keep setup slack at SS are taken from SLVT back to LVT,
  so SLVT is 4.2% of cells, against 13.2%.

For you this means:

- Power and supply current. Sign-off puts the block at 73.0 mW at TT at
  1.0625 GHz and 74.1 mW at 1.125 GHz (release 2.0: 105.0 and 107.6 mW). Of
  this, 42 mW is the specification's fixed macro power, which does not
  change. The macros' power from their Liberty views, which their clock
  edges dominate, falls from 38.4 to 7.9 mW, because they are clocked only in
  the cycles that use them. The static IR drop is 2.11% and
  2.20% (see Supply).
- Clock insertion is lower (see Clocks): ``core_clk`` 292.6 ps latest at SS
  with the macro clock pins, against 322.4 ps. Balance your side of the
  clocks to release 2.1's Liberty views, not release 2.0's.
- The lane trees clock the register files' write ports up to 45 ps before
  their registers at SS, because each write port's gate hangs one level up the
  lane tree. Lane skew is up to 44.5 ps, within the 80 ps limit (release 2.0:
  17.5 ps). Sign-off's timing includes it.
- Setup at the 1.0625 GHz grade keeps +34.6 ps at SS, against +54.4 ps,
  because the threshold voltage recovery spends slack that the 1.125 GHz
  closure does not need. At the 1.125 GHz grade setup is +16.3 ps, and hold
  +3.2 ps at FF at both grades.
- Take every view of release 2.1. Release 2.0's netlists, parasitics,
  timing models and scan chain contents do not apply to it.

What release 2.0 keeps and changes
----------------------------------

These are release 1.2's, and a comparison of release 2.0's final DEF with a
build of release 1.2's files found them equal (``make compare-boundary``,
runs/release-2.0.rst):

- the die outline, 194.832 x 140.40 um,
- every pin: its name, direction, layer, shape and place, so the pin order
  along each edge too,
- the M9 supply straps that the bumps feed, and the bump positions that the
  IR-drop figures use.

The macro placement and the power grid are also release 1.2's. The rest
inside the outline is new: the synthesis of the folded RTL, the cell
placement, the clock trees, the routes and the repair. Take every view of
release 2.0. None of release 1.2's netlists, parasitics or
timing models applies to it. The lane status behaviour is release 1.1's
(see Release 1.1), now in the RTL instead of in an ECO.

Release 1.1
-----------

After a lane reset, ``LANE_STATUS`` returns 0 in the lane's CRC error, overflow
and lock-loss counts until the core reads the lane's next header (*Lichen
interface*, section Lane counters). In release 1.0 it returned the counts from
before the reset until then.

The change was made on release 1.0's routed database, as an ECO that releases
1.1 and 1.2 carried. From release 2.0 on it is part of the RTL, and the layout
is built afresh (*Lichen build and checks*, section Releases). Each status
register keeps its value under an AND term of the core reset on its data gate.
The ECO gives each lane an inverter of its synchronized lane reset and three
AND gates of that and the core reset, each driving the term of 16 of the
lane's 48 registers. The new cells stand in fill next to their loads, and no
other cell moved.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - cell
     - type
     - connections
   * - ``laneN_release_inverter``
     - ``INVx2_ASAP7_75t_R``
     - ``lane_clear[N]`` in, ``laneN_released`` out
   * - ``laneN_status_reset_gate0`` to ``gate2``
     - ``AND2x2_ASAP7_75t_R``
     - ``laneN_released`` and the core reset in, ``laneN_status_reset_nG``
       out to 16 status registers

Sign-off's frozen check of run release-1.1 compared the final database with
release 1.0's and kept ports, pins, pin order, outline, placement and clock
tree. Its figures, and the timing of the two releases:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0
     - release 1.1
   * - cells added, removed, resized, moved
     -
     - 16, 0, 0, 0
   * - nets with changed wires
     -
     - 199
   * - setup at SS, TT, FF
     - +0.8, +98.4, +145.2 ps
     - +0.7, +98.2, +145.2 ps
   * - hold at SS, TT, FF
     - +2.4, +4.7, +0.5 ps
     - +2.4, +4.7, +0.6 ps
   * - ``core_clk`` skew and insertion at SS
     - 71.1 ps, 322.5 ps
     - 71.2 ps, 322.5 ps

The 199 nets are the 37 changed and new ones and neighbours that the detailed
router rewired while it cleared its own violations.

Nothing else changes for you. The ports, the abstract's pins and obstructions,
the outline, the scan chains and the clock trees are those of release 1.0, and
sign-off's frozen check holds them so. Take the views of release 1.1 all the
same, since the netlists, parasitics and timing models come from the new
database.

Pin map
-------

Coordinates are in um from the block's south-west corner, which is the origin
of the abstract. The core is inset 2.16 um on every side. The floorplan script
spreads each group evenly over a fixed span and snaps every pin to its track,
so the spans are fixed and the spacing alternates between two track multiples.
Within a group the pins follow the order of the table with bit 0 first, from
west to east on the north and south edges and from south to north on the west
and east edges. The positions were read from the floorplan database of run
hold-budget.

.. list-table::
   :header-rows: 1
   :widths: 42 8 8 22 20

   * - ports
     - edge
     - layer
     - position (um)
     - spacing (um)
   * - ``rx0_clk``, ``rx0_rst_n``, ``rx0_valid``, ``rx0_data[31:0]``
     - south
     - M5
     - x 11.964 to 23.628
     - 0.336 or 0.384
   * - the same ports of lane 1
     - south
     - M5
     - x 43.212 to 54.876
     - 0.336 or 0.384
   * - the same ports of lane 2
     - south
     - M5
     - x 139.932 to 151.596
     - 0.336 or 0.384
   * - the same ports of lane 3
     - south
     - M5
     - x 171.180 to 182.844
     - 0.336 or 0.384
   * - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``test_mode``,
       ``core_rst_n``, ``command_valid``, ``command_ready``,
       ``command_data[31:0]``
     - north
     - M5
     - x 64.860 to 96.156
     - 0.432 or 0.480
   * - ``core_clk``
     - north
     - M5
     - x 97.404
     - 1.1 or more to its neighbours
   * - ``readout_valid``, ``readout_ready``, ``readout_last``,
       ``readout_data[127:0]``
     - north
     - M5
     - x 98.508 to 129.996
     - 0.240 or 0.288
   * - ``fabric_clk``, ``fabric_rst_n``
     - west
     - M4
     - y 20.556 and 21.276
     -
   * - ``mesh_in`` even bits
     - west
     - M4
     - y 22.332 to 116.988
     - 0.288 or 0.336
   * - ``mesh_in`` odd bits
     - west
     - M6
     - y 22.480 to 117.136
     - 0.320 or 0.384
   * - ``mesh_out`` even and odd bits
     - east
     - M4, M6
     - as ``mesh_in``
     - as ``mesh_in``
   * - ``VDD``, ``VSS``
     - top
     - M9
     - straps over the whole block (see Supply)
     -

Pins on the north and south edges are 0.024 x 0.240 um, and pins on the west
and east edges 0.240 x 0.032 um. Bit k of ``mesh_in`` and bit k of
``mesh_out`` are at one height, so the bus can pass straight across. There are
140 pins on the south edge, 201 on the north edge, 578 on the west edge and
576 on the east edge.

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
     - 1.0625 or 1.125 GHz
     - I/O die PLL
     - 292.6 ps latest, 268.8 ps mean (release 2.1)
   * - ``rx0_clk`` to ``rx3_clk``
     - 781.25 MHz
     - recovered clock of the lane's PHY
     - 149.8 to 160.4 ps latest (release 2.1), 170 ps budget
   * - ``fabric_clk``
     - 1.25 GHz
     - mesh clock
     - 192.8 ps latest, 178.6 ps mean (release 2.1)

The six clocks are asynchronous to each other, and Lichen needs no phase
relation between them. A lane clock may stop while its lane retrains, and its
lane reset may be applied and released while it is stopped. It must stop and
restart without short pulses. The lanes must carry one frame rate. A lane
whose clock runs faster than the others leaves idle cycles with ``rxN_valid``
low, because the buffers absorb 48 words of skew but no lasting difference in
rate. In scan shift every clock port runs at 100 MHz.

The Liberty views give the insertion of each clock as clock tree arcs. The port
budgets of the core and fabric ports count from the mean arrival of the clock
at Lichen's port registers, so you balance your side of those clocks to that
insertion.

Resets
------

Each domain has its own active-low reset port. A reset is asserted
asynchronously and released two rising edges of the domain's clock after the
port rises, through a reset synchronizer in the domain. No clock needs to run
while a reset is low, but a domain leaves reset only on edges of its own clock.
You may assert and release the resets in any order, together or one at a time.
The table gives what a reset of one domain alone does, as *Lichen interface*,
section Resets, specifies it.

.. list-table::
   :header-rows: 1
   :widths: 14 32 27 27

   * - reset
     - effect
     - ports during the reset
     - first cycle after release
   * - ``core_rst_n``
     - Empties the store and clears the deskew, the allocator, the readout,
       the command decoder, the configuration (capture on, every source
       enabled) and the counters. Each lane's reset is the AND of its own
       port and ``core_rst_n``, so the four lanes restart with the core and
       hunt for markers again. The feedthrough is not affected.
     - ``command_ready`` and ``readout_valid`` are 0 from the assertion on,
       without a clock edge. ``readout_last`` is 0 from the second
       ``core_clk`` edge, and ``readout_data`` is not reset. Command words,
       ``readout_ready`` and every lane's words are ignored.
     - ``command_ready`` may be 1, and a waiting header is accepted.
       ``readout_valid`` is 0. Each lane leaves reset two edges of its own
       clock after ``core_rst_n`` rises and examines its first word as a
       possible marker.
   * - ``rxN_rst_n``
     - Clears lane N's receiver, its counters and both sides of its elastic
       buffer, also with ``rxN_clk`` stopped. The core sees lane N down from
       the second or third ``core_clk`` edge after the fall. The deskew then
       discards the other lanes' frames, and counts them, until lane N is
       locked and aligned again. Stored records, the other lanes and both
       streams carry on.
     - Words on lane N are ignored.
     - The first word on lane N is examined as a possible marker.
   * - ``fabric_rst_n``
     - Clears the feedthrough stage and nothing else.
     - ``mesh_out`` is 0 from the first ``fabric_clk`` edge in reset.
     - ``mesh_in`` is taken and appears on ``mesh_out`` after the next edge.

Hold ``rxN_rst_n`` low for at least four ``core_clk`` cycles (3.8 ns), so that
the core side of the lane's buffer has cleared before the lane side leaves
reset. For ``core_rst_n`` and ``fabric_rst_n`` any pulse that meets the minimum
pulse width of the synchronizer flops in the Liberty view resets the domain.
When a lane reset is released with its clock stopped, the lane's pointers and
lock level are already clear, and the rest of the lane clears at the first
edge after the clock returns. With ``test_mode`` at 1 the synchronizers are
bypassed and the reset ports act directly, which is meant for scan only.

The testbench tests each reset alone in mid-traffic. Run ``reset_core``
asserts the core reset in mid-packet and between the two beats of a readout
record. It checks that ``command_ready`` and ``readout_valid`` fall at the
assertion, that a header waiting at the release is accepted within three
``core_clk`` cycles of it, and that the configuration and counters are back at
their reset values. Run ``reset_lane`` resets lane 1 in mid-frame and lane 3
just before a marker. It checks the discards on the other lanes and that lane
3 locks on that marker, the first word after its release. Run ``reset_fabric`` asserts
the fabric reset between edges and just after an edge, and the bench checks
``mesh_out`` at every ``fabric_clk`` edge, in reset and from the first edge
after it. Run ``retrain`` resets lane 2 with its clock stopped and asserts the
core reset while lane 1's clock is stopped. Parts ``lane_resets`` and
``take_reset`` of the review run pulse ``rx2_rst_n`` for 4 to 7 core cycles at
16 phases of ``core_clk``, and reset the core 3 to 10 cycles after a
``READOUT``. At start-up the lane and fabric resets are released three core
cycles before the core reset. Apart from start-up the bench asserts one reset
at a time.

Port timing
-----------

Every port is timed as driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF,
clocks included. Drive the inputs at least that strongly, and keep the load on
each output to a short wire and one gate. Every port except the clocks and
resets, ``scan_en`` and ``test_mode`` has a register at the boundary. Two
inputs reach their registers through logic. ``readout_ready`` drives the
enable of the readout's output register, so that a beat can move in every
cycle, and ``rxN_valid`` passes an AND with the lane reset before its
register.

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

In shift the bypass makes the reset ports data, so each is timed at 40% of the
period against every clock that it reaches.

Supply
------

Lichen has one supply, ``VDD`` and ``VSS``, at 0.70 V typical (0.63 V at SS
and 0.77 V at FF). Its supply pins are the M9 straps, 2.0 um wide, which run
north to south over the whole block. A strap of each rail repeats every 10 um,
``VSS`` at x = 7.5 um past each multiple of 10 and ``VDD`` 5 um on, so the two
rails are 5 um apart. The abstract obstructs M1 to M8 over the whole block, so
nothing of yours crosses it below M9.

You feed the straps from bumps on the chip's 40 um grid, directly through the
pad layer. Each 16 um pad lands on two straps of its own rail. Lichen's IR
check feeds each bump at five points, 3.2 um apart, on each of those two
straps, at these bump centers.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - y (um)
     - ``VDD`` bumps, x (um)
     - ``VSS`` bumps, x (um)
   * - 12
     - 20, 100, 180
     - 60, 140
   * - 52
     - 60, 140
     - 20, 100, 180
   * - 92
     - 20, 100, 180
     - 60, 140
   * - 132
     - 60, 140
     - 20, 100, 180

The IR figure below holds for these feed points, so the chip must provide a
bump of the listed rail at each of them. In run release-2.1 sign-off put
release 2.1's power at 74.1 mW at TT at the 1.125 GHz grade (73.0 mW at
1.0625 GHz), about 106 mA a rail and 11 mA a bump on average. Of this,
50.2 mW are the macros, each at its Liberty power plus the specification's
6 mW for each of the four 256x128 record banks and 3 mW for each of the six
other macros. The rest is the cell power of the workload run. The IR check
uses the same load. Release 2.0 drew 107.6 and 105.0 mW.

The static drop limit is 3% on each rail, 21 mV at the typical corner, from
the bump to the cell. It is Lichen's whole share, because its straps are fed
from the bumps. If you add a grid level between the bumps and the straps, its
drop comes out of the same 3%. Run release-2.1 measured 2.20% on ``VDD``
and 1.93% on ``VSS`` at the 1.125 GHz grade, both at a root buffer of the
core clock tree in the center column, which leaves about 5.6 mV on ``VDD``
and 7.5 mV on ``VSS`` for any drop on your side.

The 576 feedthrough registers switch together on one ``fabric_clk`` edge, and
their current step returns through the bumps over the west and east strips.
The static check does not see it. See *Simultaneous Switching Noise and Ground
Bounce*, section "Where the voltage comes from", for the mechanism.

Scan
----

Lichen has 16 scan chains, each in one clock domain. Release 2.0's chains are
stitched by location; from release 2.1 on, the flow stitches them by leaf
group once the clock trees are built (see *Lichen plan*, section Scan), so the
flops of a chain differ between the two. The lengths below hold for both.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - ports
     - clock
     - flops
     - contents
   * - ``scan_in[0]`` to ``scan_in[3]``, ``scan_out[0]`` to ``scan_out[3]``
     - ``rx0_clk`` to ``rx3_clk``
     - 253 each
     - lane N's receiver and buffer write side on chain N
   * - ``scan_in[5:4]``, ``scan_out[5:4]``
     - ``fabric_clk``
     - 288 each
     - the 576 feedthrough registers
   * - ``scan_in[15:6]``, ``scan_out[15:6]``
     - ``core_clk``
     - 673 on chains 10 and 15, 672 on the other eight
     - core logic

From release 2.2 on, the spare flops (see Spare cells) are on the chains of
their clocks, which then hold 259, 259, 259 and 263 flops on the lane chains,
288 on each fabric chain, and 681 or 682 on the core chains, 8,430 in all (run
attempt-1 of release 2.2), so a full load takes 682 shift cycles, 6.82 us at
100 MHz. A full load of release 2.1 takes 673 shift cycles, 6.73 us. For shift, hold
``scan_en`` and ``test_mode`` at 1 and run every clock port at 100 MHz.
``test_mode`` bypasses the reset synchronizers, so hold the reset ports high
while you shift. In functional mode hold ``scan_en`` and ``test_mode`` at 0.
The 256 asynchronously reset synchronizer and pointer flops are on no chain.
``make scan-shift`` flushed a pattern through all 16 chains of the final
netlist of run release-2.1 (8,310 flops).

Spare cells
-----------

The layout carries a pool of spare cells for changes that must leave the
base layers as they are. The pool is described in *Lichen plan*, section Spare
cells. Its groups of 19 cells are spread over the standard-cell area so that
every ``core_clk`` register has a group and a spare ``core_clk`` flop within
30 um, and every lane register a spare flop of its own lane clock. The fabric
stage has none. The spare list of a release (instance, kind, master, location
in um from the die's origin, clock and group) is written by ``make
spare-census`` from its final database, and the release record keeps a copy.

A metal-only change uses the pool as follows:

- Take gates and flops from the groups nearest the logic that changes. Every
  input of a spare is tied by its own group's ``spare_gNN_tielow`` or
  ``spare_gNN_tiehigh``, on the net ``spare_gNN_low`` or ``spare_gNN_high``,
  and every gate output is open.
- Clear dont_touch on each spare gate and tie net that the change rewires,
  since the database refuses to connect a pin of a dont_touch cell or net.
- Rewire a taken flop's D only. Its clock is already a leaf of its domain's
  tree, and its scan input, scan enable and output stay in their chain, so
  scan needs no change. The flop's output is QN, as on every scan flop of the
  kit.
- Rename a taken flop to its new RTL register's name, since equivalence
  matches registers by name.
- The kit has no 2:1 mux. An ``AO22x1`` with one of the group's inverters
  makes one, and the group's ``HB1xp67`` can mend a hold miss on a new path.

Known limitations
-----------------

These items are open. Each comes with its reason, and the run records in
``runs/`` hold the figures.

* At the 1.125 GHz grade setup passes by 16.3 ps at SS, and hold by 3.2 ps at
  FF at both grades (runs/release-2.1.rst). Hold the port budgets as stated.
  Hold inside the block has little room for a chip timer's other corners,
  derates or extraction: time it flat with the SPEF views, as well as through
  the models.
* ``core_clk`` skew is 63.1 ps at SS with the macro clock pins, against the
  80 ps limit. Part of it is the useful skew of the gates that the tree stage
  clocks early (runs/release-2.1.rst).
* The lane trees of lanes 0 to 2 clock their register files' write ports 24
  to 45 ps before their registers at SS, so lane skew is up to 44.5 ps
  against 80 ps (runs/release-2.1.rst).
* The kit's SRAM views are typical only, so every figure near the macros,
  including the clock tree arcs of ``core_clk`` and the lane clocks, is an
  estimate. Lichen derates the macros by 10%.
* Read the early and late timing models of a corner as a pair (see Timing
  models). The late model alone reads an output's earliest change later than
  flat timing, by up to 69.8 ps on ``command_ready`` at SS.
* ``readout_ready`` and ``rxN_valid`` reach their registers through logic,
  unlike the other inputs (see Port timing).
* An ECO on the routed database places its new cells with every other cell
  locked and reroutes only the changed nets, as release 1.1 was made. It
  also routes afresh any net whose wire ends inside a pin on an edge of the
  router's first-iteration windows, because such a wire, loaded again, stopped
  the router with DRT-1231 on a scan input far from the edits
  (runs/drt-1231.rst). The ECO stage's hold buffers are an
  option, off by default. Their last trial on release 1.0's routes needed a
  second round for neighbour nets that the router rewired, and was judged by
  sign-off's timing checks only (runs/eco-buffers.rst).
* While the allocator stores a record every 2 core cycles, faster than the
  link sustains, a readout take can wait for its prefetch or a patch entry
  with no proven bound. The allocator model shows only that the readout can
  always return to idle. A take waits at most two cycles for a fresh copy of
  its source's context.
* A lane that stops publishing frames while it stays locked makes every lane
  lose frames, as counted discards and as overflows, for as long as *Lichen
  interface*, section Deskew, states. Reset such a lane with ``rxN_rst_n``.
* A frame whose release has started waits for every lane's publish steps. A
  lane that loses lock in a release and whose ``rxN_clk`` then stops holds the
  release, and the other lanes overflow meanwhile. Hold ``rxN_rst_n`` low
  whenever ``rxN_clk`` may stop.
* The kit gives no metastability constants, so no MTBF is computed. The
  simulation has no delays, so no synchronizer ever samples a changing input.
  The lane reset's hazard in the core is covered by sign-off's crossing check
  of the synchronizer structure only.
* The static IR check does not cover the current step of the 576 feedthrough
  registers switching on one edge (see Supply).
* The bench does not cover jitter, spread-spectrum clocks, a lane clock offset
  that changes during a run, or lanes that carry different frame rates.
* One mutant survives in sign-off's draw of run bench-full-rate. It holds
  bit 20 of the link memory model's read data at 1 in write cycles, when the allocator does not use it, but no proof of that
  finished. ``make take-probe`` shows that three of the review run's take
  races are reached only once or twice.

Hand-off views
--------------

``make views`` writes the views into ``build/lichen/views/`` from the final
database, and ``make signoff`` ends with it. Each timing view is written in an
OpenROAD session that holds only its own corner, because with both corners
loaded the fast view took the slow delays. The late and early models of a
corner come from one such session. SS is 0.63 V and 100 C, FF 0.77 V and 0 C.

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
     - late timing model: setup and hold of every input against its clock,
       clock-to-output of every output from its latest path, minimum and
       maximum clock tree arcs of each clock, ``VDD`` and ``VSS`` as supply
       pins, the outline as area
     - ``write_timing_model`` with the corner's extracted parasitics, from that
       corner's ``func`` SDC of the 1.125 GHz grade below without
       ``set_driving_cell``, ``set_load``,
       port delays and uncertainty. The setup and hold values of the inputs
       are then replaced with derated flat timing, and the supply pins and the
       area are set, since the tool writes ``VDD`` and ``VSS`` as signal inputs
       and the cell area as the area
     - OpenSTA: reads the model and finds every arc. ``make compare-model``
       times every port through the pair of models against flat timing
   * - ``lichen_ss_early.lib``, ``lichen_ff_early.lib``
     - early timing model: the late model with the clock-to-output arc of
       every output taken from its earliest path
     - in the late model's session, each output's earliest rise and fall are
       timed in flat timing without derates at every load of the late model's
       tables, and written into a copy of the late model
     - OpenSTA: reads the model and finds the late model's arcs, no more and
       no fewer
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
   * - ``lichen_func_1062_ss.sdc``, ``lichen_func_1062_ff.sdc``,
       ``lichen_func_1125_ss.sdc``, ``lichen_func_1125_ff.sdc``,
       ``lichen_shift_ss.sdc``, ``lichen_shift_ff.sdc``
     - the constraints of each mode as sign-off reads them at each corner. The
       ``func`` files of the 1.0625 GHz grade (1062) and the 1.125 GHz grade
       (1125) differ only in the core period, 941 ps and 888 ps. The ``shift``
       mode has no core period, so one file a corner serves both grades
     - ``write_sdc`` after reading ``constraints/MODE.sdc`` on the final
       database with the corner's parasitics, with ``CORE_PERIOD`` set to the
       grade's period
     - OpenSTA: reads it on the netlist without a warning, six clocks at their
       periods, ``core_clk`` at the grade's

``make check-views`` reads every view back with those tools and fails when a
view is missing or empty, when a tool cannot read it, or when a port is missing
or differs in name, direction or bus width between the abstract, the four
models, the two netlists and the six SDC files, or when an early model's arcs
differ from those of its late model. It then takes the pin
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

Timing models
-------------

Each corner has a late model (``lichen_ss.lib``, ``lichen_ff.lib``) and an
early model (``lichen_ss_early.lib``, ``lichen_ff_early.lib``). Both hold the
cell ``lichen`` with the same pins and arcs, and they differ only in the
values of the clock-to-output arcs. The late model gives the latest change of
each output, for setup at your receivers, and the early model its earliest
change, for hold there. The setup and hold checks of the inputs and the clock
tree arcs are the same in both.

Read the pair as the maximum and minimum libraries of the corner. In OpenSTA,
after ``define_corners ss ff``::

    read_liberty -corner ss -max lichen_ss.lib
    read_liberty -corner ss -min lichen_ss_early.lib
    read_liberty -corner ff -max lichen_ff.lib
    read_liberty -corner ff -min lichen_ff_early.lib

With a single corner, leave out ``-corner``. OpenSTA then takes the early
model's arcs for min paths and the late model's for max paths. This was
checked with OpenSTA 3.1.0 by reading release 2.1's four models as above,
with ``lichen`` alone in a wrapper, a 5 fF load and no derate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``command_ready`` (ps)
     - latest change
     - earliest change
   * - SS, pair
     - 539.9
     - 460.9
   * - FF, pair
     - 300.9
     - 257.0
   * - SS, late model alone
     - 539.9
     - 534.6

``make compare-model`` reads each corner's pair in this way without
``-corner``. If your timer takes a single library for a corner, use the late
model, and note that hold at your receivers then reads better than it is, by
up to 69.8 ps at SS on ``command_ready`` and 28.5 ps on the scan outputs in
release 2.1.

Time the models with propagated clocks. Their arcs hold the insertion inside
Lichen, and with ideal clocks OpenSTA takes the clock tree arcs out of every
arc. Apply your own 5% cell derate to the models, as to the rest of the chip.
The clock-to-output and clock tree arcs are written without a derate and take
yours, while the setup and hold values of the inputs already carry Lichen's.

The models are written as follows, which keeps them close to flat timing:

* ``write_timing_model`` leaves ``set_timing_derate`` out. The script that
  writes the models therefore times every input check again in the same
  session, from the port with no delay. It first checks that its figures
  without the derates equal the tool's (all 3,016 values of each corner agree
  within 0.05 ps), then writes the derated figures in their place. On release
  2.1's database this adds up to 24.7 ps at SS and 13.5 ps at FF.
* ``write_timing_model`` gives each output one clock-to-output arc, from its
  latest path, and the late model keeps it. For the early model the script
  times each output's earliest rise and fall in the same session, without
  derates as the tool does, at each load of the tool's tables (1.44 to
  92.16 fF). It writes them, with the port's slew, into a copy of the late
  model.
* ``command_ready`` is also raised through the core reset synchronizer when
  the reset is released, on a path that is longer than the one from its own
  register. The late model keeps that path. The early model takes the
  register's path, which the script times with the synchronizer's paths to
  the port set false. It prints both rises at 1.44 fF, which were 456.2 ps
  from the register and 496.5 ps from the synchronizer at SS on release 2.1.
  Flat timing in ``make compare-model`` keeps the synchronizer's path, so a
  layout in which that path came first would fail there.
* ``readout_valid`` is driven low through the same synchronizer, but its
  register is cleared in the cycle that the reset is released, so the release
  never reaches the port (proven by ``make reset-gate``). Because
  ``write_timing_model`` ignores false paths, the synchronizer's arc at the
  gate is disabled while the tool writes the late model. Sign-off still times
  the longer path.
* A disabled arc also drops its slew, while a false path keeps it. Flat timing
  therefore gives the gate's output the slower slew of the reset arc, and in
  release 2.0 ``readout_valid`` read 4.5 ps later there than with the arc
  disabled (78.2 against 56.9 ps of slew at the gate's output, at SS). This
  is why the readout's latest change needed a 6 ps margin. The script now
  times ``readout_valid``'s latest path with the false path, as flat timing
  does, and writes it into the late model in place of the tool's arc. On
  release 2.1 this moved the arc by 0.9 ps at SS and 0.3 ps at FF.
* Both ports are their register ANDed with the synchronized core reset, so
  that each falls as soon as the reset is asserted, with no clock edge. An
  asynchronous clear on the registers would do the same with one arc, but no
  ASAP7 scan flop has one, and the two registers would leave the scan chains.
  The gates therefore stay.
* The tool writes the reset ports' recovery against each clock without the
  derate, because flat timing has no check there to take it from. Flat timing
  bounds these ports by their 600 ps delay to the synchronizers instead.
  ``command_data[16]`` to ``command_data[19]`` are not read and have no arcs.

Add the margins below to the models' figures so that no check reads better
than flat timing. Add a setup or hold margin to the check at the input, and a
clock-to-output margin to the latest output change for setup at your receiver,
or take it from the earliest change for hold there. No margin may exceed
3 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 20 12 12 34

   * - ports
     - quantity
     - margin at SS (ps)
     - margin at FF (ps)
     - cause
   * - command, readout, mesh, lanes, scan
     - setup, hold
     - 1
     - 1
     - none known. The models hold flat timing's own derated checks, and
       the margin covers rounding
   * - command, readout, mesh, scan
     - clock-to-output max, clock-to-output min
     - 1
     - 1
     - the models interpolate linearly between the loads of their tables,
       2.88 and 5.76 fF around a 5 fF load, where the delay rises less than
       linearly, so both arcs read up to 0.5 ps early

``make compare-model`` times every port with a boundary register through the
pair of models and in flat timing, at SS and FF, and fails when a figure
exceeds its margin, when a figure has no counterpart, or when a margin above
exceeds 3 ps. Flat timing there is the netlist and SPEF views with the
1.125 GHz grade's ``func`` SDC without its boundary drivers, port delays and
uncertainty, and without the synchronizer's arc to ``readout_valid``. On the
final database of run release-2.1 the models read as follows (model minus
flat timing, in ps, over every compared port). A new layout needs the
comparison again.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - quantity
     - SS
     - FF
   * - setup and hold, 754 inputs
     - 0.0
     - 0.0
   * - clock-to-output max, 723 outputs
     - -0.5 to -0.2
     - -0.5 to -0.2
   * - clock-to-output min, 723 outputs
     - -0.5 to -0.2
     - -0.5 to -0.2

The check then takes the SS early model with ``command_ready``'s arc replaced
by the late model's, which is what a single model gives, and must fail on
``command_ready``'s earliest change. On release 2.1 that figure read 69.8 ps
better than flat timing, while ``command_ready``'s latest change stayed at
-0.3 ps, which shows again that min paths take the early model and max paths
the late one. Before release 2.2 each corner had the late model alone, and the
margins for the earliest changes reached 165 ps at SS for ``command_ready``
and 37 ps for the scan outputs.

The kit's SRAM views are typical only (0.70 V, 25 C), so every figure near
the macros, including the clock tree arcs of ``core_clk`` and the lane clocks,
whose trees reach macro clock pins, is an estimate. Lichen's timing derates
those macros by 10%. The models are written from constraints without
``set_driving_cell``, so that your own driver is not counted twice on the
clock ports. The clock tree arcs are not held to a margin. Against flat
timing's earliest and latest arrival at the register and macro clock pins,
the minimum arcs read up to 27.5 ps late and the maximum arcs up to 6.6 ps
early at SS (``rx0_clk``).
