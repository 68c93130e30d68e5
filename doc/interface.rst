Lichen interface
================

Lichen is seen from outside through four lane inputs, a command stream, a
readout stream and the mesh feedthrough. This page gives every port, the lane
frame, the record formats, the command set and the order of events where two
requests meet on one resource. Bit ranges are written high to low.

Ports
-----

Every input is registered at the boundary and every output comes from a
register, except the clocks and resets. A ready or valid output is also forced
low by the asynchronously asserted reset of its domain.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``rx0_clk`` to ``rx3_clk``
     - in
     - 1
     -
     - recovered lane clock, 781.25 MHz, may stop while the lane retrains
   * - ``rx0_rst_n`` to ``rx3_rst_n``
     - in
     - 1
     - async
     - lane reset, active low
   * - ``rxN_valid``
     - in
     - 1
     - ``rxN_clk``
     - ``rxN_data`` holds a lane word
   * - ``rxN_data``
     - in
     - 32
     - ``rxN_clk``
     - lane word
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, main reset of the block
   * - ``command_valid``
     - in
     - 1
     - ``core_clk``
     - command word offered
   * - ``command_ready``
     - out
     - 1
     - ``core_clk``
     - command word accepted when ``command_valid`` is also 1
   * - ``command_data``
     - in
     - 32
     - ``core_clk``
     - command word
   * - ``readout_valid``
     - out
     - 1
     - ``core_clk``
     - readout beat offered
   * - ``readout_ready``
     - in
     - 1
     - ``core_clk``
     - readout beat taken when ``readout_valid`` is also 1
   * - ``readout_data``
     - out
     - 128
     - ``core_clk``
     - readout beat, half a record
   * - ``readout_last``
     - out
     - 1
     - ``core_clk``
     - 1 on the second beat of every record
   * - ``fabric_clk``
     - in
     - 1
     -
     - mesh clock, 1.25 GHz
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - mesh stage reset, active low
   * - ``mesh_in``
     - in
     - 576
     - ``fabric_clk``
     - mesh bus from the west neighbor
   * - ``mesh_out``
     - out
     - 576
     - ``fabric_clk``
     - ``mesh_in`` delayed by one ``fabric_clk`` cycle
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - chain clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain clock
     - scan chain outputs, 0 until the chains are stitched

Both streams use the usual valid and ready rules. A beat moves on a rising
``core_clk`` edge where valid and ready are both 1. Once valid is 1 the sender
holds the beat until it moves. Ready may change at any time and may wait for
valid.

Lanes
-----

A lane word is taken on each rising ``rxN_clk`` edge where ``rxN_valid`` is 1.
Words with ``rxN_valid`` at 0 are ignored, so a lane may leave gaps between
words, inside frames too. A lane has no back-pressure.

Lane frame
~~~~~~~~~~

A frame is 34 words.

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 0
     - marker: bits 31:16 are ``16'hA5C3``, bits 15:0 the frame sequence number
   * - 1 to 32
     - payload
   * - 33
     - CRC-32 of words 0 to 32

The CRC is the CRC-32 of IEEE 802.3 (polynomial ``0x04C11DB7``, reflected,
initial value and final XOR ``0xFFFFFFFF``), computed over the 132 bytes of
words 0 to 32 with each word in little-endian byte order (bits 7:0 first). It
equals ``zlib.crc32`` of those bytes.

Frame sequence numbers count up by one per frame, modulo 65536. A frame with
sequence number ``q`` carries, on lane ``N``, bits ``64N+63`` to ``64N`` of
records ``16q`` to ``16q+15`` of the trace. Payload words ``2k+1`` and ``2k+2``
of the frame (``k`` from 0 to 15) form record ``16q+k``'s quarter, with word
``2k+1`` in the low 32 bits.

Lock
~~~~

After reset a lane hunts. Any valid word whose bits 31:16 equal the marker code
starts a candidate frame. A candidate frame whose CRC is good is published and
the lane becomes locked. A candidate that was skipped for want of room (see
Buffer overflow) locks the lane without being published. A candidate frame with
a bad CRC is discarded without being counted, and the lane hunts again from the
word after its CRC word.

A locked lane expects a marker at the first word of every frame. A frame with a
good CRC is published. A frame with a bad CRC is discarded and counted as a CRC
error, and the lane stays locked. A first word without the marker code loses
lock: the loss is counted, the lane hunts, and that word is also examined as a
possible marker.

A frame is published only whole and only with a good CRC, so the core never
sees a payload word of a bad frame. In place of a frame that a locked lane
counts as a CRC error, the lane publishes a header entry alone, a mark. It
carries the number that the lane expected for that frame, since the marker
itself may be the damaged word, and the lane's counts with this error in them.
A saturated CRC error count stays at ``16'hFFFF`` and the mark is published all
the same.

Buffer overflow
~~~~~~~~~~~~~~~

Each lane has an elastic buffer of 64 entries. A frame needs 17 entries (one
header and 16 payload entries). If fewer than 17 entries are free when its
marker arrives, the frame is not stored, the lane counts an overflow and stays
locked, and the frame's words are skipped. A hunting lane skips and counts such
a frame in the same way, but checks its CRC.

After the CRC word of a frame that it skipped, a locked lane publishes a mark in
its place if one entry is free. The mark carries the frame's number (the
marker's if the frame's CRC is good, else the number that the lane expected)
and the lane's counts with this overflow in them. A hunting lane publishes no
mark, since the other lanes discard their frames while it is down.

Lane counters
~~~~~~~~~~~~~

Each lane counts CRC errors, overflows and lock losses in 16-bit counters that
saturate at ``16'hFFFF``. They are cleared only by a reset of the lane or of the
core. They reach the core in each header entry, marks included, so
``LANE_STATUS`` shows the values carried by the last header of that lane that
the core read since the lane's last reset.

The core keeps a copy of the three counts of each lane, and ``LANE_STATUS``
returns that copy as it stands when the command is executed:

- A lane reset clears the lane's copy to 0 from the edge after the core sees
  the lane reset (see Resets), and holds it at 0 for as long as the core sees
  the reset. From then until the core reads the lane's next header,
  ``LANE_STATUS`` returns 0 in the three counts. That header carries the
  lane's counts since its reset, and the copy takes them.
- Where a lane reset, as the core sees it, and a read of one of that lane's
  headers fall in the same core cycle, the reset wins: the copy is cleared and
  the header's counts are not kept. Such a header was written before the
  reset.
- A core reset clears the copies of all four lanes.
- A lane whose ``rxN_clk`` is stopped while ``rxN_rst_n`` is held low has its
  copy cleared all the same, since the core takes the lane reset on
  ``core_clk`` alone. The copy stays 0 until the lane has a clock, leaves
  reset, locks and publishes a frame whose header the core reads.
- The other lanes' copies, the lock flag (bit 191) and the core's discard
  counts are not touched by a lane reset.

Deskew
------

The core aligns the four lanes by frame sequence. Once the header entry of the
next frame is published in every buffer, the sequence numbers in the four
headers are compared. The core does not wait for the rest of the frames: each
record is released as soon as its four entries are published.

- Equal numbers release the 16 records of that frame to the allocator in order.
  A release that has started goes on if a lane loses lock meanwhile, since the
  lane's buffer keeps the frame whole.
- Equal numbers where a lane holds a mark in place of the frame (see Lock and
  Buffer overflow) discard that frame on every lane. It is counted on each lane
  that held it whole. The marking lane has counted a CRC error or an overflow
  instead, and a mark is never counted as a discard.
- Otherwise every frame older than another head is discarded and counted on
  its lane, an older mark is stepped past uncounted, and the headers are
  compared again. ``a`` is older than ``b`` when
  ``(a - b) mod 65536`` is 32768 or more.
- While a lane is down (unlocked, or its lane or buffer in reset), every whole
  frame published in the other buffers is discarded and counted, those already
  held too. Frames still held in the down lane's buffer are compared as usual
  once it is up again, so they are discarded as older.
- A lane reset during a release clears that lane's buffer. The records already
  released stay, the rest of the frame is lost, and the frame counts as one
  discard on each lane that was not reset. A frame whose 16 records were all
  released is not counted.
- A buffer that holds three whole published frames (51 entries) while every
  lane is up and another buffer holds no published header has its oldest frame
  discarded and counted.

A lane that stays locked but publishes nothing (its clock stopped, say) holds
the compare up. The other buffers then discard at three whole frames, and where
frames come back to back some of their markers still find fewer than 17
entries free. Every lane, this one included, therefore loses frames, as
counted discards and as overflows, from the stop until the deskew has dropped
what the other buffers gathered meanwhile, which is a few frames after the
lane publishes again. Which frames are lost in that time is not specified.

Every header that the core reads, of a released or a discarded frame or a mark,
updates the lane's counters shown by ``LANE_STATUS``. With 48 words of skew the earliest
lane holds about 45 entries when the latest lane's header is published, and the
buffer leaves room for read stalls above that.

A discarded frame loses its 16 records on every lane. Records are released at
most one per core cycle, and the allocator takes at most one every two core
cycles, so a burst waits in the buffers.

Records
-------

A record is 256 bits and travels on the readout stream as two beats: bits 127:0
first, then bits 255:128 with ``readout_last`` at 1.

Trace record
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 255:250
     - source, 0 to ``SOURCES`` - 1
   * - 249:248
     - class, 0 lowest
   * - 247:216
     - timestamp, set by the trace producer
   * - 215:0
     - payload

A trace record leaves the readout stream exactly as it arrived on the lanes.
Source 63 never names a trace source. A record from a lane whose source is
``SOURCES`` or more (63 included) is not stored, and is counted in the bad
source counter. This check comes before every step of the storage rules, so a
bad source is counted with capture disabled too.

Control records
~~~~~~~~~~~~~~~

Gap, end and response records have source 63 and class 0. Bits 215:208 give the
kind. Bits not listed are 0.

.. list-table::
   :header-rows: 1

   * - bits
     - eviction gap (kind 1)
     - drop gap (kind 2)
     - end (kind 3)
     - response (kind 4)
   * - 247:216
     - timestamp of the first record after the gap, or 0 before the end
       record
     - timestamp of the first record after the gap
     - 0
     - 0
   * - 207:200
     - source read out
     - source read out
     - source read out
     - opcode of the command
   * - 199:184
     - records lost to eviction
     - 0
     - records dropped, then cleared
     - see the command
   * - 183:152
     - timestamp of the last record sent before the gap in this readout, or 0
     - as for eviction
     - timestamp of the last record sent in this readout, or 0
     - see the command
   * - 151:136
     - 0
     - 0
     - records sent in this readout
     - see the command

Storage
-------

Records are stored two to a 64-byte segment, in 256 segments (512 records).
Every segment belongs to one source and one class. A source's segments form its
chain, oldest first, and every class keeps an age list of its segments, oldest
first. A chain has one class, which the first record stored into the empty
chain sets, and all its segments are on the age list of that class. A later
record of another class is stored in the chain all the same, unchanged. Its own
class decides only which segments it can evict.

A record of source ``s`` and class ``c`` arriving from the deskew is handled in
this order.

#. Capture is disabled or source ``s`` is masked: the record is dropped.
#. The newest segment of ``s`` holds one record and is open: the record becomes
   its second record.
#. A segment is free: it is appended to the chain of ``s`` and to the age list
   of the chain's class (``c`` if the chain is empty), and the record becomes
   its first record. Which free segment is used is not visible outside.
#. Some class below ``c`` holds segments: the oldest segment of the lowest such
   class is evicted. It is the oldest segment of its source ``v``, so that
   chain loses it, and the records that it held are added to the eviction count
   of ``v``. The segment is then used as in step 3.
#. Otherwise the record is dropped (no lower class).

The source ``v`` in step 4 can be ``s`` itself. The chain of ``s`` then loses
its oldest segment and gains the same segment as its newest, with the record in
it, in one update. If that segment was the chain's only one, the chain keeps
its class.

A drop adds one to the drop count of ``s`` and closes the newest segment of
``s``, so the next stored record of ``s`` starts a new segment. That segment
carries a drop-before mark, which the readout turns into a drop gap record. The
eviction and drop counts are 16 bits and saturate at ``16'hFFFF``.

A drop-before mark is set by a drop even when the chain is empty. It stays until
the source's next new segment takes it, across readouts and ``CLEAR``. Mask bits
of sources at or above ``SOURCES`` are ignored.

Class 0 records never evict. A source that has lost all its segments to eviction
or to readouts has an empty chain, and its next stored record sets the class
again. Its eviction count is kept, and shown by ``SOURCE_STATUS``, until a
readout of the source reports it in an eviction gap record or until ``CLEAR``.

Readout
-------

A ``READOUT`` command names a source. The readout engine then drains that
source's chain, oldest first, onto the readout stream, and ends with an end
record. Only the segments that the chain holds when the command is accepted are
read: the count taken then is reduced by each segment that the readout takes and
by each segment of the source that is evicted, and the readout ends when the
count reaches zero or the chain is empty. A ``READOUT`` that waits behind a
running one takes that count when it starts, after the running walk has ended. Records stored during the readout into
segments created after the command stay in the store.

For each segment taken, the stream carries in this order:

#. an eviction gap record, if the source's eviction count was not zero at the
   take (the count is then cleared),
#. a drop gap record, if the segment carries a drop-before mark,
#. the segment's records, one or two, oldest first.

A taken segment is removed from the chain and its age list at once, is never
evicted and never receives another record, and becomes free once its records
have been read from the store into the readout, which can be before they are
on the stream. How far the walk takes segments ahead of the stream is free (up
to three), and ``SOURCE_STATUS`` shows the chain without them. The newest segment of a source, if taken while it holds one record,
is closed, so the next record of the source starts a new segment.

When the walk ends, the source's eviction count is read and cleared once more,
in the same update as its drop count. If it is not zero, an eviction gap record
is sent before the end record. This reports evictions after the last take, and
those of a chain that was emptied before the command. The end record gives the
records dropped for the source since its last end record or counter clear, and
clears that count. A readout of a source number of ``SOURCES`` or more sends an
end record with zero counts.

"Records sent" counts trace records only, and "the last record sent before the
gap" is the last trace record, so a drop gap that follows an eviction gap
carries the same value.

Only one readout runs at a time.

Readout under ingest
~~~~~~~~~~~~~~~~~~~~

A walk shares the allocator and the link memory with ingest, and ingest goes
first. A take waits at most two core cycles for a fresh copy of its source's
context. It also needs the prefetched link and time words of the chain head
and, when its segment has age-list neighbours, room for their patches. These
use the link memory only in cycles that ingest and the class head refills
leave free, and the design gives no bound on that wait. Records that reach the
allocator back to back, one every two core cycles with every allocation
evicting, can hold a take off for as long as they keep coming, and the walk
sends nothing meanwhile.

At the full link rate, one record every 2.72 core cycles, a frame's 16
records keep the allocator busy for 32 of the frame's 43.5 core cycles. With
``readout_ready`` at 1 a walk must then send at least one record every 5.44
core cycles on average, half of the ingest record rate, and must never go 87
core cycles (two frame periods) without a beat.

Commands
--------

A command packet is a header word followed by argument words. Bit 31 is 1 in a
header and 0 in an argument word, so the decoder finds the next packet after a
reset or a cut packet.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 31
     - 1
   * - 30:24
     - opcode
   * - 23:20
     - number of argument words, 0 to 15
   * - 19:0
     - immediate

A packet takes effect when its last argument word is accepted, or with its
header when it has none. A status command that arrives while a response waits
takes effect when that response leaves (see Order of events). A header that arrives before the last argument of the
previous packet cuts that packet, which then has no effect. Argument words
outside a packet are ignored. A packet with an unknown opcode, or with a
number of argument words other than the table gives, is consumed and has no
effect.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - arguments
     - immediate
     - effect
   * - ``7'h01``
     - ``CAPTURE``
     - 0
     - bit 0: enable
     - sets capture enable
   * - ``7'h02``
     - ``SOURCE_MASK``
     - 3
     - 0
     - argument word ``k`` bits 15:0 enable sources ``16k`` to ``16k+15``
   * - ``7'h03``
     - ``CLEAR``
     - 0
     - 0
     - clears the core's counters: eviction and drop counts of every source,
       frame discard counts and the bad source count
   * - ``7'h04``
     - ``READOUT``
     - 0
     - bits 5:0: source
     - starts a readout of the source
   * - ``7'h05``
     - ``LANE_STATUS``
     - 0
     - bits 1:0: lane
     - sends a lane status response
   * - ``7'h06``
     - ``SOURCE_STATUS``
     - 0
     - bits 5:0: source
     - sends a source status response

Immediate bits outside a command's field are ignored (bits 19:6 of
``READOUT`` and ``SOURCE_STATUS``, 19:2 of ``LANE_STATUS``, 19:1 of
``CAPTURE``, and all of them in ``SOURCE_MASK`` and ``CLEAR``).

After a core reset capture is enabled and every source is enabled.

Responses
~~~~~~~~~

Every response is one response record. Bits 199:192 repeat the lane or source
from the immediate. For a source at or above ``SOURCES`` every field is 0, and
an empty chain reports class 0.

.. list-table::
   :header-rows: 1

   * - bits
     - ``LANE_STATUS``
     - ``SOURCE_STATUS``
   * - 191
     - lane locked, as synchronized into the core
     - source enabled
   * - 190
     - capture enabled
     - chain holds segments
   * - 189:188
     - 0
     - class of the chain
   * - 175:160
     - CRC errors
     - eviction count
   * - 159:144
     - overflows
     - drop count
   * - 143:128
     - lock losses
     - segments in the chain (8:0 at bits 136:128)
   * - 127:112
     - frames discarded by the deskew on this lane
     - 0
   * - 111:96
     - bad source records
     - 0

The frame discard counts and the bad source count saturate at ``16'hFFFF``,
like the lane counters and the eviction and drop counts.

Order of events
---------------

Commands are accepted in order. ``CAPTURE``, ``SOURCE_MASK`` and ``CLEAR``
act on the records that reach the allocator after the cycle in which the packet
takes effect. When a record reaches the allocator is free. At rest, record
``k`` of a frame reaches it about 12 + 2k core cycles after the latest lane's
CRC word.

A response is built a few cycles after its command is accepted (a
``SOURCE_STATUS`` also waits for its query). It is sent at the first record
boundary of the readout stream after that, ahead of any further record of a
running readout, and never between the two beats of a record. Up to two
records of a running readout that start after the command can therefore go
ahead of the response. One response can wait, so ``command_ready`` is 0 while a
response waits and a second status command has arrived. That second command is
executed, and its counts and flags read, when the waiting response leaves for
the stream, not when it is accepted. No other command acts in between.

A ``READOUT`` command that arrives while a readout runs waits. The port word
is registered, so one more word can be accepted after it. A ``READOUT`` in that
word waits behind the first, and any other command acts as it would without a
waiting ``READOUT`` (a ``CAPTURE`` there acts at once). ``command_ready`` is
then 0 until the running readout's end record has been sent and the last
waiting readout has started.

Where requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ingest write and readout read on a record bank
     - The write goes first and the read waits a cycle. They never address one
       segment, because a taken segment receives no record.
   * - ingest and readout on the link or time memory
     - Ingest goes first. The readout's accesses wait, and still get at least
       half of the ingest record rate at full link.
   * - take of a source's oldest segment against its eviction
     - The allocator does one of them in a cycle and the order is free. If the
       eviction goes first, its records are lost and reported by the
       readout's next eviction gap record. If the take goes first, the
       eviction takes the next oldest segment of that class.
   * - command during a readout
     - Configuration commands act at once, responses go out at the next record
       boundary, and a second ``READOUT`` waits for the end record.
   * - drop against a readout of the same source
     - The order is free. A drop before the take of the open segment closes it
       and marks the next new segment. A drop after it still marks the next new
       segment, which the running readout reads only if the segment existed
       when the command was accepted.

Resets
------

Each reset port is asserted asynchronously and released through a synchronizer
in its own domain. ``test_mode`` at 1 bypasses the synchronizers.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
     - ports during reset
     - first cycle after release
   * - ``core_rst_n``
     - Clears the deskew, the allocator (every segment free, all chains
       empty), the readout, the command decoder, the configuration (capture
       and every source enabled) and the counters. It also resets the four
       elastic buffers and lane receivers, which then hunt again.
     - ``command_ready`` and ``readout_valid`` are 0 from the assertion on.
       Lane words are ignored.
     - ``command_ready`` may be 1 and a command header is accepted.
       ``readout_valid`` is 0.
   * - ``rxN_rst_n``
     - Clears lane N's receiver and counters, its elastic buffer on both
       sides and the core's copy of its counts, so the deskew sees the lane
       down and discards the other lanes' frames until lane N is locked and
       aligned again. Stored records and other lanes are kept.
     - Words on lane N are ignored. This works with ``rxN_clk`` stopped.
     - The first word is examined as a possible marker.
   * - ``fabric_rst_n``
     - Clears the mesh stage.
     - ``mesh_out`` is 0 from the first ``fabric_clk`` edge in reset.
     - ``mesh_in`` is taken and appears on ``mesh_out`` after the next edge.

The core takes a lane reset through a synchronizer, for its assertion as well
as its release, so core logic never sees a pointer change in mid-cycle. Lane N
is seen down from the second or third ``core_clk`` edge after ``rxN_rst_n``
falls, and the core side of its buffer and the core's copy of its counts are
cleared from the next edge on, for as long as the core sees the reset. Hold ``rxN_rst_n`` low for at least four
``core_clk`` cycles, so that the core side has cleared before the lane side
leaves reset.

Mesh feedthrough
----------------

``mesh_out`` is ``mesh_in`` one ``fabric_clk`` cycle later. Lichen neither reads
nor changes the bus.
