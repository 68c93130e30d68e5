Lichen design review
====================

Before any design work, the plan was reviewed against the requirements by
reviewers who had no part in it. Each finding below came with a failing case
worked through the plan, and the plan was changed as stated. A serious finding
names at least one check that covers it. ``test=NAME`` is a run of the
top-level testbench, described in *Lichen plan*, section Verification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - A readout frees segment 11 from the middle of class 0's age list, but
       segment 10's link word still names it. Once 11 is reused by class 2,
       a class-1 record evicts class-2 data.
     - serious
     - Link words are rewritten. A take unlinks its segment by
       read-modify-write of both age-list neighbours, below ingest priority,
       and every write also updates any cached copy.
     - Allocator Murphi model (age-list integrity). ``test=readout_evict``
       with several sources in one class.
   * - R2
     - The readout reads slot 0 of source A's head, an eviction takes the
       segment and writes slot 1, and the readout sends the new record as
       A's. The two halves are torn.
     - serious
     - The readout takes the head before it reads. The allocator detaches it
       in its one-cycle update, and the segment belongs to the readout until
       it is released.
     - Allocator Murphi model (ownership). ``test=readout_evict`` with
       ``readout_ready`` held low.
   * - R3
     - An open tail is released after a second record filled it, because it
       is no longer the open tail, so that record is freed unread.
     - serious
     - A take hands over the fill in the same update, and a taken segment
       never receives a record.
     - Allocator Murphi model (ownership). ``test=readout_evict``, a source
       read while its records stream.
   * - R4
     - The walk's last segment is evicted before the walk reaches it, so the
       walk never ends and ``command_ready`` stays low.
     - serious
     - The segment count is taken at the request and counted down at each
       take and each eviction of the source's head. The walk ends at zero or
       at an empty chain.
     - Allocator Murphi model (no deadlock). ``test=readout_evict``, a
       source that sends faster than the host drains.
   * - R5
     - A drop loses the newest record, but the gap was shown at the head or
       not at all. Class-mismatch drops were not marked, and the lost count
       was never cleared.
     - serious
     - A drop closes the open tail and the next segment carries a drop-before
       mark, where the readout sends a drop gap. A take reads and clears the
       eviction count, and the end record gives the dropped total.
     - ``test=rules``, readout compared with the reference model.
   * - R6
     - A core reset after a command header makes its argument decode as a
       header. A reset between the beats of a record shifts every later
       record. ``command_ready`` is 1 at the first edge in reset.
     - serious
     - Bit 31 marks a header, so the decoder finds the next packet.
       ``readout_last`` marks each record's second beat. Ready and valid
       outputs are forced low by the asynchronously asserted reset.
     - ``test=reset_core`` in mid-packet and mid-record, with an access in
       the first cycle after. Four-state reset check.
   * - R7
     - ``rx1_clk`` stops with the write pointer at 40, and ``rx1_rst_n``
       pulses while it is stopped. The core reads the stale 40, and the
       pointer jumps to 0 when the clock returns.
     - serious
     - The Gray pointers and their synchronizer pairs are reset
       asynchronously on both sides, as non-scan flops.
     - ``test=retrain`` with the reset released before the clock returns.
       ``test=reset_core`` with a lane clock stopped. Lane and deskew Murphi
       model (lane reset).
   * - R8
     - Publishing a frame moves the write pointer 17 entries at once, three
       Gray bits. A synchronizer can capture a value that decodes to 31
       entries. Discards move the read pointer the same way.
     - serious
     - The write pointer steps one entry per lane cycle, and discards step
       the read pointer one entry per core cycle.
     - Assertion in ``elastic_buffer`` that each Gray register changes at
       most one bit a cycle, active in every bench run.
   * - R9
     - With the banks flush with the north edge, 47 um of core remain below
       them. The 42 um link and time memories leave a 5 um slit, and the
       deskew and allocator do not fit the band that is left.
     - serious
     - The banks form two pairs, west and east, each facing its own channel,
       and a center column from south to north holds the link and time
       memories, the deskew, the allocator and the readout.
     - Floorplan check in CI. Placement density and congestion map at the
       first placement.
   * - R10
     - One ICG for each enable gives several hundred gated branches, and a
       hand-built trunk with 72 gates already gave 84 ps of skew. Each ICG
       stage adds 50 to 90 ps of insertion. The trunk ended on the banks.
     - serious
     - Only groups of 16 or more registers get an ICG, placed at trunk taps,
       and smaller groups use a D-input enable. The trunk runs down the
       center column.
     - Skew and insertion script on the first tree build.
   * - R11
     - Lane inputs at 100 ps minimum input delay against a 150 ps lane tree
       give about -40 ps of hold at SS.
     - minor
     - Lane trees stay at 100 ps or less at SS, and hold is repaired at both
       corners.
     - Sign-off hold at SS and FF. Skew and insertion script.
   * - R12
     - A take costs up to six link accesses, and the plan gave the readout no
       share of the link port beside ingest.
     - minor
     - The readout gets at least half of the ingest record rate at full link.
     - ``test=workload`` reports the readout rate.
   * - R13
     - From the 45-entry operating point the healthy buffers overflow in about
       52 core cycles, long before a 512-cycle timeout drops alignment.
     - minor
     - Alignment drops when a lane is down, or when a buffer holds three
       whole frames (51 entries) while another holds no published header. The
       plan's 56 entries can never be reached with 17-entry frames. A lane
       that stops publishing while it stays locked still costs every lane
       frames, for as long as *Lichen interface*, section Deskew, states.
     - ``test=retrain`` shows no overflow on the healthy lanes. Lane Murphi
       model (no refused frame while a lane is down).
   * - R14
     - A throughput run in which every record evicts is impossible, because
       each eviction raises a segment's class, so at most 768 evictions
       happen before records drop.
     - minor
     - The run prefills the store with class 0 and raises the classes, so
       every allocation in a window of at least 1,000 records evicts and none
       drops.
     - ``test=throughput``
   * - R15
     - A lane that loses lock publishes no header, so its status still reads
       locked with an old CRC count.
     - minor
     - Lane lock crosses to the core as a synchronized level.
     - ``test=crc_lock`` reads ``LANE_STATUS`` during the loss.

Second review
-------------

A second reading of the plan against the requirements gave six more cases,
S1 to S6. Each held for the plan as it then stood. Each has a directed part
of ``test=review``, which can run alone with ``+part=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - S1
     - Source 5 stores one class-0 record and then sends class-3 records.
       With 255 segments free, every one is dropped as a class mismatch,
       although the requirements drop a record only when nothing is free and
       no lower class can be evicted.
     - serious
     - Fixed. A record joins its chain under the chain's class, and its own
       class only picks the victim, which can be the source's own oldest
       segment. Eviction and append of one source or one age list are one
       update.
     - ``test=review`` part ``classes``, ``test=rules``. Allocator Murphi
       model (chain class, self eviction).
   * - S2
     - The readout takes B from the middle of a full class-0 list. Ingest
       fills the link port, Z and A are evicted before A is patched, and
       A's old word makes B the class head, so B is evicted while it is
       being sent.
     - serious
     - Already handled. Pending patches sit in two registers and are merged
       into every returning link read and cached head word until written,
       and an entry whose segment is evicted is dropped.
     - ``test=review`` part ``take_burst`` (12 trials of the case, shown
       failing with the merge removed). Allocator Murphi model (patch
       entries).
   * - S3
     - ``rx2_rst_n`` falls just before a core edge while the deskew reads a
       frame. The core side of the buffer clears asynchronously, and the
       deskew, not in reset, samples pointers and the lane-down level while
       they change.
     - serious
     - Fixed. The lane reset reaches the core through a two-flop
       synchronizer, and the buffer's read side is cleared synchronously
       from its output. Only the core reset clears core registers
       asynchronously.
     - ``test=review`` part ``lane_resets`` (16 phases). The hazard is one
       of timing, which zero-delay simulation cannot show: sign-off's
       crossings check covers the synchronizer.
   * - S4
     - Lane 3's clock stops without a reset after a frame set is released.
       A 56-entry rule never fires, the other lanes keep old frames, and
       lane 3 can return with numbers that compare as older.
     - serious
     - Already handled. A buffer that holds three whole frames while another
       holds no header loses its oldest frame, so the running lanes keep
       only their newest frames and realign after lane 3 publishes again,
       with the losses that *Lichen interface*, section Deskew, states.
     - ``test=review`` part ``stopped_clock`` (shown failing with the rule
       removed). Lane Murphi model.
   * - S5
     - A readout takes one segment of source 5, and the rest of its chain is
       evicted while ``readout_ready`` is low. The walk ends with a plain end
       record, so six lost records go unreported.
     - serious
     - Fixed. The end of a walk reads and clears the eviction count, and an
       eviction gap record precedes the end record when it is not zero, also
       for an empty chain.
     - ``test=review`` parts ``end_gaps`` and ``walk_evicted``, an eviction
       count check after every drain. Allocator Murphi model (end of walk).
   * - S6
     - Gap, end and response records share the stream with trace records,
       and no source code is reserved, so a record of source 63 could read
       as an end record.
     - serious
     - Already handled. Source 63 marks control records, with the kind and
       the real source in the payload. A record of source ``SOURCES`` or
       above is not stored and is counted.
     - ``test=review`` part ``bad_sources`` (sources 63, 36 and 37).

Review of the two-cycle take
----------------------------

The two-cycle take (see *Lichen plan*, section Two-cycle take) changes the
allocator's architecture, so it was reviewed before its RTL was written. The
RTL of the one-cycle take, the plan, the interface and the allocator model
were read, and sixteen cases, T1 to T16, were worked by hand through the
proposed change, in which the walk source's context is registered in cycle N
and the take acts on that copy in N+1. Each finding below says whether the
case holds for the change as proposed and what the RTL does about it. The
directed part ``take_copy`` of ``test=review`` covers the cases that the
allocator model found, and an assertion that a fresh copy equals the walk
source's context is active in every bench run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - T1
     - Source 5 holds segment 20 alone with one record. Its second record
       fills 20 in N, but the copy still has fill 1, so the take in N+1 hands
       20 over as one record and the second record is freed unread (R3).
     - serious
     - Fixed. A record of the walk source in N, whatever its outcome, makes
       the copy stale.
     - ``take_copy``, second record of a one-segment chain against its take
       (shown failing with the term removed). Allocator model, switch
       ``COPY_STALE_ON_WRITE``.
   * - T2
     - A record of source 5 opens segment 21 in N. The copy still flags one
       segment, so the take in N+1 leaves the head at 20 and unlinks the
       wrong neighbours. A count taken from the copy would end one low.
     - serious
     - Fixed as T1. The take's read-modify-writes of the count, the open
       flag and the eviction count use the source's own registers.
     - ``take_copy``, a source read while it streams at the full link rate.
       Allocator model.
   * - T3
     - With the copy, the take no longer reads the live context, so the
       ``!ingest_valid`` term of the take looks removable. An allocation and
       a take of one source in one cycle then leave its count one high and
       drop the new segment from its age list.
     - serious
     - Kept. An ingest update and a take never share a cycle. In the one
       cycle in which a take goes first (T15), the record waits in the ingest
       stage and is not updated.
     - ``take_copy`` and ``test=readout_evict`` (shown failing with the hold
       of the record removed).
   * - T4
     - A class 2 record of source 9 evicts source 5's head 30 in N. The take
       in N+1 hands over 30 from the copy, which is now source 9's tail (R2),
       counts source 5 down twice and clears its eviction count unreported.
     - serious
     - Fixed. An eviction of the walk source's head in N makes the copy
       stale, with no condition on the walk count.
     - ``take_burst``, READOUT swept across the eviction (shown failing with
       the term removed). Allocator model.
   * - T5
     - Source 5's only segment is evicted and reused by its own record in N.
       The end of the walk in N+1 hands over the copy's eviction count 0 and
       clears the live one, so two evicted records go unreported.
     - serious
     - Fixed by the terms of T1 and T4.
     - Allocator model (self eviction during a walk).
   * - T6
     - Source 7 appends segment 40 behind source 5's only segment 20, the
       class 0 tail, in N. The take of 20 in N+1 uses the copy's old
       next-in-age, and 40's word keeps naming 20 after 20 is freed (R1).
     - serious
     - Fixed. An append behind the walk source's tail in N makes the copy
       stale. The allocator model found the same case.
     - ``take_copy``, READOUT swept across the append (shown failing with the
       term removed). Allocator model, switch
       ``COPY_STALE_ON_NEIGHBOUR_APPEND``.
   * - T7
     - If the patch hits, the tail compares or the prefetched words were
       registered in N with the copy, a patch write, an eviction, an
       allocation or a prefetch landing in N would make them wrong in N+1.
     - minor
     - No fault as built. Only the walk source's context is copied. Class
       registers, tail compares, patch entries and prefetched words are read
       live in the take cycle.
     - Allocator model (patch entries and prefetch with the copy).
   * - T8
     - A status query takes the shared read in N, so the copy holds source
       9's fields. An end in N+1 reports source 9's counts as source 5's.
     - serious
     - Fixed. A copy is fresh only after a walk turn. An assertion checks that
       a walk turn reads the walk source.
     - Allocator model, run ``allocator_query``. ``test=command``, status
       during readouts.
   * - T9
     - A copy kept valid from the previous walk, or across the start turn,
       ends a new walk with counts already reported or with its segments
       unread.
     - serious
     - Fixed. The copy is made again in every cycle and is fresh for the next
       cycle only. A start turn, a take and an end make it stale. The walk
       count's snapshot stays on the live read in the start turn.
     - Allocator model (a READOUT makes the copy stale). ``test=readout_evict``.
   * - T10
     - A fresh flag without a reset lets the first walk after a core reset
       use a copy from before it.
     - serious
     - Fixed. The flag is reset by the core reset. It needs no term for an
       idle walk, because it is made again every cycle and the start turn
       clears it.
     - ``test=reset_core`` in mid-readout. Four-state reset simulation.
   * - T11
     - A lane reset listed as a stale cause would bring an unsynchronized
       lane signal onto a core path, while no allocator register changes.
     - minor
     - No lane reset term is used.
     - Sign-off crossings check.
   * - T12
     - An eviction brings the walk count to 0 in N. The end in N+1 hands over
       the copy's eviction count 0 and clears the live one (S5).
     - serious
     - Fixed by the term of T4 for ends as well as takes. The walk count is
       read live.
     - ``walk_evicted`` and ``take_burst`` parts. Allocator model.
   * - T13
     - A drop of source 5 in N adds to its drop count, and the end in N+1
       clears it while handing over the copy's older count.
     - serious
     - Fixed by the term of T1 (a drop is a record of the walk source). A take
       or end in N also makes the copy stale.
     - Allocator model.
   * - T14
     - A ``CLEAR`` in N clears the counts while the copy keeps them.
     - minor
     - Fixed. ``CLEAR`` makes the copy stale.
     - Assertion on the fresh copy. No bench run sends a ``CLEAR`` during a
       walk.
   * - T15
     - A source read while it streams, at the allocator's two-cycle pace,
       makes every copy stale in the cycle that could take it, so the take
       waits without bound.
     - serious
     - Fixed with a bound. After a take is refused for a stale copy, the
       record in the ingest stage waits for the next cycle and the take goes
       first, with a copy made in a cycle without an ingest update. A take
       loses at most two cycles to stale copies (the second only after a
       status query or a ``CLEAR``). The record is held in the allocator
       instead of lowering ``record_ready``, which feeds the deskew's release
       pacing, at the same cost of one ingest cycle. Forwarding every write
       into the copy was not chosen, because it would put the context update
       at the end of the ingest path in front of the copy.
     - Allocator model, switch ``TAKE_FIRST_AFTER_STALE_COPY`` and run
       ``allocator_query``. ``take_copy`` streaming part. At the link rate the
       bench does not fail without the rule, because gaps between records
       end the wait.
   * - T16
     - The throughput run has no readout in its window, so it cannot show
       what the change costs the ingest. A take that goes first costs one
       ingest cycle.
     - minor
     - Measured. With the lanes as in the throughput run and a readout of the
       streaming source running, the deskew overflows and discards nothing.
       The bench keeps its twelve runs, so this is a part of ``test=review``.
     - ``take_copy`` streaming part. ``test=throughput``.

Review of the macro clock gates
-------------------------------

Release 2.1 puts a clock gate in front of each macro clock pin and restitches
the scan chains by leaf group after the clock tree is built (see *Lichen plan*,
sections Clock trees and gating, and Scan). The change was reviewed
against the requirements, the plan and the proposed RTL and tree stage. The
gate itself held in every case worked: an edge that the gate removes is one on
which the macro does nothing, at reset, at the first access after reset and
while a lane clock stops; its enable meets the gate's setup with 62 ps or more
at SS; and the gate is within 3 ps of the tree buffer that it replaces into a
macro clock pin.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - G1
     - Each ``scan_out`` port's net keeps the port's name and its placement
       buffers when the port moves to the new chain end, so the written
       netlist drives every ``scan_out`` bit twice.
     - serious
     - Fixed. The old net is renamed and the buffers that drove only the
       port are removed.
     - Sign-off's structure and equivalence checks; ``make scan-shift`` on
       ``final.v``.
   * - G2
     - Chains cut at leaf group boundaries differ by up to 18 flops within a
       domain, against the floorplan check's limit of one.
     - serious
     - Fixed. The walk over a domain's groups is cut into chains of equal
       length, splitting a group where a cut falls inside it.
     - ``make check-floorplan`` on the final database.
   * - G3
     - The gate's body was chosen by a define that only synthesis set, so the
       bench and synthesis read different code.
     - minor
     - Fixed. ``clock_gate`` instantiates the kit's cell. The project's own
       simulations and proofs read a model of it in ``tests/models``.
     - Sign-off's bench, gate simulation and equivalence.
   * - G4
     - The plan and the integration notes still described clock gates as
       absent from the RTL and the chains as stitched by location.
     - minor
     - Fixed in both documents.
     - Not covered by a check.

Review of the spare pool
------------------------

Release 2.2 adds the spare pool of *Lichen plan*, section Spare cells. Before
the first build, its plan, the script that creates it and the census were read
against the uses that a metal-only change makes of it, by a reviewer who had
no part in them. The reviewer ran the pool's script on release 2.1's global
placement, legalized it once, and measured register moves between release
2.1's global placement and final database. The tree stage, routing and
sign-off were not run on a pool for the review. No fault was found that would
stop a change from taking a flop or a gate. The ties are per group, every kind
is present (AO22 with an inverter makes the 2:1 mux), the flops are clocked
from their ungated roots, and a taken flop keeps its place in its chain,
since only its D tie is replaced.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - S1
     - The census required each spare flop's scan enable on the ``scan_en``
       port's own net, but placement repair buffers that net, so the census
       would fail every spare flop of a correct final database.
     - serious
     - Fixed. The census follows the scan enable back through buffers.
     - ``make spare-census`` on the final database.
   * - S2
     - Registers moved by up to 10.3 um from global placement to the final
       database of release 2.1, so a register at the 20 um coverage edge
       could end past 30 um, seen only at the end of a build.
     - minor
     - The census runs in CI on the globally placed database, and on the
       placed database before the tree stage when a pool is judged. The
       coverage stays at 20 um, since 18 um took 1,132 cells, over 2%.
     - ``make spare-census`` in CI.
   * - S3
     - Lane spare flops were placed in groups outside their lane's register
       area (rx2's at x 91 um, 20 um west of its registers), stretching lane
       trees that reach 162 ps at SS.
     - minor
     - Fixed. A lane's flops go only to groups inside its register area.
     - Lane insertion in the tree stage's clock report and sign-off.
   * - S4
     - At the link memory arbitration, the three groups within 30 um held
       exactly the NOR-type gates that a 4-bit counter with compare needs, and
       the census's count over every register of a unit could never fail.
     - minor
     - Fixed. Each group has a third NOR2 and a second XOR2, and the census
       fails unless one register of each unit has a counter's spares within
       30 um.
     - ``make spare-census``.
   * - S5
     - The pool had no delay cell, so a hold miss on a path that a change
       adds could not be mended with metal.
     - minor
     - Fixed. Each group has one ``HB1xp67``.
     - ``make spare-census`` counts it.
   * - S6
     - The ECO stage's hold pass swaps every cell on a tight path to RVT,
       launching flops included, so a spare flop could change flavor.
     - minor
     - Fixed. The ECO stage skips spares.
     - ``make spare-census`` fails on a changed master.
   * - S7
     - A change on the final database cannot connect a pin of a dont_touch
       cell or net, and a taken flop keeps its spare name, which equivalence
       matches by name.
     - minor
     - The integration notes tell the change to clear dont_touch on what it
       takes and to rename a taken flop to its RTL register's name.
     - Not covered by a check.
   * - S8
     - The plan named every spare ``spare_gNN_KIND_I``, but ties and flops
       have other forms, and it understated the share.
     - minor
     - Fixed in the plan.
     - Not covered by a check.
   * - S9
     - CI did not run the census, so a fault in the pool's script would show
       first in ``make signoff``.
     - minor
     - Fixed. CI runs it on the globally placed database.
     - CI.

Review of the lane and deskew mends
-----------------------------------

Five faults of the deskew, the lane receiver and the allocator were mended in
one change (see *Lichen interface*, sections Lock, Buffer overflow and Deskew,
and *Lichen plan*, section Buffer depth). The change adds one mechanism: a
locked lane publishes the header of a bad frame alone, numbered as the frame
it expected, and the deskew drops that frame on every lane at once. Before the
RTL was built, the planned change was read against the requirements, the plan
and the interface by a reviewer who had no part in it and who read no RTL. The
reviewer recomputed the buffer budget with a CRC error on the latest lane and
found it sound with the bad frame's header: the tight point stays the next
frame's marker, with about 8 lane words left for stalls at 48 words of skew.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - D1
     - A bad frame's header met by the down-lane or the older rule could be
       stepped as a 17-entry frame, leaving the lane 16 entries into its
       frames.
     - serious
     - Answered. Every round reads the headers of the lanes it steps, and a
       bad frame's header is stepped as one entry on every path.
     - ``crc_skew`` and ``crc_lane_down`` runs of the fault bench.
   * - D2
     - After a lane reset in a release, steps that waited for the whole reset
       would keep the deskew in the release, and the healthy lanes would
       overflow instead of discarding.
     - serious
     - Answered. Only the registered lost flag stops a release, and the rest
       of the frame is then stepped at once on the other lanes.
     - ``release_lane_reset`` run of the fault bench.
   * - D3
     - A release waits on a lane that lost lock and whose clock then stopped
       without a reset, and the healthy lanes overflow meanwhile.
     - count
     - Not fixed. The discard that ended such a release before the change
       waited on the same publish steps. The integration notes ask for
       ``rxN_rst_n`` low while ``rxN_clk`` may stop.
     - Listed in *Lichen integration notes*, Known limitations.
   * - D4
     - Extending the three-frame rule to a lane that is down breaks the
       specification bench's overflow saturation case.
     - note
     - The rule stays limited to every lane up. Locking on a skipped candidate
       removes the hang on its own.
     - ``relock`` run of the fault bench, ``crc_lock`` of the bench.
   * - D5
     - With a saturated CRC error count no bad frame's header is published,
       and a CRC error on the latest lane again costs a second frame.
     - eased
     - Fixed. A bad frame's mark is published at any count, and the deskew
       tells a mark by the two lowest bits of its CRC error field against the
       copy, which stays at ``16'hFFFF``.
     - ``crc_saturated`` run of the fault bench.
   * - D6
     - The count-change detection needs every header read before it is
       stepped, its flag cleared with a lane or core reset, and each header to
       carry every CRC error counted before it.
     - note
     - All three hold: rounds read the headers of the lanes they step, the
       flag clears with the copy, and the count steps at the CRC word, before
       the next marker is written.
     - ``crc_skew`` run with frames back to back.
   * - D7
     - A number kept only at published frames is wrong after a lock on a
       skipped candidate.
     - note
     - The expected number is loaded from every frame with a good CRC, stored
       or not, and stepped at every other frame's end.
     - ``relock`` run of the fault bench.
   * - D8
     - A bad frame's header cannot be written in the cycle of its CRC word.
     - note
     - It is written in the next cycle and published when a good header would
       have been, a cycle after its write.
     - ``crc_skew`` run of the fault bench.
   * - D9
     - The lane model and the plan still said that a lane that goes down ends
       a release.
     - note
     - The lane model and *Lichen plan*, section Protocol models, follow the
       change.
     - ``make model``.
