Lichen plan
===========

Lichen is the post-silicon trace buffer of the I/O die. It takes trace records
from four recovered-clock lanes, keeps up to 512 of them in 16 KB of SRAM as one
chain per source, and returns a requested chain on a 128-bit readout stream. A
576-bit mesh bus passes through it on a third clock. The block is one level,
``lichen``, placed and routed flat in ASAP7, with about 48,000 instances and 10
SRAM macros. What is seen at the ports is specified in *Lichen interface*, and
this plan does not repeat it.

Units and data flow
-------------------

Records move from the south edge to the north edge. Each lane receiver checks
its frames and writes them into its elastic buffer. The deskew reads the four
buffers in step and joins one quarter from each into a 256-bit record. The
allocator decides where the record goes, evicting or dropping when the store is
full, and the record store writes it into a segment. The readout engine takes
the segments of a requested source from the allocator, reads their records from
the record store and sends them, with gap, end and response records, on the
readout stream.

.. list-table::
   :header-rows: 1
   :widths: 18 8 12 62

   * - unit
     - count
     - clock
     - contents
   * - ``lane_rx``
     - 4
     - ``rxN_clk``
     - input registers, marker lock, CRC-32 per frame, packing of two words
       per entry, publishing of good frames and of bad frames' headers
   * - ``elastic_buffer``
     - 4
     - ``rxN_clk``, ``core_clk``
     - 64x64 regfile, Gray write and read pointers, two synchronizer pairs
   * - ``deskew``
     - 1
     - ``core_clk``
     - header compare, frame discard, record assembly, lane status
   * - ``allocator``
     - 1
     - ``core_clk``
     - source contexts, class age lists, free map, eviction and drop, link
       and time memories
   * - ``record_store``
     - 1
     - ``core_clk``
     - four 256x128 banks and the arbitration of their ports
   * - ``readout``
     - 1
     - ``core_clk``
     - chain walk, gap and end records, responses, the readout stream
   * - ``command``
     - 1
     - ``core_clk``
     - packet decoder, configuration, counters and status queries
   * - ``feedthrough``
     - 1
     - ``fabric_clk``
     - one register stage on the 576-bit mesh bus

SRAMs, their clock gates and synchronizers sit behind wrapper modules
(``lane_regfile``, ``bank_ram``, ``link_ram``, ``time_ram``, ``clock_gate``,
``sync_2ff`` and ``reset_sync``). Each macro clock pin has a ``clock_gate`` of
its own, which instantiates the kit's ICG cell. The registers' clock gates are
not written in the RTL. Synthesis puts one on every group of 16 or more
registers that share an enable, so a register's enable condition is its gate. The number of source contexts is the parameter ``SOURCES``,
32 as planned and 24 to 40 as accepted. It is set after the first synthesis to
bring the cell count nearest 48,000.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Every interface between units is on one clock. The buffers' pointers, the lane
lock and the resets cross between clocks, as listed under Crossings. A lane
receiver writes each entry into its buffer as it is packed, but the
core sees an entry only when the receiver publishes it. Publishing starts once
the frame's CRC is good and advances the write pointer one entry per lane
cycle, so the Gray pointer changes one bit at a time. The deskew gets an entry
one cycle after it asks for it and frees entries one per cycle. Records pass to
the allocator on a valid and ready handshake. The allocator's writes to the
record store are always accepted, and a readout read waits when it meets a
write on the same bank.

The readout and the allocator share the store through a take and release
handshake. At a ``READOUT`` the readout tells the allocator which source it
walks, and the allocator takes a snapshot of that source's segment count. For
each segment the readout asks for a take. The allocator decides the take from
a copy of the source's context read in the cycle before (see Two-cycle take).
In one update it detaches the source's oldest segment from the chain and its
age list and hands it over with its fill, its eviction count (read and
cleared), its drop-before mark and its first timestamp. From then on the segment belongs to
the readout, which reads its records and releases it to the free map once they
are sent. When the count runs out or the chain is empty, the take returns the
end of the walk with the source's eviction and drop counts, both read and
cleared in that update.

.. list-table::
   :header-rows: 1
   :widths: 20 24 18 38

   * - interface
     - between
     - handshake
     - carries
   * - buffer write
     - ``lane_rx`` to ``elastic_buffer``
     - strobe, publish step
     - 64-bit entry and its address, one publish step a lane cycle at most
   * - buffer read
     - ``deskew`` to ``elastic_buffer``
     - enable, read step
     - 64-bit entry one core cycle after the enable, one entry freed a cycle
       at most
   * - pointers and lane state
     - ``elastic_buffer`` and top to ``deskew``
     - levels
     - published write pointer and read pointer (7-bit binary), lane up
       (synchronized lock and buffer out of reset)
   * - records
     - ``deskew`` to ``allocator``
     - valid and ready
     - 256-bit record, lane 3 to lane 0 quarters high to low
   * - store write
     - ``allocator`` to ``record_store``
     - strobe, always accepted
     - segment, slot and record
   * - walk
     - ``readout`` and ``allocator``
     - start pulse, take, taken
     - source, taken segment with fill, eviction count, drop-before mark and
       timestamp, or the end with the eviction and drop counts
   * - release
     - ``readout`` to ``allocator``
     - valid and ready
     - segment returned to the free map
   * - store read
     - ``readout`` to ``record_store``
     - request and grant
     - segment and slot, 256-bit record after a fixed latency
   * - query
     - ``command`` and ``allocator``
     - valid and done
     - source enable, chain class, segment count, eviction and drop counts
   * - configuration
     - ``command`` to ``allocator`` and ``deskew``
     - levels, clear pulse
     - capture enable, source mask, counter clear
   * - requests and responses
     - ``command`` and ``readout``
     - valid and ready
     - readout request with its source, 256-bit response record
   * - lane status
     - ``deskew`` and ``allocator`` to ``command``
     - levels
     - lock, CRC, overflow, lock-loss and discard counts, bad source count

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 14 12 54

   * - clock port
     - frequency
     - period
     - source and contents
   * - ``core_clk``
     - 1.0625 GHz, or 1.125 GHz in the 1.125 GHz grade
     - 0.941 ns, or 0.888 ns
     - I/O die PLL. Buffer read sides, deskew, allocator, record store,
       readout and command.
   * - ``rx0_clk`` to ``rx3_clk``
     - 781.25 MHz
     - 1.280 ns
     - recovered by the lane's PHY, stops while the lane retrains. Lane
       receiver and buffer write side.
   * - ``fabric_clk``
     - 1.25 GHz
     - 0.800 ns
     - mesh clock. Feedthrough stage only.

The six clocks are asynchronous to each other. Each domain has its own
active-low reset port, asserted asynchronously and released through a
``reset_sync`` in its domain, two rising edges after the port rises. Registers
use synchronous resets because no ASAP7 scan flop has an asynchronous one. The
only asynchronously reset flops are the reset synchronizers, the buffers' Gray
pointers with their synchronizer pairs, the lane lock levels, and the lock and
lane reset synchronizers.

The lane side of a lane (its receiver and the write side of its buffer) is held
in reset while either ``rxN_rst_n`` or ``core_rst_n`` is low. Its Gray pointer
and synchronizer pair clear at once, even with ``rxN_clk`` stopped. The rest of
the lane clears at the first lane edge, because its synchronizer holds the
reset for two more edges after the clock returns.

The core side of the buffer is reset asynchronously by ``core_rst_n`` alone,
together with every other core register. A lane reset reaches it
synchronously, so that the deskew never samples a pointer in the middle of a
clear. A ``reset_sync`` on ``core_clk`` stretches the AND of the two resets, so
that a short pulse is still seen, and a ``sync_2ff`` after it gives the level
``lane_released``. While that level is low, the read pointer, its Gray copy and
the synchronized write pointer are held at zero by a synchronous clear, and
read steps are ignored. The level falls on the second or third ``core_clk``
edge after ``rxN_rst_n`` falls, so the deskew sees the lane down one cycle
before the pointers change. It rises four or five edges after ``rxN_rst_n``
rises, and the deskew sees the lane up once the lane's lock, synchronized into
the core, is also high.

The lane side must not sample the read pointer before the core side has
cleared it. The clear is done at most four core edges (3.8 ns) after
``rxN_rst_n`` falls, and the lane side takes its first sample three lane edges
after ``rxN_rst_n`` rises. With the four-cycle minimum pulse of *Lichen
interface*, section Resets, that sample comes at least 3.8 + 2 x 1.2 = 6.2 ns
after the fall, even with the throughput run's faster lanes. This leaves
1.8 ns beside the 0.6 ns bound of the Gray bus.

*Lichen interface*, section Resets, gives what each reset clears. The table
below adds the state of every port. "After release" is the first cycle of the
domain's clock after its synchronizer releases.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - port
     - ``core_rst_n`` alone
     - ``rxN_rst_n`` alone
     - ``fabric_rst_n`` alone
   * - ``command_ready``
     - 0 from the assertion. After release it may be 1, and a header is
       accepted.
     - unaffected
     - unaffected
   * - ``readout_valid``
     - 0 from the assertion and after release
     - unaffected
     - unaffected
   * - ``readout_last``, ``readout_data``
     - ``readout_last`` is 0 from the second ``core_clk`` edge in reset.
       It and ``readout_data`` mean nothing while ``readout_valid`` is 0,
       and ``readout_data`` is not reset.
     - unaffected
     - unaffected
   * - ``command_valid``, ``command_data``, ``readout_ready``
     - ignored
     - taken as usual
     - taken as usual
   * - ``rxN_valid``, ``rxN_data``
     - ignored on every lane. Each lane takes its first word after its own
       release as a possible marker.
     - ignored on lane N, also with ``rxN_clk`` stopped. The first word
       after release is examined as a possible marker.
     - taken as usual
   * - ``mesh_in``, ``mesh_out``
     - unaffected
     - unaffected
     - ``mesh_out`` is 0 from the first ``fabric_clk`` edge. After release
       ``mesh_in`` is taken and appears after the next edge.
   * - ``scan_out``
     - unaffected
     - unaffected
     - unaffected

The records already stored survive a lane or fabric reset. A lane reset makes
the deskew discard the other lanes' frames until lane N is locked and aligned
again. A core reset empties the store.

The modes are ``func`` and ``shift``. In ``func``, ``scan_en`` and
``test_mode`` are 0. In ``shift`` both are 1, every clock port runs at 10 ns
and ``test_mode`` bypasses the reset synchronizers, so the reset ports act on
the registers directly.

Sizes and margins
-----------------

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The macro sizes come from the kit's LEF.

.. list-table::
   :header-rows: 1
   :widths: 30 10 24 18

   * - macro
     - count
     - size (um)
     - area (um2)
   * - ``fakeram_256x128`` (record banks)
     - 4
     - 16.72 x 84.00
     - 5,617.9
   * - ``fakeram7_256x32`` (link memory)
     - 1
     - 8.36 x 42.00
     - 351.1
   * - ``fakeram7_256x34`` (time memory)
     - 1
     - 8.93 x 42.00
     - 375.1
   * - ``fakeregfile_64x64`` (lane buffers)
     - 4
     - 8.36 x 28.00
     - 936.3
   * - total
     - 10
     -
     - 7,280.4

The outline was sized in run bank-row-memories (commit 75878a7, whose RTL and
synthesis script are those of commit 655c55d) from its synthesis at
``SOURCES`` 36, 6,351 um2 of cells, and is fixed from RTL freeze on. The core
takes 52% starting utilization at 1.4:1, long side west to east. Its sides are
then rounded to the grids that the rows and the macros need. A row is 0.27 um
tall and a site 0.054 um wide. The macros have their pins on M4, whose tracks
are horizontal and 0.048 um apart, and the vertical M5 tracks are 0.048 um
apart too. The height is therefore a whole number of 2.16 um steps (8 rows and
45 M4 tracks), so that a macro flush with the north edge has its pins on
tracks. The width is a whole number of 0.432 um steps (8 sites and 9 M5
tracks)::

    area    (7,280 + 6,351) / 0.52   = 26,213 um2
    height  sqrt(26,213 / 1.4)       = 136.8 um, nearest step 63 x 2.16 = 136.08 um (504 rows)
    width   1.4 x 136.08             = 190.512 um = 441 x 0.432 um (3,528 sites)
    die     core + 2.16 um a side    = 194.832 x 140.40 um = 27,354 um2
    free    25,925 - 7,280           = 18,645 um2 for cells

Any cell area from about 5,990 to 6,410 um2 rounds to the same 63 steps. The
die adds one 2.16 um step on each side, which keeps the core on the row and
track grids of the die. The specification's limits hold the die to 27,360 um2
from RTL freeze on, and the floorplan check fails a larger one. Run
hold-budget's floorplan read 6,352 um2 of cells, 52.6% of the core with the
macros, in 504 rows of 3,528 sites.

The banks are 84 um tall, so 52.08 um of core lies below them.

Throughput
~~~~~~~~~~

A lane carries a record's quarter in two 32-bit words::

    link        2 lane cycles x 1.280 ns = 2.56 ns = 2.56 x 1.0625 = 2.72 core cycles a record
    framing     34 words carry 32, so 2.72 x 34/32 = 2.89 core cycles a record
    deskew      at most 1 record a core cycle
    allocator   1 record every 2 core cycles, 2.72 / 2.0 = 1.36 times the link
    readout     2 beats a record, at most 1 record every 2 core cycles

The goal of one record every 2.72 core cycles is the link without its framing
words. The throughput run reaches it by running the lanes 34/32 faster, at
830.08 MHz (1.2047 ns).

Buffer depth
~~~~~~~~~~~~

A buffer entry holds two lane words, and a frame takes 17 entries (a header
and 16 payload entries). The deskew compares the four headers as soon as they
are published, and then reads each entry as soon as its publish step has
crossed. The earliest lane then holds::

    skew             48 words = 24 entries
    earliest lane    17 (frame q) + 24 (skew) + 4 (publish, synchronizer, compare) = 45 of 64
    left             64 - 45 = 19 entries = 38 lane cycles = 48.6 ns = 52 core cycles

Publishing a frame takes 17 lane cycles. If the deskew waited for the last
publish step, the earliest lane would hold another 8.5 entries, about 53. A
lane stores a frame only when 17 entries are free at its marker, so a buffer
that is not read holds at most 3 x 17 = 51 entries, and at 48 words of skew
the earliest lane would skip a frame at every marker. This is why the deskew
must start on the headers.

The same marker rule means that the 19 spare entries are not all available for
read stalls. When the deskew starts frame q, the earliest lane's next marker is
about 8 entries (16 lane cycles, 22 core cycles) away, and by then the lane
must hold no more than 47. The deskew has to free 4 entries (7 core cycles at
the allocator's pace) and the read pointer has to cross back (about 4 core
cycles). This leaves about 10 core cycles for a stall at 48 words of skew and
about 44 at 24 words. The allocator must therefore not hold a waiting record
for more than 4 core cycles beyond its two-cycle pace. While a locked lane
publishes nothing, only the discard at three whole frames (51 entries,
*Lichen interface*, section Deskew) frees the other buffers. Where frames come
back to back some of their markers still find fewer than 17 entries free, so
the other lanes lose frames both as discards and as overflows.

A CRC error on the latest lane must not cost more room. If the other lanes
kept their copy of the bad frame q until the bad lane's next header, a frame
later, the earliest lane would hold frames q, q+1 and q+2 (51 entries) at the
marker of q+3, which needs 17 free. The deskew would have to free 4 entries
within 102 - 69 - S lane cycles of that header (S the skew in words), about 12
lane cycles with the synchronizer and compare, so from about 22 words of skew
the earliest lane would also lose frame q+3. The bad lane therefore publishes
a mark, the bad frame's header entry alone, written in the cycle after the CRC
word and published when a good header would have been. The deskew discards
frame q then, at the point where it would have released it, and one entry a
cycle, so the earliest lane never holds more than the 45 entries above. A
frame that a locked lane skips for want of room would cost the same, so the
lane publishes a mark for it too, after the skipped frame's CRC word, in an
entry that must be free. A buffer that is full at that word has had nothing
read for about a frame, and its lane leaves the mark out.

The deskew tells a mark by the two lowest bits of its CRC error field against
the core's copy of that count. A header carries the count, a bad frame's mark
the count plus one (modulo 2^16) and a skipped frame's mark the count less
one. Every counted CRC error publishes a mark, in order, so a header always
carries the copy's count, and a saturated count changes nothing: the copy stays
at ``16'hFFFF`` when a bad frame's mark carries zero.

Lane clocks up to 300 ppm fast or slow are up to 600 ppm apart. If each lane
sent a word on every cycle, the skew would grow by 48 words in
48 / 600e-6 = 80,000 words (2,353 frames, 102 us). The buffers absorb skew,
not a difference in rate, so the link sends one frame rate on every lane and a
lane with a faster clock leaves idle cycles (``rxN_valid`` low). Against the
core, ppm does not matter, because the deskew empties a frame in at most 33
core cycles (31 ns) while a lane needs 43.5 ns to fill it.

Buffer read to bank write
~~~~~~~~~~~~~~~~~~~~~~~~~

Without contention a record reaches the banks at most 8 core cycles after the
deskew reads its quarters. The table is the budget that the RTL must
meet. The measured figure comes from the core path unit test.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - cycle
     - unit
     - stage
   * - 1
     - ``elastic_buffer``
     - regfile read, 218 ps clock to output (240 ps with the 10% derate for
       a typical-only view), wire from the lane tile to the read register
   * - 2
     - ``deskew``
     - read data register to the output register, four quarters joined as
       one record
   * - 3
     - ``allocator``
     - input register, source range, mask and capture checks
   * - 4
     - ``allocator``
     - context read, class pick and pointer update in one cycle, store
       write registered
   * - 5
     - ``record_store``
     - write registered beside the bank pair, ahead of any read
   * - 6
     - ``bank_ram``
     - bank write at the clock edge (50 ps setup)
   * - 7 and 8
     -
     - spare, for a wire register on the 256-bit path if placement needs one

Link memory port
~~~~~~~~~~~~~~~~

Each source context caches its tail's link word and each class caches its
head's, so ingest touches the link memory little. A take unlinks its segment
from the middle of an age list by read-modify-write of both neighbours. Ingest
goes first, and the readout's accesses use the cycles that remain::

    slots at full link       2.89 a record (one access a core cycle)
    allocation               1 write a segment = 0.5 a record
    eviction                 1 read a segment  = 0.5 a record
    take                     up to 5 a segment = 2.5 a record read out
    readout at half rate     1.0 + 0.5 x 2.5 = 2.25 of 2.89 slots
    largest readout share    (2.89 - 1.0) / 2.5 = 0.76 of the ingest rate

The readout therefore gets at least half of the ingest record rate at full
link, as *Lichen interface* states. The time memory sees one write a segment
from ingest and one read a segment from a take, well within its port.

Eviction and append in one update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new segment joins the age list of its chain's class, while the record's own
class chooses the victim. The victim's list and the new segment's list are
therefore the same whenever the chain's class is the lowest non-empty class
below the record's, and the victim is the record's own chain head when that
chain holds the oldest segment of the list. The allocator's single update then
applies both changes as follows (``s`` is the record's source and ``v`` the
victim's).

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - state
     - same list, ``v`` is not ``s``
     - ``v`` is ``s``, two or more segments
     - ``v`` is ``s``, its only segment
   * - chain of ``s``
     - tail is the segment, count plus one
     - head advances, tail is the segment, count kept
     - head and tail stay, count stays one, class kept
   * - chain of ``v``
     - head advances, count minus one
     - the chain of ``s``
     - the chain of ``s``
   * - eviction count
     - of ``v``
     - of ``s``
     - of ``s``
   * - age list
     - head advances and its cached word is refilled, tail is the segment
     - as for another source
     - holds the segment alone, with its cached head word set from the
       record and no refill
   * - old tail's link word
     - written in the next cycle
     - written in the next cycle
     - not written, because the chain has no older segment

When the list's new head is the old tail that the append changes, the refill
read and the old tail's write meet in the same cycle, and the refill takes the
written word. The chain's class is looked up when the record is taken, a cycle
before its update, because no update can change it in between. Both candidate
age lists are then read from registers, and the chain flag from the context
read only chooses between them, one multiplexer level. Class 3 is never below a
record's class, so its head word is never read, and a take of its head issues
no refill.

Two-cycle take
~~~~~~~~~~~~~~

The take was first planned as one cycle: read the walk source's context
through the 36-way context multiplexer, compare it with the class lists and
every source's tail, decide and update. In run gate-copies this was the worst
setup path of the level, -104 ps at SS from ``read_select`` and
``context_count`` through the multiplexer, the tail compares and the take
decision into the contexts (2,632 failing endpoints). The take is therefore
split in two cycles:

#. The read. Every cycle the context that ``read_select`` names is
   registered into the walk copy (head, chain and one-segment flags, fill,
   class, the tail's age-list neighbours, eviction and drop counts).
#. The take. The take or the end of the walk is decided from the copy. The
   class lists, the tail compares, the patch entries, the prefetched words,
   the walk count and the free map are read live, and every read-modify-write
   of a count uses the source's own register.

The copy is fresh when its cycle was a walk turn and no update wrote the walk
source's context in that cycle, because it then still equals the context. Each
of these makes it stale:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event in the copy cycle
     - context fields it writes
   * - record of the walk source (stored, filled, dropped)
     - tail, count, class, open, fill, drop mark, drop count, tail neighbours
   * - eviction of the walk source's head
     - head, count, open, eviction count
   * - another chain appended behind the walk source's tail
     - the tail's next-in-age
   * - take or end of the walk
     - head, count, open, counts, the tail's neighbours
   * - ``CLEAR``
     - eviction and drop counts
   * - start or status query on the shared read
     - none, but the copy is of another source

A take or an end acts only on a fresh copy, and only in a cycle without an
ingest update, so the two updates never share a cycle. A refused take waits
one cycle. If a take was refused for a stale copy, the record in the ingest
stage waits for the next cycle and the take goes first. The copy used then was
made in a cycle without an ingest update, so it is fresh unless that cycle was
a status query or a ``CLEAR``. A take therefore loses at most two cycles to
stale copies, also when its source streams at the full link rate. The
prefetch of the walk head acts only on a fresh copy and holds while the copy
is stale.

A take from a fresh copy fires as soon as the readout asks for it, because
the copy is made in every cycle of the walk. After a take, the copy of the
next cycle is stale, so the prefetch of the next head starts a cycle later
than with the one-cycle take. The ingest loses one cycle for each take that
goes first, at most one in the five or more cycles between takes, so it still
stores 2 records in 5 cycles at worst, 2.5 cycles a record against the 2.72
of the link. A held record waits one cycle, inside the deskew's limit of 4
cycles beyond the allocator's pace (see Buffer depth), and buffer read to bank
write is unchanged. The ingest update (context read, class pick, pointer
update) stays one cycle.

Floorplan
---------

The banks stand in two pairs flush with the north edge, so a center column
stays free from south to north for the link and time memories and the core
logic. Each pair holds one half of both slots (banks 0 and 2 in the west, 1 and
3 in the east), so its channel carries 128 bits of write data and 128 bits of
read data, and lanes 0 and 1 feed the west half as lanes 2 and 3 feed the east.
Records rise from the lane tiles through the deskew and the allocator to the
banks and leave on the readout stream at the north edge. The mesh bus crosses
the die from west to east in the band between the lane tiles and the banks.

.. figure:: floorplan.svg
   :width: 100%

   Floorplan of run hold-budget, drawn from its floorplan database by
   ``doc/floorplan_figure.py``. Macros are grey with their signal pins on the
   dark edge, and each pin group is drawn outside its die edge in the color of
   its layer. The unit names and arrows show the data flow. They mark where
   placement is meant to put the logic, which no fence holds.

The figure is generated, so it is not edited by hand. After a floorplan change
you redraw it from the new database with ``openroad -python -exit
doc/floorplan_figure.py build/lichen/floorplan.odb RUN doc/floorplan.svg``,
where RUN is the run that the file names.

Coordinates in this table are in um from the core's south-west corner, which
is 2.16 um in from the die's. The pin coordinates are given in *Lichen
integration notes*, section Pin map.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - object
     - place
   * - banks 0 and 2
     - y 52.08 to 136.08. Bank 0 (MY) at x 14.04, channel x 30.76 to 45.772,
       bank 2 (R0) at x 45.772, ending at x 62.492. Both face the channel.
   * - banks 1 and 3
     - y 52.08 to 136.08. Bank 1 (MY) at x 127.98, channel x 144.70 to
       159.712, bank 3 (R0) at x 159.712, ending at x 176.432.
   * - center column
     - x 62.492 to 127.98, 65.5 um wide. From south to north: the lane side
       of the core (pointers and synchronizers of lanes 1 and 2), the deskew,
       the allocator between the link and time memories, and the readout and
       command logic below the north pins.
   * - link memory
     - x 62.492, y 52.08, MY, against bank 2 at the foot of the bank row, pins
       facing into the column
   * - time memory
     - x 119.05, y 52.08, R0, against bank 1 at the foot of the bank row, pins
       facing into the column
   * - lane tiles 0 to 3
     - y 0 to 52.08, below the banks, each holding its receiver, its buffer
       and both synchronizer pairs
   * - lane regfiles
     - at the south edge, at x 14.04 (MY), 54.132 (R0), 127.98 (MY) and
       168.112 (R0), pins facing the tile's logic. The regfiles of tiles 1
       and 2 stand at the column's edges.
   * - feedthrough registers
     - in the strips x 0 to 14.04 and 176.432 to 190.512 beside the banks,
       and in the band south of the banks. The bus runs on M4 and M6, on M6
       alone over the banks.
   * - pins
     - lanes on M5 at the south edge, in the middle of each tile. Command,
       readout, core and scan on M5 along the north edge over the column.
       Mesh on M4 and M6 at core y 20 to 115, ``mesh_in``, ``fabric_clk``
       and ``fabric_rst_n`` west, ``mesh_out`` east.

The link and time memories first stood at the south edge beside the inner
regfiles. Together they closed M1 to M4 between the lane tiles and the column,
so every wire from the west half into the column crossed on M6, and a global
route of run sources-36 left 585 overflowing edges there
(runs/congestion-sources-36.rst). In the bank row they block nothing that the
banks do not block already, and the M6 straps stand at twice the M5 pitch, so
the route has no overflow.

Channels between macros are 14 um or more, or none, so every row keeps its
taps. Macro halos and soft blockages over the channel mouths keep other logic
out of the bank row. The 1,495 pins fit easily: 140 on the south edge, 201 on
the north edge and 578 and 576 on the west and east edges, where the mesh pins
share 95 um on two layers at about 0.33 um apart.

Clock trees and gating
----------------------

The requirement allows 350 ps of insertion and 80 ps of skew on every clock.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 52

   * - clock
     - insertion at SS
     - skew
     - tree
   * - ``core_clk``
     - about 300 ps
     - about 60 ps
     - root at the north pin, trunk down the center column, branches to the
       bank channels and into each lane tile for the regfile read clock and
       the core-side pointers
   * - ``rxN_clk``
     - 170 ps or less
     - under 80 ps
     - inside its tile, from the pin at the tile's middle
   * - ``fabric_clk``
     - under 350 ps
     - under 80 ps
     - from the west pin along the strips and the south band, no gates

The lane inputs are timed at the pin (0.100 to 0.512 ns), so the lane tree's
insertion adds to the hold requirement of the input registers. At SS, with 5%
OCV on the clock, 7 ps of hold and 8 ps of uncertainty, as in *Timing, Hazards
& Metastability*, section "Setup, hold, and what a timing budget actually
contains"::

    data arrival      100 ps input delay + 32 ps driver   = 132 ps
    160 ps tree       132 - (1.05 x 160 + 7 + 8)          = -51 ps of hold slack
    100 ps tree       132 - (1.05 x 100 + 7 + 8)          = +12 ps of hold slack

A lane tree cannot reach 100 ps. Each tile holds 283 registers and the
regfile's write clock over about 48 x 60 um, so the builder's clusters of at
most 20 sinks within 25 um give about 15 leaf buffers under two levels of
BUFx12f, and the pin sits at the tile's south edge. Three buffer levels with
their wire take 35 to 45 ps each at SS, and the route from the pin adds the
rest: the trees of run gate-copies measured 147 to 164 ps at SS and 87 to
106 ps at FF, so the budget is 170 ps at SS. The hold shortfall at the lane inputs is repaired instead: every
input port gets a buffer in the global route stage, and hold repair adds delay
behind it at both corners. Setup at the lane inputs has over 700 ps to spare,
so the added delay costs nothing. The lane input registers capture every cycle
and are never gated, so no ICG stage adds to their insertion.

In every domain, only a group of 16 or more registers with one enable is
gated, by an ICG cell (``ICGx1_ASAP7_75t_R``) with SE from ``scan_en``,
placed at a tap of the trunk. Smaller groups use a D-input enable. The first
synthesis at ``SOURCES`` 32 gave 37 gates.

An ICG's enable must settle before the gate's own clock edge, which comes a
gated branch's insertion ahead of the registers' edge. The first tree build
left the enable of the take's hand-over registers 291 ps short and those of
the prefetched link words and the deskew's read cursor 134 and 26 ps short,
since all three come from the allocator's or the deskew's decision late in the
cycle. Synthesis gives these three groups D-input enables, which leaves 35
gates at ``SOURCES`` 36.

The tree builder gives a gate's registers one subtree, which it does not
balance. The ingest record's gate clocked 295 registers spread over 126 um,
from 263 to 360 ps at SS with clock pin slews up to 196 ps, and the builder then
padded the ungated registers with six delay buffers up to that branch. Before
the tree is built, each gate whose registers spread over more than 30 um is
therefore copied, so that each copy clocks one group of at least 12 registers
within 30 um (56 copies of 14 gates on the placement of run full-pass).
An ICG at a tap takes the place of a tree buffer, and no register sits behind
two gates, so the core stays within about 300 ps. The first tree build
measures it, because the gated stage is the largest unknown in the budget.
Trunks use double spacing, and clock wire is estimated on M5. They keep single
width, because a double-width wire at a via breaks the kit's rectangle-only
rule on M4 and M5. Each
macro clock pin has a clock gate of its own, enabled by the macro's own enable
(``ce_in``, or the register file's ``wen_in`` and ``ren_in``), because the
macros' clock pin energy does not depend on the enable and the workload
enables them in 9 to 26% of cycles. These gates are taken off the macro tree,
placed beside their pins and hung on the register tree, each on the net that
feeds the nearest leaf buffer. They are ICGx8DC cells, which drive a macro
clock pin about as fast as a tree buffer. SLVT stays at or under 25% of cells.

Sign-off also holds each clock's port registers close to their mean arrival.
For the fabric tree this means balancing all 576 registers across the die
width, not only inside the 80 ps limit.

Scan
----

There are 16 chains, each in one clock domain and of about equal length
within it. The scan flops are swapped in and stitched by location after global
placement, so that the tree is built on real chains, and stitched again by
leaf group once the tree is built. Where a chain steps between flops whose
clock paths part near the root, the 5% derate on each branch outweighs the
scan path, and each such step needs hold buffers; a step inside one leaf group
needs none. The tree stage therefore sorts each domain's leaf groups from west
to east by their centers, cuts them into strips of about equal flop count at
group boundaries, one for each chain, and matches the strips to the chains'
``scan_in`` pins in the same order. Each chain walks its groups from north to
south, and the flops of each group in 4 um bands, in alternate directions. The
length of each chain is given in *Lichen integration notes*, section Scan.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - clock
     - flops
   * - ``scan_in[N]``, ``scan_out[N]``
     - ``rxN_clk``
     - lane N, one chain
   * - ``scan_in[5:4]``, ``scan_out[5:4]``
     - ``fabric_clk``
     - the 576 feedthrough registers, two chains
   * - ``scan_in[15:6]``, ``scan_out[15:6]``
     - ``core_clk``
     - core logic, ten chains
   * - none
     -
     - 256 asynchronously reset flops: 20 in reset synchronizers, 8 in lane
       release synchronizers, 8 in lock synchronizers, 4 lane lock levels, 56
       in Gray pointers, 48 in binary pointers and 112 in pointer synchronizer
       pairs. The lock level
       takes the lane reset asynchronously so that a lane reset with its
       clock stopped shows the lane down (finding 1 of the model checks).

The synchronizers are not on any chain, so no chain ends on a synchronizer's
first stage. Shift runs at 100 MHz on every clock port, with ports timed at 40%
of the period.

Spare cells
-----------

Once the base layers are made, a fix can change only metal, so the layout
carries a pool of spare cells that such a change can wire into the logic. The
pool is sized for a small control change, such as a 4-bit counter with its
compare beside the allocator's link memory arbitration or in the readout
engine. It is placed in groups, each a small cluster of the cells below with
its own tie cells.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - cell
     - per group
     - use and connection
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - spare flops on ``core_clk``. D tied low, clock on the ungated root of
       the domain's tree, in the scan chains of that domain
   * - ``SDFHx1_ASAP7_75t_L``
     - 2 per lane served
     - spare flops on ``rxN_clk``, in groups inside that lane's register area
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 3
     - inputs of NAND2 low, of NOR2 high
   * - ``INVx1``
     - 2
     - input high
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - inputs high and low
   * - ``AO22x1``
     - 1
     - inputs low. With one of the inverters it makes a 2:1 mux, which the
       kit's library lacks
   * - ``XOR2x1``, ``XNOR2x1``
     - 2, 1
     - inputs low and high
   * - ``BUFx2``, ``HB1xp67``
     - 1 each
     - inputs low. The delay cell mends a hold miss on a new path
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the group's own ties, which hold every spare input of the group

The gates are RVT, as most of the logic is, and the flops are the LVT scan
flop that every other register uses. A metal-only change cannot swap a
threshold voltage, so the ECO stage leaves the spares' flavors alone.

Each group's inputs are tied to its own tie cells, so a reused gate's free
inputs can be tied to either level with metal inside the group. NAND-like
inputs sit low and NOR-like inputs high, which gives both tie cells loads.
Gate outputs are left open. The spare ties are the RVT tie cells, which the
placement stage's tie fanout repair does not split, since it works on the LVT
ties that synthesis uses.

A metal-only change cannot add a leaf to a clock tree, so every spare flop is
clocked from its domain's ungated root before the tree is built and becomes
an ordinary leaf. Its D is tied low and its scan enable joins ``scan_en``. The
flops are stitched into their domain's chains with the others, so a flop that
a later change takes stays scanned, and its new D replaces only the tie. The
fabric stage is a plain pipeline of 576 feedthrough registers with nothing to
count or decide, so it gets no spare flops and no groups of its own.

The groups are placed after global placement, where the registers' places are
known. Global placement leaves some registers over macros (83 in release 2.2),
so each of those is taken at the nearest point in a row, where legalization
will put it. A lattice is laid over the core with rows 20 um apart and points 40 um
apart along a row, every other row shifted by 20 um, so every point of the core
is within 20 um (Manhattan) of a lattice point. A point is kept where it falls
in a row and a ``core_clk`` or lane register is within 20 um. Points that fall
on macros are lost, so the ``core_clk`` registers left without a group within
20 um are then covered greedily: of the placeable points on a 2 um grid, the
one that reaches the most of them takes a group, until none is left. Each
lane then gets spare flops in the fewest groups inside its register area that
reach all its registers within 20 um, and a group is added where none does.
Lane flops outside the lane's area would stretch a lane tree that already
reaches 160 ps. Between global placement and the final database of release
2.1, legalization and repair moved registers by up to 10.3 um, which the 10 um
between the 20 um used here and the 30 um that a change can afford covers.
Release 2.2's global placement took 46 groups and 902 cells, about 1.7% of
the standard cells of a final database. After the placement stage's
legalization and repair, no ``core_clk`` register was more than 20.2 um from
a group center or 19.8 um from a spare ``core_clk`` flop.

Gates, ties and tie nets are marked dont_touch once their supplies are
connected, so that no repair resizes, buffers or removes them. The flops are
not, because a dont_touch flop stops the tree builder (ODB-0370), and nothing
in the flow removes a flop. Spare names give the group number: gates are
``spare_gNN_KIND_I``, ties ``spare_gNN_tielow`` and ``spare_gNN_tiehigh``,
and flops ``spare_gNN_flop_CLOCK_I``. The tie nets are ``spare_gNN_low`` and
``spare_gNN_high``, since Verilator refuses a netlist in which a net has the
name of an instance. Global placement writes the list of the
spares that it created.

``make spare-census`` reads a database and fails when a created spare is
missing or has changed master, when a group lacks a kind, when a spare is not
tied, clocked and scanned as above, or when a ``core_clk`` or lane register
is over 30 um from the nearest group center or spare flop of its clock. It
also fails when no register of the link memory arbitration, and none of the
readout engine, has a 4-bit counter's spares within 30 um (4 flops, 4 XOR or
XNOR, 8 NAND, NOR, AOI21 or OAI21, and 3 inverters). It writes the spare list
(instance, kind, location and clock) that a metal-only change starts from.
CI runs it on the globally placed database.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps that join M6 to an
M8 and M9 mesh, and more M5 and M7 straps over each lane register file. The M9
straps run north to south and are the block's supply pins. M7 also carries
signals.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 14 40

   * - straps
     - direction
     - width (um)
     - pitch of a net (um)
     - use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - row rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - joins the rails, and crosses the macros to reach their M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - joins M5 to M7, at twice the M5 pitch because M6 is the only
       horizontal signal layer over the macros
   * - M7
     - vertical
     - 0.544
     - 10.0
     - joins M6 to the mesh
   * - M8
     - horizontal
     - 2.0
     - 10.0
     - mesh
   * - M9
     - vertical
     - 2.0
     - 10.0
     - mesh and supply pins, ``VSS`` at 7.5 um past each multiple of 10 and
       ``VDD`` 5 um on
   * - M5 over a lane register file
     - vertical
     - 0.216
     - 2.16
     - joined to the register file's M4 pins and to M6
   * - M7 over a lane register file
     - vertical
     - 0.544
     - 4.18
     - two of each net over each register file

The chip feeds the M9 straps at bump sites on a 40 um grid, ten sites a rail,
and each 16 um pad lands on two straps of its rail. The sites are listed in
*Lichen integration notes*, section Supply. Because the current density is
high, the IR check spreads each bump's feed over the strap length under its
pad, five points on each of its two straps, rather than one point.

Strap pitch and width
~~~~~~~~~~~~~~~~~~~~~

The static drop is judged at the typical corner (0.70 V), so the 3% limit is
21 mV on ``VDD`` and 21 mV on ``VSS``, from the bump to the cell. Lichen's
straps are fed directly from the bumps, so the 3% is the whole drop. If the
chip adds a grid level between the bumps and these straps, the two levels must
share it. Sign-off's IR check adds the specification's macro power to each
macro's own Liberty power on the workload::

    specification   4 x 6 mW + 6 x 3 mW                = 42 mW, 60 mA a rail
    macros          4 x 9.0 + 4 x 8.1 + 2 x 6.0 mW     = 80.4 mW
    whole block     104.9 mW in run two-cycle-take     = 150 mA a rail
    mean density    150 mA / 25,925 um2                = 5.8 uA/um2
    register file   8.1 mW / 0.70 V over 8.36 x 28 um  = 11.6 mA, 49 uA/um2, 8.5 times the mean

The platform's RC table gives M6 and M7 about 0.4 ohm a square (11.9 and
12.5 ohm/um at 0.032 um) and has no figure for M8 and M9, for which the flow
takes the same 0.4 ohm a square. A strap of width w that collects a band of
width b at density J and is fed at both ends, L apart, drops
J b Rs L² / (8 w) at its middle. The mesh is taken as a sheet of
0.4 x 10 / w ohm a square each way, and each bump as the center of a disc of
its share of the block (2,735 um2, radius 29.5 um) fed over a radius of 8 um.
At the mean density this gives::

    M6 to M7     band 10.8 um, 0.288 um wide, M7 every 20 um    4.1 mV
                                              M7 every 10 um    1.0 mV
    M7 to M8     band 10 um, 0.544 um wide, M8 every 10 um      0.5 mV
    mesh         M8 and M9 1.6 um wide, 2.5 ohm a square        5.3 mV
                 M8 and M9 2.0 um wide, 2.0 ohm a square        4.2 mV

At the mean density these levels add up to about 10 mV with M7 every 20 um
and 1.6 um mesh straps, and to about 6 mV with the present grid, so the mean
alone would not need the change. The lane register files decide the grid, because every local level scales with their density, 8.5
times the mean. A register file is 8.36 um wide, so a core M7 pitch of 10 um
crosses it with one strap of each net at most, often near one side. Over lane
0's register file (x 16.2 to 24.56) the ``VDD`` strap stands at x 22.5, and
the M6 straps carry their share of its current up to 6.3 um sideways::

    each M6 strap        11.6 mA / (28 / 10.8) = 4.5 mA over 8.36 um  = 0.53 mA/um
    one M7 strap         0.53 mA/um x 1.32 ohm/um x 6.3² / 2         = 14 mV
    two more M7 straps   4.18 um apart, runs of about 2 um from an end
                         or of 4.18 um fed at both ends               = about 1.5 mV

Hence the two M7 straps of each net over every register file, and its own M5
straps every 2.16 um in place of the one core M5 strap that crossed it. The
same estimate with M7 every 20 um puts the M6 run alone near 35 mV at a
register file's density.

These are estimates on uniform currents. The grid was decided by sign-off's IR
check, which reports the worst drop on each rail.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - grid
     - database
     - ``VDD``
     - ``VSS``
   * - M7 every 20 um, M8 and M9 1.6 um, one core M5 strap of each net over a
       register file, one feed point on each strap under a pad
     - run full-pass
     - 7.76%
     - 9.65%
   * - as above, with the register files' own M5 straps and five feed points
       on each strap under a pad
     - run full-pass
     - 7.09%
     - 7.59%
   * - as above
     - run gate-copies
     - 5.35%
     - 5.56%
   * - M7 every 10 um, M8 and M9 2.0 um, two M7 straps of each net over each
       register file
     - run full-pass (estimate before the change)
     - 2.64%
     - 2.77%
   * - as above
     - run hold-margin
     - 2.63% (lane 2 register file)
     - 2.74% (lane 0 register file)
   * - as above
     - run two-cycle-take
     - 2.64% (lane 1 register file)
     - 2.78% (lane 0 register file)

A study of the drop by layer on the database of run full-pass found that,
with the register files' own M5 straps, most of the drop was in the sideways
run of M6 to the M7 straps, then 20 um apart, and in the mesh at the south
edge. The M7 pitch was then halved and the mesh straps widened, which the
estimate in the fourth row checked on that database, and run hold-margin was
the first built with them. The records hold no other pitch or width. The
worst figure, 2.78% in run two-cycle-take, is 19.5 mV, 1.5 mV inside the
limit.

Crossings
---------

Every crossing has a synchronizer and a bound, and each exception names its
paths by register and carries its reason. The Gray registers, the regfile and
both synchronizer pairs of a buffer sit in one lane tile, so no Gray bus leaves
its tile. The lane status travels in the header entry, so no counter crosses a
domain.

.. list-table::
   :header-rows: 1
   :widths: 26 28 22 24

   * - crossing
     - scheme
     - bound
     - reference
   * - write pointers, ``rxN_clk`` to ``core_clk`` (4 buses)
     - 7-bit Gray, stepped one entry a cycle, ``sync_2ff`` per bit
     - 0.6 ns launch to first stage, 120 ps spread, both corners
     - CDC, "Why a bus needs a different mechanism entirely"
   * - read pointers, ``core_clk`` to ``rxN_clk`` (4 buses)
     - as above
     - as above
     - as above
   * - buffer entries
     - inside the regfile, read only once the synchronized write pointer
       covers them
     - none, the entry is written at least one lane cycle before its publish
       step
     - CDC, same section (data held still while the pointer crosses)
   * - lane lock into the core
     - level, ``sync_2ff``
     - 0.6 ns
     - CDC, "What the second flop does" and "What the second flop does not
       do"
   * - ``rxN_rst_n`` and ``core_rst_n`` into each lane's two sides
     - AND of the two raw resets, ``reset_sync`` on each side
     - 0.6 ns
     - Timing, "Hazards and glitches: correct logic with a wrong output"
   * - lane reset into the core side of its buffer
     - level from the core side's ``reset_sync``, ``sync_2ff``, synchronous
       clear
     - release timed as a ``core_clk`` path
     - CDC, "What the second flop does"
   * - ``core_rst_n``, ``fabric_rst_n``
     - ``reset_sync`` in the domain
     - 0.6 ns
     - Timing, "Metastability and the synchroniser"
   * - ``scan_en``, ``test_mode``
     - static, held by case analysis
     - none
     -

CDC stands for the reference document *Why is one flip-flop not enough to
bring a signal into another clock domain?* and Timing for *Timing, Hazards &
Metastability*. A Gray bus is safe only if a sample can mix no more than two
successive values. Its launch bound and spread together, 0.6 + 0.12 = 0.72 ns,
stay inside 0.888 ns, the shortest period that steps a pointer (the core
clock at the 1.125 GHz grade). The bounds are
``set_max_delay 0.6 -ignore_clock_latency`` with ``set_false_path -hold`` on
the named paths. An AND of two active-low resets can glitch only toward
release while the other reset is low, and the asynchronous clear overrides
that at once, so the gate needs no register in front of the synchronizers.
The kit gives no metastability constants, so the MTBF cannot be computed. Each
synchronizer pair gets most of a destination period to resolve (about 820 ps in
the core at the 1.125 GHz grade and 1,210 ps in a lane), and no cell sits between its stages. The
kit's asynchronously cleared flop has a QN output only, so the first stage of
``sync_2ff`` and ``reset_sync`` holds the inverted value, and its QN drives the
second stage's D alone.

Each of the 74 pairs (56 Gray pointer bits, 4 lock levels, 4 lane release
levels and 10 reset synchronizers) is placed adjacent. After global placement
its two stages are put side by side in one row, at the free sites nearest the
midpoint of where global placement had them, and fixed there (FIRM). The net
between the stages is dont_touch, so no repair or ECO step buffers it, the ECO
stage keeps the cells on it, and the clock tree stage clocks the second stage
from the first stage's leaf. The second stage's output, which in a reset
synchronizer drives a reset tree, is buffered as usual. A pair is adjacent
when its two cells share an edge, abutting in one row or stacked in
neighbouring rows, so that their facing edges are 0 um apart. Two abutting
``DFFASRHQNx1`` cells have their centres 1.404 um apart. ``make sync-pairs``
holds every pair to that bound and to an empty net between the stages.
In run lane-marks, on the final database with the extracted routes, all 74
pairs abut in one row with nothing between the stages. The pins are 0.30 to
2.50 um apart, the wire takes 0.0 to 0.2 ps, and the slack from one stage to
the next is 689 to 1,170 ps of setup and 27.8 to 31.1 ps of hold at SS, and
729 to 1,210 ps of setup and 8.0 to 11.6 ps of hold at FF.

Verification
------------

The specification and a Python reference model of *Lichen interface* come
before the RTL. Where the interface leaves an order free, the model accepts
either outcome.

Protocol models
~~~~~~~~~~~~~~~

Two small Murphi models are checked before the allocator RTL is written, at
the smallest size at which requests collide. ``make model`` runs them outside
CI. A model that runs past five minutes is cut down, and this section then
says what it leaves out. Each counterexample becomes a bench test.

The lane and deskew model covers frames, bad CRCs, lock loss and lane resets on
the messages between a lane, its buffer and the deskew. A message that a state
does not expect is an error. It checks that only good frames are released,
that records leave in frame order with equal sequences on all lanes, and that
alignment always comes back. It also checks that a release, once started,
releases every record unless a lane reset clears a buffer, that a hunting lane
locks on its first clean frame even when its buffer has no room for it, and
that a single CRC error costs its own frame and no other.

The allocator and readout model follows the pipeline cycle by cycle, with the
contexts, age lists, free map, link words and their cached copies, and only the
stalls and bypasses that this plan states (ingest first on the link port, take
or eviction in one update, writes that also update cached copies, the take
from a copy made in the cycle before, and the take that goes first after a
stale copy). It checks
ownership (a segment is free, in one chain and one age list, or held by the
readout), the integrity of every age list, the order of each chain, and that
every walk ends without deadlock.

Model checking results
~~~~~~~~~~~~~~~~~~~~~~

``make model`` runs ``model/run_murphi.sh``, which translates each
configuration with rumur, compiles it with ``-O2 -mcx16`` and runs it with a
300 s limit. Every rule that the models depend on is also switched off once,
and each of those runs must fail with its expected message. The script needs
the Debian package ``rumur``. It uses four threads unless you set
``MODEL_THREADS``, and a run name prefix as its argument (``lane``, for example)
runs only those configurations. The figures below are from one run of the
script with three threads (18 min 49 s for 33 configurations).

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - states
     - time
     - result
   * - ``lane_deskew``
     - 2 lanes, 3-entry frames, 11-entry buffers, 8 words of skew, one fault
     - 2,066,261
     - 66 s
     - pass
   * - ``lane_deskew_progress``
     - as above at 6 words of skew, with the no-deadlock and frame-loss
       checks
     - 765,605
     - 104 s
     - pass
   * - ``allocator``
     - 2 sources, 2 classes, 4 segments, 2 patch entries, two-cycle take,
       with the no-deadlock check
     - 198,193
     - 40 s
     - pass
   * - ``allocator_five``
     - as above with 5 segments
     - 910,647
     - 207 s
     - pass
   * - ``allocator_query``
     - as ``allocator``, with status queries on the context read
     - 697,175
     - 105 s
     - pass

The allocator model follows the ``allocator`` pipeline on the link port cycle
by cycle. It has the old-tail write in the cycle after an allocation, the
eviction's read of the new class head, the refill of a class head word after a
take, the prefetch of the walk head and the two age-list patch entries with
their read and write. A returning read takes a write in the same cycle, then
the tail cache, then every pending patch of its segment. Ingest goes first on
the port, a patch write also waits for a cycle without a record in the ingest
stage and without a take, and an entry is dropped when its segment is evicted
or taken. The time memory is a second port whose reads gate a take and an
eviction, without its data. A record is stored under its chain's class and
evicts by its own class, its own source's oldest segment included, and the
update that ends a walk reads and clears the eviction count. The model reaches
case S2 of the second review (see *Lichen design review*) at 4 segments: a
full class-0 age list, a take from its middle, then class-1 records from both
sources every second cycle. The run at 5 segments also covers takes whose two
neighbours both need memory patches.

The take acts on a copy of the walk source's context (count, head, class, the
tail's age-list neighbours and the eviction count) made in the cycle before,
and the prefetch acts only on a fresh copy. The copy is fresh unless that
cycle stored, filled or dropped a record of the walk source, evicted its head,
appended behind its tail, took or ended, or was a start or a status query. A
``READOUT`` command makes the next copy stale, as the start turn does, and run
``allocator_query`` adds a status query turn in any walk cycle, with the next
two cycles free of queries. After a refusal for a stale copy, the record in the
ingest stage waits one cycle and the take goes first.

With one of these rules switched off, the class head word names the taken
segment, a take's merge is lost, a self eviction leaves the count one high, a
chain spans two age lists, a walk ends with evicted records unreported, a
take uses a stale copy (with no stale check, or without
the term for an append behind the walk source's tail), or a take is refused a
second time in a row for a stale copy (without the take going first). A patch
write that yields to a take waiting for a patch entry deadlocked the one-cycle
take. With the two-cycle take both patches are written before the next take
at 4 and 5 segments, so that switch no longer fails and is not run.

The lane model checks that no record joins quarters of different frames, that
records leave in sequence order, that a buffer side in reset shows no entry
(R7), that the published pointer moves one entry a lane cycle (R8), that a
locked lane refuses no frame while another lane is down (R13), and that records
can always be released again. It also checks that no release starts on a
marked frame, that a release ends before its last record only after
a lane reset has cleared a buffer, that a lane that is not locked locks at the
CRC word of a clean frame, and, up to 7 words of skew, that no frame is lost
without a fault and that after one CRC error no frame other than the bad one
is refused or discarded. The allocator model checks that every segment is
exactly one of free, in one chain and its class's age list, or taken; that the
head, tail and count registers, every cached link word and every memory word
agree with the abstract lists; that a take takes the oldest segment and a
record is never torn or sent twice (R2); that a taken segment receives no
record (R3); that a walk reads only segments held at the command and ends (R4);
that a fresh copy equals the walk source's context in every field that may be
used; that a take refused for a stale copy is neither blocked by the ingest nor
refused as stale in the next cycle, unless the refused cycle was a status query;
and that the readout can always return to idle. R1 to R4, R7, R8 and R13 are
each restored once by a switch and caught.

The lane model follows the mended release, hunt and mark rules of the deskew
and lane receiver, and each of them is switched off once:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - run
     - rule switched off
     - result
   * - ``lane_release_cut``
     - a release goes on while a lane is unlocked (it ends when a lane goes
       down instead)
     - a release ends after a lock loss at the next marker, with no buffer
       cleared
   * - ``lane_hunt_skips``
     - a lane that is not locked checks a candidate that finds no room, and
       locks on a good CRC without storing it
     - with two faults at 6 words of skew, a lane relocks holding a frame
       older than the other lane's head, fills, loses lock again and skips
       the next clean frame unlocked
   * - ``lane_bad_frame_rewound``
     - a bad frame on a locked lane is published as a mark (rewound with
       nothing published instead), at 6 words of skew
     - the other lane holds the bad frame until the bad lane's next header
       and refuses a later good frame
   * - ``lane_bad_frame_released``
     - equal heads with a mark are discarded on every lane
     - the release starts on the marked frame

The models found these faults in the plan as first written. Each fix is in the
design, and each trace is a bench case.

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - no.
     - fault
     - fix
   * - 1
     - A lane reset applied and released while the lane clock is stopped
       leaves the lock level at 1, so the deskew waits on an empty lane and
       the healthy lanes overflow (R7 against R13).
     - The lock register takes the lane reset asynchronously, like the Gray
       pointers. It is a non-scan flop.
   * - 2
     - A buffer never holds more than 51 published entries, so a discard rule
       at 56 never fires. A lane that stops publishing while it stays locked
       makes the healthy lanes refuse frames.
     - The rule acts at three whole frames (51 entries). R13 holds for lanes
       that are down. A lane that stops publishing while locked costs every
       lane frames, as counted discards and as overflows, for as long as
       *Lichen interface*, section Deskew, states.
   * - 3
     - A tail's link word is never in memory, so a take of a one-segment chain
       reads a word that was never written.
     - A link read returns the newest copy: a source's cached tail word, a
       class's cached head word, the pending old-tail write or a pending
       neighbour patch.
   * - 4
     - The word that a take holds between its read and its update is changed
       by a same-class append in the caches only.
     - Held words count as cached copies and every write updates them.
   * - 5
     - Cached neighbour words still name a taken segment until the
       read-modify-writes get the port, so an eviction can hit it (R2).
     - The take's update patches the neighbours' cached words in the same
       cycle, and reads forward the pending memory patch.
   * - 6
     - After a take of a class head, an eviction can use a head word that is
       not loaded yet.
     - The allocator takes no record while a class head word is loaded (one
       cycle).
   * - 7
     - A late neighbour patch can overwrite a segment that was evicted and
       reused.
     - An eviction drops a waiting patch of its segment.

The modeller had to decide what the plan left open. The lane model's deskew
starts a frame only when every buffer holds it whole, which is stricter than
the design's start at the published headers; the design's start is needed for
48 words of skew (see Deskew in *Lichen interface*) and is covered by the skew
run. A release goes on while a lane is unlocked, because its buffer keeps its
frames, and ends early only when a lane reset clears a buffer. The records
already released then stay, the rest of the frame is stepped past on the other
lane, and the frame is lost. The model issues a record and steps its read
pointers in one core cycle, so a release that has released every record has
already ended, and no loss is counted for it. A frame that a locked lane fails
or skips for want of room is published as a mark alone, numbered with the
frame's place in the stream. The RTL numbers a bad frame's mark with the
number that the lane expects, which differs only after a locked lane has
missed words. When all heads are equal and one is a mark, the deskew discards
that frame on the other lanes and steps past the mark as one entry. The three-frame rule
acts at 9 entries while every lane is up and another buffer holds no published
header. An allocation changes the
old tail's next-in-chain in every register copy in its update cycle and writes
memory a cycle later, a take whose segment is evicted between its read and its
update starts again, and the next take waits for the previous one's accesses.
For the two-cycle take, staleness follows the writes to the walk source's
context rather than a compare of its fields, the copy's unused fields are
left undefined, and a take that goes first holds the record in the ingest
stage rather than refusing the next record.

The lane model leaves out four lanes, full frame and buffer sizes, two faults at
once, a core reset, the lane counters and the 16-bit sequence wrap, and its
lane clocks are never slower than the core. The header alone that a locked lane
publishes for a frame it did not store (a mark) is an entry kind of its own in
the model, where the deskew tells it by the CRC error count in the header, so
without counters the model checks neither that count, its saturation nor the
discard counts. Because its deskew waits for whole frames, the earlier lane at
8 words of skew skips frames with no fault at all (a trial run found one at
371,714 states), so the loss checks act only up to 7 words and run at 6. A down
lane keeps its frames, however many, until it is up again. A hunting lane that
locks on a frame it had no room for comes up, and its older frames are then
discarded by the compare. With skipped frames marked, one fault never leaves a
hunting lane without room at a marker, so the passing runs never reach such a
lock, and the fault run of that rule allows two faults. The model issues and
steps each record together, so a lane reset between the last record and the
last read step of a release, and the discard count in that case, are left to
the bench. The allocator model leaves out
the time memory's data (slot-1-valid, drop-before marks and timestamps), counts
as numbers (the eviction count is only zero or not), gap, end and response
record contents, capture enable, the mask, bad sources, ``CLEAR``, the
free finder's order and the readout's record queue, because they multiply the
states and bear on no ownership or order rule. With two sources, one of the
sources of case S2 is the walk source, and with two classes only class 0 is
evicted. A second take that merges the previous-in-age field into a pending
entry is never reached at 4 or 5 segments. With the two-cycle take, a patch is
always written before the next take at 4 segments, so two takes that patch one
segment, and a patch write in a take cycle, are reached only at 5. The model
bounds the wait for a fresh copy at one cycle, two after a status query, but
shows for the waits behind the ingest for the prefetch and the patch entries
only that a path back to idle exists.

Bench runs
~~~~~~~~~~

The self-checking top-level testbench compares the readout stream with the
reference model. Its runs together take under 40 seconds, and you select one
with ``test=NAME``. An assertion in ``elastic_buffer`` that every Gray register
changes at most one bit a cycle is active in every run.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it does and checks
   * - ``workload``
     - nominal clocks, full store and evicting, readout active, mesh traffic.
       Reports the readout rate against the ingest rate (at least 0.5) and
       gives the activity for power.
   * - ``throughput``
     - prefills the store with class 0, then offers a record every 2.72 core
       cycles or faster in rising classes, so that every allocation in a
       window of at least 1,000 records evicts and none drops. Prints
       ``FIGURE record_interval_cycles`` (at most 2.72).
   * - ``skew``
     - 120 frames at one frame rate in 35-word slots, lanes 48 to 50 words
       apart, lane clocks at +300, -300, 0 and -300 ppm, readouts running.
       Every lane off the nominal rate slips at least once, and only its own
       way. No overflow and no discard after the first alignment, and every
       record is read, evicted or dropped. Prints ``FIGURE skew_words`` and
       ``FIGURE skew_slips_least``.
   * - ``crc_lock``
     - bad CRCs, lost markers and false markers in payload. Counts and
       ``LANE_STATUS``, including lock loss. Ends with 65,540 overflows on
       lane 1, which ``LANE_STATUS`` must show as 65,535.
   * - ``rules``
     - capture off, masked source, records of another class than their
       chain's, self eviction, drop with no lower class,
       eviction order and bad sources, with gap and end records.
   * - ``readout_evict``
     - readout against eviction: several sources in one class,
       ``readout_ready`` held low, a source read while it streams, a source
       that sends faster than the host drains.
   * - ``command``
     - every opcode, cut packets, stray arguments, unknown opcodes, wrong
       argument counts, responses during a readout, a second ``READOUT``.
   * - ``reset_core``
     - core reset in mid-packet, mid-record and mid-readout, once with a lane
       clock stopped, and an access in the first cycle after it.
   * - ``reset_lane``
     - one lane reset in mid-traffic, the first word after release a marker.
   * - ``reset_fabric``
     - fabric reset in mid-traffic, a word in the first cycle after it.
   * - ``retrain``
     - a lane clock stops, its reset is released before the clock returns,
       and the healthy lanes show no overflow.
   * - ``review``
     - corner cases of the design reviews, one part each, which you select
       with ``part=NAME``. Among them are races against the take
       (``take_append``, ``take_evict``, ``take_owner``, ``take_patch``,
       ``take_query``, ``walk_restart``, ``take_stream``, ``take_reset``).
       Part ``walk_full_rate`` walks a 64-segment chain with
       ``readout_ready`` at 1 against records at the full link rate and
       prints ``FIGURE walk_beat_gap_max_cycles`` and ``FIGURE
       walk_record_interval_cycles``.
       A race part moves a ``READOUT`` one cycle at a time against the
       record or command that races it, and matches what comes back against
       every order that the storage model allows. ``make take-probe`` counts
       the allocator events that the parts reach, which the ports cannot show.

The overflow burst of ``crc_lock`` is the longest stretch of simulated time in
the bench. A lane counts an overflow for each marker that finds 17 entries or
fewer free and then skips the 33 words after it, so 65,540 overflows need
2,228,360 lane words, 2.85 ms at 781.25 MHz. Lane 1 first stores three frames
while the other lanes send nothing and loses lock before the deskew sees its
buffer crowded. As the only lane down it keeps its 51 entries, and every word
of the burst carries the marker code. The core, fabric and other lane clocks
are stopped for the burst, so that only lane 1's edges are simulated. No core
input changes meanwhile and the core is idle, so the stop changes nothing at
the ports, but it is the one place where the bench stops ``core_clk`` and
``fabric_clk``, which no specification allows. A reset of lane 0 then makes
the deskew discard lane 1's frames, and a good frame on lane 1 brings a header
with the saturated count into the core.

The elastic buffers absorb skew and nothing else. A lane receiver writes no
entry for an idle word, and the core reads an entry as soon as it is
published, so a buffer never needs to drop or repeat an entry against
``core_clk``. A difference in rate between the lanes is taken up by the link,
which sends one frame rate and now and then leaves one idle word more or less
in a lane's slot. That is a slip in this design. It moves the lane's frames one
word against the other lanes, and the deskew absorbs it in the buffer levels
without realigning. In the ``skew`` run lane 0 is earliest and 300 ppm fast,
and lane 3 is 49 words later and 300 ppm slow, so the skew sweeps from about
48 to 50 words. A lane 300 ppm off slips once in about 95 frames of 35 words,
so 120 frames give lanes 0, 1 and 3 at least one slip each. The bench counts
slips at the lane ports, as the lane's input register samples them, and fails
unless every lane off the nominal rate slipped its own way and never the
other.

The run does not cover jitter or spread-spectrum clocks, a ppm offset that
changes during the run, a slow lane with no idle word left to drop, or a link
that sends a different frame rate on each lane, which grows the skew until a
buffer overflows and the deskew discards. Nor does it cover metastability.
The simulation has no delays, so no synchronizer ever samples a Gray pointer
bit while it changes. Sign-off's gate simulation repeats every bench run on
the synthesized and the final netlist, also without delays. The crossings are
covered instead by sign-off's crossing check and the Gray spread and delay
script.

The core path unit test drives the deskew, allocator and record store from
four buffers and measures the cycles from the read of a record's quarters
to its bank write. It fails above 8.

Project scripts
~~~~~~~~~~~~~~~

The sign-off command covers timing, layout, power and the rest. The project's
own scripts cover the targets that it does not measure.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - script
     - checks
   * - Gray spread and delay
     - every bit of the eight Gray buses, launch to first stage at most
       0.6 ns and spread at most 120 ps, at SS and FF
   * - skew and insertion
     - insertion at most 350 ps and skew at most 80 ps on every clock
   * - floorplan check (CI)
     - utilization, outline, keep-outs, pin sides and layers, macro places and
       orientation, chains, routing layers M1 to M7
   * - SLVT share
     - at most 25% of cells
   * - scan shift
     - a pattern flushed through every chain of the final netlist
   * - four-state reset
     - a short Icarus run in which no control output is unknown after reset
