Full-rate walk and overflow saturation
======================================

Run bench-full-rate adds two parts to the top-level bench and runs sign-off's
function checks with them, on the frozen RTL of commit 782fd7a (``rtl/`` and
``macros/`` unchanged) with the bench of commit 38e107c, at ``SOURCES`` 36 and
two threads. Nothing was synthesized, placed or routed, and gate simulation
was not run.

Walk under full-rate ingest
---------------------------

The open list said that a take waits at most two cycles for a fresh copy of
its source's context but can wait without bound for its prefetch or a patch
entry under back-to-back ingest. Nothing in the bench walked a long chain while
records arrived at the full link rate.

Part ``walk_full_rate`` of the ``review`` run builds a class 3 chain of 64
segments for source 23, alternating on the class 3 age list with source 22,
so that every take after the first unlinks a segment from the middle of the
list. Class 0 fills the rest of the store. Records of classes 1 and 2 then
arrive with the lanes of the throughput run (1.2 ns, 34-word slots) and evict
classes 0 and 1, while a ``READOUT`` of source 23 runs with ``readout_ready``
at 1. The bench's scoreboard checks every record on the stream, and the drain
at the end accounts for every record sent.

The take itself cannot be seen at the ports, and the bench must not reach
inside the design. The part therefore measures, at the ports, the longest run
of core cycles without a beat while ``readout_ready`` is 1, from the
``READOUT``'s acceptance to the end record, and the walk's cycles per record.
It fails on a gap over 87 core cycles (two frame periods at the link rate) or
on a walk slower than 5.44 cycles a record (half of the ingest rate, which
*Lichen interface*, section Readout under ingest, requires). The take wait was
measured by the probe of ``make take-probe``, which is bound into the
allocator, on RTL only. Run with ``+part=walk_full_rate`` alone, it printed
``TAKE PROBE longest wait of a take 15 cycles`` and failed as the target does
for a single part, because 12 of its 14 race cases were not reached. Its
figure covers the whole part, so it includes the drain at the end, which runs
without ingest. The bench printed::

    review: walk sent 128 records in 474 core cycles, 3.70 cycles a record, longest gap 14 cycles
    review: stream during the walk: 10 frames at 2.7083 core cycles a record
    FIGURE walk_beat_gap_max_cycles 14
    FIGURE walk_record_interval_cycles 3.70

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - bound
   * - ingest during the walk
     - 2.71 core cycles a record, 10 frames
     - at most 2.72
   * - walk, cycles a record
     - 3.70
     - at most 5.44
   * - longest beat gap of the walk
     - 14 core cycles
     - 87
   * - longest wait of a take (probe, RTL, drain included)
     - 15 core cycles
     -
   * - overflows and discards during the part
     - 0 and 0
     - 0

Run with ``+walk_gap_bound=10`` the part fails (``ERROR the walk stalls: no
readout beat for 11 core cycles with readout_ready high``), which shows the
check failing on a bad bound. The walk ended after 10 frames of the 40-frame
stream, so it met only class 1 records evicting class 0, and none of the
class 2 records that follow. The part covers one traffic pattern and shows no
bound. Records back to back at one every two core cycles for longer than a
frame, the traffic that can starve a take, were not driven.

Overflow count saturation
-------------------------

The mutant of bit 8 of ``COUNT_MAX`` in ``lane_rx`` (limit ``16'hFEFF``)
survived every earlier draw, because no run reached 65,280 overflows. A lane
counts an overflow for each marker that finds 17 entries or fewer free, and
then skips the 33 words after it, so an overflow costs 34 valid lane words at
least. The counts reach the core only in a stored frame's header.

The last phase of the ``crc_lock`` run stores three frames on lane 1 while the
other lanes send nothing, and sends a word without the marker code right after
the third frame's CRC, so that lane 1 loses lock before the deskew sees its
buffer crowded. As the only lane down it keeps its 51 entries. Lane 1 then
sends 2,228,360 words, each with the marker code, which gives 65,540
overflows. A reset of lane 0 makes the deskew discard lane 1's frames, lane 1
locks on a good frame, and the deskew reads its header::

    crc_lock: lane 1 overflow count driven past its limit with 65540 markers
    crc_lock: 2228360 lane words sent in 2852.3 us
    crc_lock: lane 1 shows 65535 overflows after 65540

The core, fabric and other lane clocks are stopped for the burst, since
simulating them would add about six edges for every edge of lane 1. The
core is idle and none of its inputs changes during the burst. Stopping
``core_clk`` and ``fabric_clk`` is not allowed by any specification, and only
the burst does it.

Most of the simulation time goes to the simulator's own work per time step
for the bench's many waiting processes, not to the design: a throwaway bench
of the same RTL (not kept) that only toggles lane 1 ran 1,000,000 lane cycles
in 0.46 s, against
about 16 s for the 2,228,360 cycles of the burst in the full bench. The
``crc_lock`` run went from about 0.4 s to 16.1 s.

Function checks
---------------

``signoff run signoff/lichen.toml --only lock,design,bench,coverage,mutants
--out build/so-function -j 2`` gave::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        20 of 20 items passed, 207 s
    PASS  coverage     3 of 3 items passed, 218 s
    PASS  mutants      2 of 2 items passed, 871 s
            note: survivor 15 (all): macros/fakeram7_256x32.sv:18: u_allocator.u_link_ram.u_memory.rd_out[20] stuck at 1 ...
    figures: bench_record_interval_cycles=2.71 bench_skew_words=49.79 bench_skew_slips_least=1
             bench_walk_beat_gap_max_cycles=14 bench_walk_record_interval_cycles=3.7

Mutant 1 of the draw, bit 8 of ``COUNT_MAX`` in ``lane_rx``, is now caught by
``crc_lock``::

    crc_lock: lane 1 shows 65279 overflows after 65540
    ERROR lane 1 overflows, saturated is 65279, expected 65535

.. list-table::
   :header-rows: 1

   * - figure
     - two-cycle-take
     - bench-full-rate
     - target
   * - record interval, throughput run
     - 2.71
     - 2.71
     - at most 2.72
   * - coverage, lines and branches
     - 99.0%, 98.5%
     - 99.0% (1,246 of 1,258), 98.5% (643 of 653)
     - 90% each
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 26 of 30, 14 of 20
   * - twelve runs on RTL, wall time
     - 6.9 s
     - 30.6 s
     - under 40 s together

.. list-table::
   :header-rows: 1

   * - run
     - wall time
   * - ``crc_lock``
     - 16.1 s
   * - ``review``
     - 7.1 s
   * - ``readout_evict``
     - 2.3 s
   * - ``skew``
     - 0.8 s
   * - ``reset_lane``
     - 0.8 s
   * - ``throughput``
     - 0.8 s
   * - ``retrain``
     - 0.6 s
   * - ``workload``
     - 0.6 s
   * - ``reset_fabric``
     - 0.4 s
   * - ``command``
     - 0.4 s
   * - ``reset_core``
     - 0.3 s
   * - ``rules``
     - 0.2 s

The lock check had nothing to compare in this worktree, and is not counted.

Not run and open
----------------

- Gate simulation was not run. The burst costs about 4.5 million simulator
  steps, and each step on a netlist costs more than on RTL, so ``crc_lock``
  will be the longest run of sign-off's ``gatesim`` by far, and its time there
  is not known.
- The twelve runs now take 30.6 s of the 40 s that they may take together.
- The walk part's take wait comes from a probe on RTL, outside sign-off. At
  the ports the bench sees only beat gaps, which include record reads and the
  output stage.
- The mutant of bit 20 of the link memory model's held read data stays a
  survivor, for the reason in runs/function.rst.
