Two-cycle take
==============

Run take-register checks the allocator with its walk read registered (see
*Lichen plan*, section Two-cycle take) on RTL, at ``SOURCES`` 36 and four
threads. The level was not synthesized, placed or routed with this RTL.

Cause
-----

In run gate-copies the worst setup path of the level was the one-cycle take,
-104.0 ps at SS on 2,632 endpoints: from ``read_select`` and
``context_count`` through the 36-way context read, the tail compares and the
take decision into ``context_previous_age`` and the other contexts. The ingest
update came about 40 ps behind it.

Fix
---

The context that ``read_select`` names is registered every cycle into the walk
copy, and the take or the end of a walk acts on the copy in the next cycle. A
write to the walk source's context, a take, an end, a ``CLEAR`` or a start or
query turn in the copy cycle makes the copy stale, and the take then waits a
cycle. After such a refusal the record in the ingest stage waits one cycle and
the take goes first, which bounds the wait at two cycles. The compares, patch
entries and prefetched words stay live in the take cycle. The readout's
handshake is unchanged.

Allocator alone
---------------

The allocator, its free finder and its memory wrappers were synthesized alone
with the steps of ``flow/synth.tcl`` (Yosys with ``read_slang``, the SS
libraries, ABC at 941 ps), and timed in OpenSTA at SS with an ideal clock, 5%
OCV, 10% on the macros, 28 ps of setup uncertainty and no wire load. The
figures are slacks of register-to-register paths, so they are more optimistic
than placed figures, and only their difference carries over.

.. list-table::
   :header-rows: 1

   * - figure
     - one-cycle take (e3012d9)
     - two-cycle take
   * - worst path
     - +124.0 ps, ``context_count[297]`` to ``patch_segment[14]`` (take)
     - +225.6 ps, ``class_nonempty[2]`` to ``class_head_next_age[1]`` (ingest)
   * - take, worst
     - +124.0 ps from ``read_select`` and ``context_count``
     - +227.1 ps from the walk copy to ``patch_state[2]``
   * - ingest update to a context
     - +180.0 ps, ``class_nonempty[2]`` to ``context_evicted[442]``
     - +230.7 ps, ``class_nonempty[2]`` to ``context_chain[6]``
   * - ``read_select``, worst
     - +124.8 ps
     - +386.2 ps (to ``walk_count``)
   * - cells, area
     - 30,685, 3,890 um2
     - 29,394, 3,800 um2

The take moved by 103 ps and is no longer the allocator's worst path. The
ingest update (context read, class pick, pointer update) now sets it, and
ABC mapped it about 50 ps faster than before without any change to it. In run
gate-copies it was about 40 ps better than the take after routing, so about
-64 ps, and it is the next path to close.

Function
--------

``signoff run signoff/lichen.toml --only design,bench,coverage,mutants -j 4``
gave::

    PASS  design       14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_record_interval_cycles=2.71

.. list-table::
   :header-rows: 1

   * - figure
     - gate-copies
     - take-register
     - target
   * - record interval, throughput run
     - 2.71
     - 2.71
     - at most 2.72
   * - buffer read to bank write
     - 4
     - 4
     - at most 8
   * - coverage, lines and branches
     - 99.0%, 98.4%
     - 99.0% (1,246 of 1,258), 98.5% (643 of 653)
     - 90% each
   * - mutants, all and control
     - 26 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 26 of 30, 14 of 20
   * - readout, workload run during ingest
     - 5.04 cycles a record
     - 5.08 cycles a record
     -

The throughput run has no readout in its window, so it cannot show what the
change costs the ingest. Part ``take_copy`` of ``test=review`` therefore
streams one source at the throughput run's lane rate while it is read out with
``readout_ready`` high, and the deskew overflowed and discarded nothing. A
take that goes first after a stale copy happened 64 times in that part. The
part also sweeps a ``READOUT`` across an append of another source behind a
one-segment chain and across the chain's own second record, and takes the
class 0 head's segments while class 1 evicts class 0. With the stale terms
for the walk source's own records, for the append behind its tail and for an
eviction of its head each removed in turn, and with the record not held for a
take that goes first, the bench fails without assertions. Without the rule
that a take goes first it still passes at the link rate.

The first draw of mutants on this RTL left a control survivor, the class
select of ``victim_ready`` stuck at 1. It is caught by the last step of
``take_copy``, in which an eviction meets the refill of the class head word
after a take. The same part now also catches the earlier survivor in the value
loaded into ``patch_valid``. Three survivors remain, each with the reason given
in runs/function.rst: the overflow counter's saturation constant in
``lane_rx``, bit 20 of the link memory model's held read data, and
``start_turn`` in the walk's turn logic. The twelve runs took 6.9 s together.
``make core-path`` gave 4 cycles, ``make reset-sim`` passed, and Verilator's
lint with ``-Wall`` reports nothing on the level.

``make model`` passed all 29 configurations in 11 min 20 s (see *Lichen
plan*, section Model checking results).

Not run here: synthesis, placement, routing and sign-off timing of the level,
gate simulation and equivalence.
